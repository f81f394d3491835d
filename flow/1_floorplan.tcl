source [file join [file dirname [info script]] settings.tcl]
set_thread_count $other_threads
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step {direction nearest}} {
  set steps [expr {$value / $step}]
  switch $direction {
    up {set steps [expr {ceil($steps - 1e-9)}]}
    down {set steps [expr {floor($steps + 1e-9)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {round($steps * $step * $::dbu) / double($::dbu)}]
}

# MACROS BY MASTER AND NAME
proc find_macros {master pattern} {
  set named {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

set node_banks [find_macros $bank_master $node_bank_pattern]
set acc_banks [find_macros $bank_master $acc_bank_pattern]
set edge_banks [find_macros fakeram7_256x34 *]
set weight_memory [lindex [find_macros fakeram7_64x256 *] 0]
set shared_banks [lmap inst $node_banks {expr {$inst in $acc_banks ? $inst : [continue]}}]
if {[llength $node_banks] != $bank_count || [llength $acc_banks] != $bank_count || [llength $shared_banks] != 0
    || [llength $edge_banks] != 4 || $weight_memory eq ""} {
  error "macros: [llength $node_banks] node banks, [llength $acc_banks] accumulator banks,\
    [llength $edge_banks] edge banks, weight memory '$weight_memory'"
}

# UTILIZATION
# The outline is fixed (settings, FLOORPLAN): the netlist must fit it within the utilization band.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_area core_x core_y core_right core_top
set core_width [expr {round(($core_right - $core_x) * $dbu) / double($dbu)}]
set core_height [expr {round(($core_top - $core_y) * $dbu) / double($dbu)}]
set start_utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" $cell_area $macro_area \
  $core_width $core_height $start_utilization]
lassign $utilization_band least_utilization most_utilization
if {$start_utilization < $least_utilization || $start_utilization > $most_utilization} {
  error [format "the netlist fills %.1f%% of the fixed core, outside the band of %s%% to %s%%;\
    the outline stays fixed, so the netlist must change" $start_utilization $least_utilization $most_utilization]
}

set rf_master [[lindex $node_banks 0] getMaster]
set rf_width [microns [$rf_master getWidth]]
set rf_height [microns [$rf_master getHeight]]
set edge_master [[lindex $edge_banks 0] getMaster]
set edge_width [microns [$edge_master getWidth]]
set edge_height [microns [$edge_master getHeight]]
set weight_width [microns [[$weight_memory getMaster] getWidth]]
set weight_height [microns [[$weight_memory getMaster] getHeight]]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set macro_pin_layer [$tech findLayer M4]
set macro_step [$site getHeight]
while {$macro_step % [$macro_pin_layer getPitch]} {
  incr macro_step [$site getHeight]
}
set macro_step [microns $macro_step]

proc pair_pitch {width} {
  return [snap [expr {$width + $::bank_channel}] $::site_width up]
}

proc pair_width {width} {
  return [snap [expr {2 * $::macro_halo + [pair_pitch $width] + $width}] $::site_width up]
}

set halo_x [snap $macro_halo $site_width up]
set west_channel [snap $west_channel $site_width up]
set east_margin [snap $east_margin $site_width up]
set slice_width [pair_width $rf_width]
set slice_pitch [snap [expr {2 * $macro_halo + $rf_height}] $macro_step up]
set pair_width [pair_width $edge_width]
set weight_zone [snap [expr {2 * $macro_halo + $weight_width}] $site_width up]
set band_height [expr {2 * $macro_halo + max($weight_height, $edge_height)}]
# Eight slices stand two high in each arm of the U with four more along the north edge; four stand one
# in each arm, raised onto the south band, and two along the north edge.
switch $bank_count {
  8 {
    set least_width [expr {$west_channel + 6 * $slice_width + $east_margin}]
    set least_height [expr {$band_height + 2 * $slice_pitch + $macro_step}]
  }
  4 {
    set arm_row [snap [expr {$band_height + $macro_halo}] $macro_step up]
    set least_width [expr {$west_channel + 4 * $slice_width + $east_margin}]
    set least_height [expr {$arm_row + $rf_height + $macro_halo}]
  }
  default {
    error "no slice arrangement for $bank_count banks"
  }
}

if {$core_width < $least_width - 1e-6 || $core_height < $least_height - 1e-6} {
  error [format "the fixed core %.2f x %.2f um is smaller than the macro arrangement's %.2f x %.2f um" \
    $core_width $core_height $least_width $least_height]
}
if {abs($core_x - $macro_step) > 1e-6 || abs($core_y - $macro_step) > 1e-6} {
  error "the core's corner ($core_x, $core_y) is not one macro step ($macro_step um) inside the die"
}

initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# A bank's pin edge may be moved east by up to seven sites, so that an M5 track lies on the edge or at
# most pin_edge_track um outside it (settings, bank_master).
proc edge_on_track {inst x orient} {
  if {$::pin_edge_track eq ""} {
    return $x
  }
  set width [[$inst getMaster] getWidth]
  set pattern [[$::block findTrackGrid [$::tech findLayer M5]] getGridPatternX 0]
  lassign $pattern origin count step
  set most [expr {round($::pin_edge_track * $::dbu)}]
  for {set sites 0} {$sites < 8} {incr sites} {
    set left [expr {round(($x + $sites * $::site_width) * $::dbu)}]
    if {$orient eq "MY"} {
      set outside [expr {($step - ($left + $width - $origin) % $step) % $step}]
    } else {
      set outside [expr {($left - $origin) % $step}]
    }
    if {$outside <= $most} {
      return [microns $left]
    }
  }
  error "no place within eight sites of $x puts an M5 track at the pin edge of [$inst getName]"
}

proc place_pair {west east x y west_orient east_orient {on_track 0}} {
  set x [expr {$::core_x + $x + $::halo_x}]
  set y [expr {$::core_y + $y}]
  set west_x [expr {$on_track ? [edge_on_track $west $x $west_orient] : $x}]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation $west_orient -exact
  set x [expr {$x + [pair_pitch [microns [[$west getMaster] getWidth]]]}]
  set east_x [expr {$on_track ? [edge_on_track $east $x $east_orient] : $x}]
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $east_orient -exact
}

proc place_slice {index x y} {
  place_pair [lindex $::node_banks $index] [lindex $::acc_banks $index] $x $y $::node_bank_orient $::acc_bank_orient 1
}

set west_arm $west_channel
set east_arm [expr {$core_width - $east_margin - $slice_width}]
set upper_row [snap [expr {$core_height - $macro_halo - $rf_height}] $macro_step down]
if {$bank_count == 8} {
  set lower_row [expr {$upper_row - $slice_pitch}]
  place_slice 0 $west_arm $lower_row
  place_slice 1 $west_arm $upper_row
  set north_gap [snap [expr {($east_arm - $west_arm - 5 * $slice_width) / 5}] $site_width down]
  for {set slice 2} {$slice < 6} {incr slice} {
    place_slice $slice [expr {$west_arm + ($slice - 1) * ($slice_width + $north_gap)}] $upper_row
  }
  place_slice 6 $east_arm $lower_row
  place_slice 7 $east_arm $upper_row
} else {
  set north_gap [snap [expr {($east_arm - $west_arm - 3 * $slice_width) / 3}] $site_width down]
  place_slice 0 $west_arm $arm_row
  place_slice 1 [expr {$west_arm + $slice_width + $north_gap}] $upper_row
  place_slice 2 [expr {$east_arm - $slice_width - $north_gap}] $upper_row
  place_slice 3 $east_arm $arm_row
}

# PIN ORDER
set pin_order [dict create]
set pin_groups [dict create]
set order_file [open [file join [file dirname [info script]] pin_order.txt]]
while {[gets $order_file line] >= 0} {
  lassign $line edge group port
  dict lappend pin_order $edge $port
  dict lappend pin_groups $group $port
}
close $order_file
set south_pins [llength [dict get $pin_order south]]

# SOUTH BAND
set band_room [expr {$core_width - $west_channel - $weight_zone - 2 * $pair_width - $east_margin}]
foreach group {ahb hit seg} {
  set zone_width($group) [expr {$band_room * [llength [dict get $pin_groups $group]] / $south_pins}]
}
set zone_start(ahb) [expr {$west_channel + $weight_zone}]
set zone_start(hit) [expr {$zone_start(ahb) + $zone_width(ahb)}]
set pairs_start [snap [expr {$zone_start(hit) + $zone_width(hit)}] $site_width]
set zone_start(seg) [expr {$pairs_start + 2 * $pair_width}]

set x [expr {$core_x + $west_channel + $halo_x}]
set y [expr {$core_y + [snap $macro_halo $macro_step up]}]
place_macro -macro_name [$weight_memory getName] -location [list $x $y] -orientation MY -exact

set edge_y [snap [expr {$band_height - $macro_halo - $edge_height}] $macro_step down]
foreach {west east} $edge_banks pair {0 1} {
  place_pair $west $east [expr {$pairs_start + $pair * $pair_width}] $edge_y MY R0
}

# PINS
foreach group {ahb hit seg} {
  set ports [dict get $pin_groups $group]
  set pitch [expr {$zone_width($group) / [llength $ports]}]
  puts [format "pins: %s %d on the south edge at a pitch of %.3f um" $group [llength $ports] $pitch]
  set x [expr {$core_x + $zone_start($group) + $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set west_ports [dict get $pin_order west]
set lowest [expr {$core_y + $band_height / 2}]
set pitch [expr {($core_height / 2 - $band_height / 2) / ([llength $west_ports] - 1)}]
foreach port $west_ports {
  place_pin -pin_name $port -layer M4 -location [list 0 $lowest] -force_to_die_boundary
  set lowest [expr {$lowest + $pitch}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/1_floorplan.odb
