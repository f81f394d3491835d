source [file join [file dirname [info script]] settings.tcl]
set_thread_count $tree_threads
open_scenes 4_place 0

set block [ord::get_db_block]
set started [clock seconds]

# PORT BUFFERS
# Every port that switches gets a buffer of its own. scan_en, held by case analysis here, has its
# buffer tree from placement.
buffer_ports
detailed_placement

# MACRO CLOCK PINS
# The macros' clock pins are sinks of the register tree, each a set lead ahead of the registers: the
# lead takes that much from the macros' input hold, and the same from their setup. It is asked for as
# a latency on the pins, which TREE_OPTIONS lets the tree builder build as skew. The latency is
# removed behind the tree, so that the pins are timed on their wires.
set macro_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    lappend macro_pins [$inst getName]/$name
    set source [driver [$iterm getNet]]
    if {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
      lappend gate_pins [[$source getInst] getName]/CLK
    }
  }
}
set macro_pins [get_pins $macro_pins]
set_clock_latency [expr {-$macro_clock_lead}] $macro_pins

# A macro clock pin behind its own clock gate takes the lead through the gate: the gate's clock pin
# leads by the lead and the gate's delay.
if {[llength $gate_pins]} {
  set gate_pins [get_pins [lsort -unique $gate_pins]]
  set_clock_latency [expr {-$macro_clock_lead - $macro_gate_delay}] $gate_pins
  puts "tree: [llength $gate_pins] macro clock gates lead by [expr {$macro_clock_lead + $macro_gate_delay}] ps"
}

# The latest arrival is read at the slow corner, the earliest at the fast one.
proc report_macro_lead {corner property} {
  set total 0.0
  set registers 0
  set macros {}
  set macro_names [lmap pin $::macro_pins {get_full_name $pin}]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set time [get_property $pin $property]
    if {[get_full_name $pin] in $macro_names} {
      lappend macros [list [get_full_name $pin] $time]
    } else {
      set total [expr {$total + $time}]
      incr registers
    }
  }
  set mean [expr {$total / $registers}]
  puts [format "tree: %d registers of clk_core at %.1f ps on average, %s corner" $registers $mean $corner]
  foreach entry $macros {
    lassign $entry name time
    puts [format "tree: %-45s %6.1f ps, lead %5.1f ps" $name $time [expr {$mean - $time}]]
  }
}

# CLOCK GATES
# A grade may give every clock gate another threshold voltage of the same size, ahead of the tree.
if {$clock_gate_flavour ne ""} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[regexp {^(ICG\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$clock_gate_flavour]
      incr swapped
    }
  }
  puts "tree: $swapped clock gates made $clock_gate_flavour"
}

# TREES
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
set tree_cells {}
if {[llength $clock_buffers]} {
  lappend tree_cells -buf_list $clock_buffers
}
if {[llength $clock_root_buffers]} {
  lappend tree_cells -root_buf $clock_root_buffers
}
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$tree_cells {*}$tree_options
unset_clock_latency $macro_pins
if {[llength $gate_pins]} {
  unset_clock_latency $gate_pins
}
report_cts
puts "tree: built in [expr {[clock seconds] - $started}] s"

# PORT BUDGETS AND REPAIR
# Port budgets count from the mean register arrival, so the constraints are read again on the tree.
set ::clock_tree_built 1
add_mode func $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_latency
report_macro_lead slow arrival_max_rise
report_macro_lead fast arrival_min_rise
report_scenes

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
report_scenes

# Shift mode is timed from here on for its hold: the chains run flop to flop.
add_mode shift $::env(SDC_SHIFT)
estimate_parasitics -placement
report_scenes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

detailed_placement
check_placement
connect_supplies
write_db $results/5_cts.odb
puts "tree: stage done in [expr {[clock seconds] - $started}] s"
report_vt "clock tree"

# REPORTS
estimate_parasitics -placement
report_scenes
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_design_area
foreach scene {func_slow func_fast shift_fast} {
  report_checks -path_delay max -scene $scene -group_path_count 3 -format end
  report_checks -path_delay min -scene $scene -group_path_count 3 -format end
}
report_checks -path_delay max -scene func_slow -fields {slew capacitance fanout} > $results/5_cts_setup.rpt
report_checks -path_delay min -scene func_fast -fields {slew capacitance fanout} > $results/5_cts_hold.rpt
