source [file join [file dirname [info script]] settings.tcl]
set_thread_count $place_threads
open_stage 3_pdn
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# MACRO CLOCK GATES
# A clock gate that drives a macro's clock pin stands in the first free sites past the halo, beside
# the pin and in its row, so that the gated wire stays a few microns long. It is placed FIRM, and the
# placer works round it.
proc overlaps_fixed {x y width height} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
      return 1
    }
  }
  return 0
}

proc place_macro_gates {} {
  set rows [$::block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set halo [expr {round($::macro_halo * $::dbu)}]
  set placed 0
  foreach macro [$::block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach name $::macro_clock_pins {
      set pin [$macro findITerm $name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [set source [driver [$pin getNet]]] eq ""} {
        continue
      }
      set gate [$source getInst]
      if {![string match ICG* [[$gate getMaster] getName]] || [$gate getPlacementStatus] eq "FIRM"} {
        continue
      }
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set width [[$gate getMaster] getWidth]
      set height [[$gate getMaster] getHeight]

      # outward from the pin's edge, in the nearest row that reaches there
      set west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
      if {$west} {
        set x [expr {[$box xMin] - $halo - $width}]
        set step [expr {-$site_width}]
      } else {
        set x [expr {[$box xMax] + $halo}]
        set step $site_width
      }
      set reaching {}
      foreach row $rows {
        set row_box [$row getBBox]
        set offset [expr {$x - [$row_box xMin]}]
        if {$west} {
          set row_x [expr {[$row_box xMin] + int(floor(double($offset) / $site_width)) * $site_width}]
        } else {
          set row_x [expr {[$row_box xMin] + int(ceil(double($offset) / $site_width)) * $site_width}]
        }
        if {[$row_box xMin] <= $row_x && $row_x + $width <= [$row_box xMax]} {
          lappend reaching [list [expr {abs([$row_box yMin] + $height / 2 - $pin_y)}] $row $row_x]
        }
      }
      if {![llength $reaching]} {
        error "no row beside [$macro getName]/$name"
      }
      lassign [lindex [lsort -integer -index 0 $reaching] 0] -> row x
      set row_box [$row getBBox]
      set y [$row_box yMin]
      while {[overlaps_fixed $x $y $width $height]} {
        incr x $step
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          error "no free site beside [$macro getName]/$name for [$gate getName]"
        }
      }
      $gate setOrient [$row getOrient]
      $gate setLocation $x $y
      $gate setPlacementStatus FIRM
      puts [format "place: %s at %.2f %.2f beside %s/%s" [$gate getName] [microns $x] [microns $y] [$macro getName] $name]
      incr placed
    }
  }
  return $placed
}

puts "place: [place_macro_gates] macro clock gates beside their pins"

# GLOBAL PLACEMENT
set place_density 0.60
global_placement -timing_driven -density $place_density

# CLOCK DOMAINS
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc receives_crossing {flop domain} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [set source [driver $net]] ne ""} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $domain}]
    } else {
      return 0
    }
  }
  return 0
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {domain flops} $domains {
  puts "scan: [llength $flops] flops on $domain"
}
if {[lsort [dict keys $domains]] ne [lsort [list $core_clock $fabric_clock]]} {
  error "scan flops on clocks [dict keys $domains], expected $core_clock and $fabric_clock"
}

# SCAN CHAINS
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops} {
  set placed [lmap flop $flops {concat [centre $flop] $flop}]
  set xs [lmap entry $placed {lindex $entry 0}]
  set ys [lmap entry $placed {lindex $entry 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set lane_height [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set lanes [expr {2 * max(1, round($height / (2 * $lane_height)))}]
  set keyed {}
  foreach entry $placed {
    lassign $entry x y flop
    set lane [expr {min($lanes - 1, int(($y - $bottom) * $lanes / $height))}]
    lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set core_flops {}
foreach flop [dict get $domains $core_clock] {
  lappend core_flops [list [lindex [centre $flop] 1] $flop]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set core_chains [expr {$scan_chains - 1}]
set chain_flops [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  dict set chain_flops $chain [serpentine [lrange $core_flops $first $last]]
}
dict set chain_flops $fabric_chain [serpentine [dict get $domains $fabric_clock]]

set chain_file [open $results/scan_chains.txt w]
dict for {chain flops} $chain_flops {
  set domain [expr {$chain == $fabric_chain ? $fabric_clock : $core_clock}]
  # A chain never ends on a flop that samples the other domain, such as a synchroniser's first stage.
  set tail [llength $flops]
  while {[incr tail -1] > 0 && [receives_crossing [lindex $flops $tail] $domain]} {}
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  # Each flop's QN drives the next SI, so every stage inverts the shifted bit.
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last [centre [lindex $flops 0]]
  foreach flop $flops {
    set here [centre $flop]
    set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_qn]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$chain [string map {\\ {}} [$flop getName]]"
  }

  set scan_out [$block findBTerm scan_out\[$chain\]]
  set unused [$scan_out getNet]
  $scan_out connect $previous
  remove_unloaded $unused
  puts [format "scan: chain %d has %d flops over %.0f um" $chain [llength $flops] [microns $length]]
}
close $chain_file

# REPAIR AND LEGALISE
# scan_en is held at 0 in the functional constraints, which keeps repair off its net; it is freed
# meanwhile so that the scan enable gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {$place_setup_repair} {
  report_vt "before placement repair"
  repair_timing -setup -setup_margin $setup_margin
}
source [file join [file dirname [info script]] 4_spares.tcl]
set spares [add_spares]
detailed_placement
improve_placement
check_placement
lock_spares $spares $results/spares.txt

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog -remove_cells $tap_master $results/4_place.v
report_vt placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $results/4_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 1
report_wns
report_tns
report_clock_min_period

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# ACCUMULATE LOOP
set acc_banks [get_cells [lmap macro $macros {
  expr {[string match $acc_bank_pattern [$macro getName]] ? [$macro getName] : [continue]}
}]]
report_checks -path_delay max -from $acc_banks -to $acc_banks -format end -group_path_count 3

# CHANNEL DENSITY
set halo [expr {round($macro_halo * $dbu)}]
set densities {}
foreach west $macros {
  set west_box [$west getBBox]
  set facing {}
  foreach east $macros {
    set box [$east getBBox]
    if {[$east getOrient] eq "R0" && [$box yMin] == [$west_box yMin] && [$box xMin] > [$west_box xMax]} {
      lappend facing [list [$box xMin] $east]
    }
  }
  if {[$west getOrient] ne "MY" || ![llength $facing]} {
    continue
  }
  set east [lindex [lsort -integer -index 0 $facing] 0 1]
  set left [expr {[$west_box xMax] + $halo}]
  set right [expr {[[$east getBBox] xMin] - $halo}]
  set bottom [$west_box yMin]
  set top [$west_box yMax]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
    set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
    if {![[$inst getMaster] isBlock] && $width > 0 && $height > 0} {
      set cell_area [expr {$cell_area + [microns $width] * [microns $height]}]
    }
  }
  set channel_area [expr {[microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
  lappend densities [format "%-40s %-40s %6.1f um2 of %6.1f um2 %5.1f%%" [$west getName] [$east getName] \
    $cell_area $channel_area [expr {100 * $cell_area / $channel_area}]]
}
puts [join $densities \n]
set report [open $results/4_place_channels.txt w]
puts $report [join $densities \n]
close $report

# CHECKS
set faults {}
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend faults "unconstrained endpoints"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || ([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend faults "[$macro getName] is not fixed on the core's placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "[$macro getName] overlaps [$other getName]"
    }
  }
}

if {[llength $faults]} {
  error "placement checks failed:\n[join [lrange $faults 0 20] \n]"
}
