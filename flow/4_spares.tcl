# SPARE CELLS
# Sourced by 4_place.tcl after global placement, scan stitching and repair, before detailed
# placement. The fixed core is cut into regions of about spare_region um a side; each region whose
# rows keep at least spare_least_free of its area outside the macros' halos gets one group of
# spare_group, near its centre. A group's inputs are tied low by a tie cell of its own and its
# outputs are left open. Spare flops are not scan flops and join no chain, since the chains are
# stitched before this step. Gates and tie cells are set dont-touch so that repair leaves them; the
# flops are left free for the tree builder, which stops on a dont-touch flop. After legalisation
# every spare is locked in place, and the list is written to spares.txt for the ECO stage.

proc spare_regions {} {
  set core [$::block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set width [expr {[microns [$core xMax]] - $x0}]
  set height [expr {[microns [$core yMax]] - $y0}]
  set columns [expr {max(1, round($width / $::spare_region))}]
  set rows [expr {max(1, round($height / $::spare_region))}]
  set regions {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend regions [list $column $row \
        [expr {$x0 + $column * $width / $columns}] [expr {$y0 + $row * $height / $rows}] \
        [expr {$x0 + ($column + 1) * $width / $columns}] [expr {$y0 + ($row + 1) * $height / $rows}]]
    }
  }
  return $regions
}

# Macro outlines grown by the halo, in um.
proc halo_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[microns [$box xMin]] - $::macro_halo}] [expr {[microns [$box yMin]] - $::macro_halo}] \
        [expr {[microns [$box xMax]] + $::macro_halo}] [expr {[microns [$box yMax]] + $::macro_halo}]]
    }
  }
  return $boxes
}

proc in_halo {x y boxes margin} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return 1
    }
  }
  return 0
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "spares: no master $name"
}

proc add_spares {} {
  set boxes [halo_boxes]
  set tie_master [find_master $::spare_tie]
  set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}
  }] 0]
  set row_height [microns [[[lindex [$::block getRows] 0] getSite] getHeight]]
  set spares {}
  set skipped 0
  foreach region [spare_regions] {
    lassign $region column row left bottom right top
    # The free share is sampled on a 1 um grid.
    set samples 0
    set free {}
    for {set y [expr {$bottom + 0.5}]} {$y < $top} {set y [expr {$y + 1.0}]} {
      for {set x [expr {$left + 0.5}]} {$x < $right} {set x [expr {$x + 1.0}]} {
        incr samples
        if {![in_halo $x $y $boxes 0.0]} {
          lappend free [list $x $y]
        }
      }
    }
    if {[llength $free] < $::spare_least_free * $samples} {
      incr skipped
      continue
    }
    # The group goes to the free point nearest the centre that keeps spare_margin from the halos and
    # the region's edges, or else to the free point that keeps most.
    set centre_x [expr {($left + $right) / 2}]
    set centre_y [expr {($bottom + $top) / 2}]
    set best ""
    set roomiest ""
    foreach point $free {
      lassign $point x y
      set room [expr {min($x - $left, $right - $x, $y - $bottom, $top - $y)}]
      foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        set dx [expr {max($box_left - $x, 0.0, $x - $box_right)}]
        set dy [expr {max($box_bottom - $y, 0.0, $y - $box_top)}]
        set room [expr {min($room, hypot($dx, $dy))}]
      }
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$room >= $::spare_margin && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $x $y]
      }
      if {$roomiest eq "" || $room > [lindex $roomiest 0]} {
        set roomiest [list $room $x $y]
      }
    }
    if {$best eq ""} {
      set best $roomiest
    }
    lassign $best distance x y
    set prefix ${::spare_prefix}_${column}_${row}
    set tie_net [odb::dbNet_create $::block ${prefix}_tielo]
    set tie [odb::dbInst_create $::block $tie_master ${prefix}_tie]
    [$tie findITerm [$tie_output getName]] connect $tie_net
    set members [list $tie]
    foreach {name count} $::spare_group {
      set master [find_master ${name}_ASAP7_75t_L]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $::block $master ${prefix}_[string tolower $name]_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }
    # The group is laid in spare_lanes rows about the chosen point; detailed placement makes it legal.
    set per_lane [expr {([llength $members] + $::spare_lanes - 1) / $::spare_lanes}]
    for {set lane 0} {$lane < $::spare_lanes} {incr lane} {
      set cells [lrange $members [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
      set lane_width 0.0
      foreach inst $cells {
        set lane_width [expr {$lane_width + [microns [[$inst getMaster] getWidth]]}]
      }
      set offset [expr {$x - $lane_width / 2}]
      set lane_y [expr {$y + ($lane - $::spare_lanes / 2.0) * $row_height}]
      foreach inst $cells {
        $inst setLocation [expr {round($offset * $::dbu)}] [expr {round($lane_y * $::dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [microns [[$inst getMaster] getWidth]]}]
        if {![string match DFF* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
      }
    }
    $tie_net setDoNotTouch 1
    lappend spares {*}$members
    foreach inst $members {
      set ::spare_region_of([$inst getName]) [list $left $bottom $right $top]
    }
  }
  global_connect
  puts "spares: [llength $spares] cells in [expr {[llength [spare_regions]] - $skipped}] regions,\
    $skipped regions mostly under macro halos"
  return $spares
}

proc lock_spares {spares file} {
  set out [open $file w]
  puts $out "# spare cells written by the layout's spare step: instance master x_um y_um orient"
  set strays {}
  foreach inst $spares {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    lassign $::spare_region_of([$inst getName]) left bottom right top
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
      lappend strays [$inst getName]
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
  }
  close $out
  if {[llength $strays]} {
    error "spares: legalisation moved [llength $strays] spares out of their regions: [lrange $strays 0 9]"
  }
}
