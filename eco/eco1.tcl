source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $route_threads
set output $::env(ECO_RESULTS)
set started [clock seconds]

# CHANGE
# THRESHOLD resets to 0x7F. The register's next state already carries the synchronous clear of the
# core reset, so each bit that must now reset to one takes the OR of that next state and the reset.
set register_pattern {^u_csr\.threshold_q\\?\[(\d+)\\?\]}
set register_width 8
set reset_value 0x7F
# The registered copy of the core reset, whose instance name synthesis extends.
set reset_synchroniser u_core_reset_sync.rst_n_reg
set net_prefix eco1_threshold

open_scenes 8_eco
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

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

# The cells as routed: master, place and orientation.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# RESET POLARITY
# Walks back from a net through single-input buffers and inverters to the core reset's registered
# copy. Returns 0 for the active-low reset, 1 for its inverse, and -1 for a net outside the reset tree.
proc reset_polarity {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return -1
    }
    set inst [$source getInst]
    # The copy is an inferred register, whose QN gives the complement of the active-low reset.
    if {[string match "$::reset_synchroniser*" [$inst getName]]} {
      return [expr {($inversions + ([[$source getMTerm] getName] eq "QN")) % 2}]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return -1
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return -1
    }
  }
  return -1
}

# SPARE CELLS
# The spare list of placement names each spare with its master and place. A spare is free while its
# inputs sit on its region's tie cell and its output drives nothing.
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

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return 0
    }
    set source [driver $net]
    if {$source eq "" || [[[$source getInst] getMaster] getName] ne $::spare_tie} {
      return 0
    }
  }
  return 1
}

# The nearest region that still has a free cell of each master that a bit needs.
proc take_spares {masters place} {
  set best ""
  set best_distance 0
  dict for {region cells} $::free_spares {
    set chosen {}
    foreach master $masters {
      set found ""
      foreach inst $cells {
        if {[[$inst getMaster] getName] eq $master && $inst ni $chosen} {
          set found $inst
          break
        }
      }
      if {$found eq ""} {
        break
      }
      lappend chosen $found
    }
    if {[llength $chosen] != [llength $masters]} {
      continue
    }
    set far 0
    foreach inst $chosen {
      set far [expr {max($far, [distance [center $inst] $place])}]
    }
    if {$best eq "" || $far < $best_distance} {
      set best [list $region $chosen]
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "spares: no region has a free [join $masters { and }]"
  }
  lassign $best region chosen
  set left {}
  foreach inst [dict get $::free_spares $region] {
    if {$inst ni $chosen} {
      lappend left $inst
    }
  }
  dict set ::free_spares $region $left
  return [list $region $chosen [expr {$best_distance / $::dbu}]]
}

# Spares, their ties and tie nets are dont-touch, so each is released for its edit and held again.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst $net {*}[expr {$old ne "NULL" ? $old : ""}]]
  set states [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  foreach object $held state $states {
    $object setDoNotTouch $state
  }
}

set spares [read_spares $results/spares.txt]
check_spares $spares
set free_spares [dict create]
foreach entry $spares {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$master eq $spare_tie || ![spare_free $inst]} {
    continue
  }
  regexp "^${spare_prefix}_(\\d+)_(\\d+)_" $name -> column row
  dict lappend free_spares "$column,$row" $inst
}
puts "spares: [llength [concat {*}[dict values $free_spares]]] free spare gates and flops in [dict size $free_spares] regions"

# ROUTED TIMING
proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}
add_mode shift $::env(SDC_SHIFT)
extract
report_scenes
set routed [snapshot]

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[regexp $register_pattern [$inst getName] -> bit]} {
    dict set registers $bit $inst
  }
}
if {[dict size $registers] != $register_width} {
  error "eco: [dict size $registers] registers match $register_pattern, expected $register_width"
}

# PATCH
# A bit whose reset is now one is fed by spares of the nearest region: an inverter and a NAND2 on an
# active-low reset net, or a NOR2 and an inverter on an active-high one.
global_route -start_incremental
set touched {}
set changes {}
set used {}
foreach bit [lsort -integer [dict keys $registers]] {
  if {!(($reset_value >> $bit) & 1)} {
    continue
  }
  set flop [dict get $registers $bit]
  set data_pin [$flop findITerm D]
  set next_state [$data_pin getNet]
  set gate [[driver $next_state] getInst]
  set reset_net ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set polarity [reset_polarity [$iterm getNet]]
      if {$polarity >= 0} {
        set reset_net [$iterm getNet]
        break
      }
    }
  }
  if {$reset_net eq ""} {
    error "eco: no input of [$gate getName], which drives [$flop getName]/D, comes from $reset_synchroniser"
  }
  if {$polarity == 0} {
    set masters {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L}
  } else {
    set masters {NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L}
  }
  lassign [take_spares $masters [center $flop]] region chosen far
  lassign $chosen first second
  set middle [odb::dbNet_create $block ${net_prefix}_${bit}_middle]
  set next [odb::dbNet_create $block ${net_prefix}_${bit}_next]
  if {$polarity == 0} {
    rewire [$first findITerm A] $next_state
    rewire [$first findITerm Y] $middle
    rewire [$second findITerm A] $middle
    rewire [$second findITerm B] $reset_net
  } else {
    rewire [$first findITerm A] $next_state
    rewire [$first findITerm B] $reset_net
    rewire [$first findITerm Y] $middle
    rewire [$second findITerm A] $middle
  }
  rewire [$second findITerm Y] $next
  rewire $data_pin $next
  lappend used {*}[lmap inst $chosen {$inst getName}]
  lappend changes [list $bit [$flop getName] [$next_state getName] [$reset_net getName] $polarity $region \
    [lmap inst $chosen {list [$inst getName] [[$inst getMaster] getName]}] [format %.1f $far]]
  puts [format "eco: bit %d of %s, next state %s, reset %s, spares %s of region %s, up to %.1f um away" \
    $bit [$flop getName] [$next_state getName] [$reset_net getName] [join [lmap inst $chosen {$inst getName}] { and }] \
    $region $far]
}

# ROUTING OF THE CHANGED NETS
# Only the wires of nets whose pins changed are taken out; every cell stays where it stands, and
# fill is left as placed.
set destroyed 0
set rerouted [lsort -unique $touched]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $used] spares used, [llength $rerouted] nets changed, wires of $destroyed taken out"
global_route -end_incremental
detailed_route -output_drc $output/eco1_drc.rpt -verbose 1

# METAL ONLY
set now [snapshot]
set moved {}
dict for {name cell} $routed {
  if {![dict exists $now $name] || [dict get $now $name] ne $cell} {
    lappend moved $name
  }
}
if {[dict size $now] != [dict size $routed] || [llength $moved]} {
  error "eco: [expr {[dict size $now] - [dict size $routed]}] cells more and [llength $moved] changed, such as [lrange $moved 0 4]"
}
puts "eco: [dict size $now] cells, none added, removed, moved or resized"
check_spares $spares

# OUTPUTS
write_db $output/8_eco.odb
write_def $output/eco.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $output/eco.v

set list [open $output/spares.txt w]
puts $list "# spare cells of release 1.1: instance master x_um y_um orient, and 'used' for a spare that the"
puts $list "# THRESHOLD reset change connected"
foreach entry $spares {
  if {[lindex $entry 0] in $used} {
    lappend entry used
  }
  puts $list [join $entry { }]
}
close $list

set list [open $output/eco1_changes.txt w]
puts $list "# bit register next_state reset_net reset_polarity region {spare master}... farthest_um"
foreach change $changes {
  puts $list $change
}
puts $list "# nets with changed pins: $rerouted"
close $list
puts "eco: stage done in [expr {[clock seconds] - $started}] s"

# REPORTS
drt::check_drc -output_file $output/eco1_check_drc.rpt
extract
report_scenes
report_design_area
foreach scene {func_slow func_fast shift_fast} {
  report_checks -path_delay max -scene $scene -group_path_count 3 -format end
  report_checks -path_delay min -scene $scene -group_path_count 3 -format end
}
foreach bit [lsort -integer [dict keys $registers]] {
  set data_net [[[dict get $registers $bit] findITerm D] getNet]
  set data_pins [get_pins -of_objects [get_nets [$data_net getName]] -filter "direction == input"]
  report_checks -path_delay max -scene func_slow -to $data_pins -format end
  report_checks -path_delay min -scene func_fast -to $data_pins -format end
}
