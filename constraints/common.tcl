# CLOCK TREE
# The flow sources the mode's file again after clock tree synthesis with clock_tree_built set, and
# sign-off reads it that way.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeregfile_* */fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
