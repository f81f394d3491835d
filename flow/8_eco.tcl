source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads
open_scenes 6_route
set block [ord::get_db_block]
set started [clock seconds]

proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

proc failing {check {mode ""}} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[string match $mode* $name] && [worst_slack $check -scene $name] < 0} {
      return 1
    }
  }
  return 0
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The cells as routed, to find what the repair touches.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
  }
  return $cells
}

proc begin_eco {} {
  if {!$::eco} {
    set ::eco 1
    remove_fillers
    set ::routed [snapshot]
    global_route -start_incremental
  }
}

# SPARE CELLS
# The spare list of placement names every spare with its master and place. Each must still stand
# there, locked and untouched by repair, before and after this stage; a metal-only change later finds
# them through the same list.
proc read_spares {file} {
  set spares {}
  set list [open $file]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || ![llength $line]} {
      continue
    }
    lappend spares $line
  }
  close $list
  if {![llength $spares]} {
    error "spares: $file lists no spare cell"
  }
  return $spares
}

proc check_spares {spares} {
  set faults {}
  foreach entry $spares {
    lassign $entry name master x y orient
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    lassign [$inst getLocation] at_x at_y
    if {[[$inst getMaster] getName] ne $master || abs($at_x - round($x * $::dbu)) > 0 || abs($at_y - round($y * $::dbu)) > 0
        || [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is now [[$inst getMaster] getName] at [$inst getLocation], [$inst getPlacementStatus]"
    }
  }
  if {[llength $faults]} {
    error "spares: [llength $faults] of [llength $spares] spares changed: [lrange $faults 0 9]"
  }
  puts "spares: [llength $spares] spares stand as placed"
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set spares [read_spares $results/spares.txt]
check_spares $spares

# ROUTED TIMING
extract
report_scenes
set eco 0

# SETUP
# Setup is repaired in the functional mode alone; shift mode is read for its hold after it.
if {[failing -max func]} {
  begin_eco
  repair_timing -setup -setup_margin $setup_margin
}

# HOLD
add_mode shift $::env(SDC_SHIFT)
extract
report_scenes
if {[failing -min]} {
  begin_eco
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
}

# ROUTING OF THE CHANGED NETS
# The wires of every net whose cells were added, removed, resized or moved are taken out, so that the
# router connects them afresh.
if {$eco} {
  detailed_placement
  check_placement
  set touched {}
  set now [snapshot]
  dict for {name cell} $now {
    if {![dict exists $routed $name] || [lrange [dict get $routed $name] 0 1] ne [lrange $cell 0 1]} {
      lappend touched {*}[lindex $cell 2]
    }
  }
  dict for {name cell} $routed {
    if {![dict exists $now $name]} {
      lappend touched {*}[lindex $cell 2]
    }
  }
  set destroyed 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [expr {[dict size $now] - [dict size $routed]}] cells more, wires of $destroyed nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/8_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  check_placement
  connect_supplies
} else {
  puts "eco: every scene meets setup and hold, nothing to change"
}

check_spares $spares
write_db $results/8_eco.odb
write_def $results/eco.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/eco.v
puts "eco: stage done in [expr {[clock seconds] - $started}] s"
report_vt eco

# REPORTS
drt::check_drc -output_file $results/8_check_drc.rpt
extract
report_scenes
report_design_area
foreach scene {func_slow func_fast shift_fast} {
  report_checks -path_delay max -scene $scene -group_path_count 3 -format end
  report_checks -path_delay min -scene $scene -group_path_count 3 -format end
}
