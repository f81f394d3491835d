set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT alone unless SYNTH_FLAVOURS names more threshold voltages (a speed grade's); the first named is
# read first.
set flavours [expr {[info exists ::env(SYNTH_FLAVOURS)] && $::env(SYNTH_FLAVOURS) ne "" ? $::env(SYNTH_FLAVOURS) : "LVT"}]
foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# The macro views are in ns and pF, so they come after the cells, whose first file sets ps and fF.
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan (DFFHQN to SDFH), so the Q-output
# flops and the latches are barred. Scan flops and the larger clock gates are left to the layout. The
# reset synchroniser's DFFASRHQN is placed by the RTL alone. The rest follows the platform.
# A speed grade may bar more cells (SYNTH_DONT_USE), such as the faster flavour's registers.
set_dont_use [concat {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
} [expr {[info exists ::env(SYNTH_DONT_USE)] ? $::env(SYNTH_DONT_USE) : ""}]]

# REGISTERS
# Registers keep their RTL names and polarity so that the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Inferred gates get their test enable tied low here; the scan step connects it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 10 > $out/estimate.rpt
report_checks -path_count 10 -group_path_count 3 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

# SUMMARY
# The estimate includes the buffers that layout will add, so its worst path stands for the netlist's slack;
# report_checks times the unbuffered netlist.
set estimate [open $out/estimate.rpt]
set worst [lindex [regexp -all -inline -line {^Path from .*} [read $estimate]] 0]
close $estimate
set summary [open $out/summary.txt w]
puts $summary "worst path by the layout estimate: [string range $worst 5 end]"
close $summary
