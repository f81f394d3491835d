# WORST PATH OF EACH UNIT
# The worst setup path into each unit's registers, of the accumulate loop and of the ports, at the slow
# corner in functional mode, on a saved stage: placement with estimated wires, later stages extracted.
# STAGE names the stage (4_place, 5_cts, 6_route or 8_eco); GROUPS_REPORT is the report to write.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $other_threads
set stage $::env(STAGE)

if {$stage eq "4_place"} {
  open_stage $stage
  estimate_parasitics -placement
  set scene ""
} else {
  open_scenes $stage
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set scene [list -scene func_slow]
}

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set acc_banks [get_cells [lmap name $macros {expr {[string match $acc_bank_pattern $name] ? $name : [continue]}}]]

# name, then the options of report_checks that select the group
set gate_enables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [set source [driver [$iterm getNet]]] ne ""
        && [string match ICG* [[[$source getInst] getMaster] getName]]} {
      lappend gate_enables [[$source getInst] getName]/ENA
    }
  }
}

set groups [list \
  "MAC array"       [list -to [get_cells u_mac_array.*]] \
  "requantization"  [list -to [get_cells u_requant.*]] \
  "accumulate loop" [list -from $acc_banks -to $acc_banks] \
  "gather"          [list -to [get_cells u_gather.*]] \
  "scatter"         [list -to [get_cells gen_slice*.u_scatter_lane.*]] \
  "edge builder"    [list -to [get_cells u_edge_builder.*]] \
  "input ports"     [list -from [all_inputs]] \
  "output ports"    [list -to [all_outputs]] \
  "whole block"     [list] \
]
# Macros behind clock gates of their own add the gates' enables.
if {[llength $gate_enables]} {
  set groups [linsert $groups end-2 "gate enables" [list -to [get_pins [lsort -unique $gate_enables]]]]
}

set report [open $::env(GROUPS_REPORT) w]
puts $report [format "# worst setup path of each group, %s, func at SS" $stage]
puts $report [format "%-16s %9s %9s %9s  %s" group required arrival slack endpoint]
foreach {name options} $groups {
  set scratch $::env(GROUPS_REPORT).part
  report_checks -path_delay max {*}$scene {*}$options -format end -group_path_count 1 > $scratch
  set channel [open $scratch]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $scratch
  set worst ""
  foreach line $lines {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      if {$worst eq "" || $slack < [lindex $worst 3]} {
        set worst [list $pin $required $arrival $slack]
      }
    }
  }
  if {$worst eq ""} {
    error "path groups: no path found for $name"
  }
  lassign $worst pin required arrival slack
  set line [format "%-16s %9.2f %9.2f %9.2f  %s" $name $required $arrival $slack $pin]
  puts $report $line
  puts "groups: $line"
}
puts $report [format "tns %.1f" [total_negative_slack -max {*}$scene]]

# PORTS IN EVERY MODE AND CORNER
# Behind the tree, the worst setup and hold slack of the paths from inputs and to outputs, each scene.
proc worst_end {options} {
  set scratch $::env(GROUPS_REPORT).part
  report_checks {*}$options -format end -group_path_count 1 > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {$stage ne "4_place"} {
  add_mode shift $::env(SDC_SHIFT)
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts $report [format "%-12s %12s %12s %12s %12s" scene "input setup" "input hold" "output setup" "output hold"]
  foreach scene_name {func_slow func_fast shift_slow shift_fast} {
    set row [list $scene_name]
    foreach {check ends} {max -from min -from max -to min -to} {
      set objects [expr {$ends eq "-from" ? [all_inputs] : [all_outputs]}]
      set slack [worst_end [list -path_delay $check -scene $scene_name $ends $objects]]
      if {$slack eq ""} {
        error "path groups: no port path in $scene_name"
      }
      lappend row $slack
    }
    set line [format "%-12s %12.2f %12.2f %12.2f %12.2f" {*}$row]
    puts $report $line
    puts "ports: $line"
  }
}
close $report
