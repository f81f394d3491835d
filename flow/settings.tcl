# PLATFORM
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set top nashik_gnn
set site_name asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_flavours {L SL}
set macro_masters {fakeregfile_64x64 fakeram7_256x34 fakeram7_64x256}
set bank_master fakeregfile_64x64
set bank_count 8
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# FLOORPLAN
# The outline is fixed since RTL freeze, derived once from the frozen netlist at 52% starting
# utilization (implementation notes, Outline). The die and core are in um; the core stands one macro
# step (2.16 um) inside the die. A netlist whose cells and macros fill the core outside the
# utilization band stops the floorplan.
set die_area {0 0 271.35 137.97}
set core_area {2.16 2.16 269.19 135.81}
set utilization_band {50 54}
set macro_halo 2.0
set bank_channel 16.0
set west_channel 10.0
set east_margin 10.0
set tap_distance 25
set node_bank_pattern *u_*node*
set acc_bank_pattern *u_*acc*
set node_bank_orient MY
set acc_bank_orient R0
# Largest distance in um from a bank's pin edge out to the nearest M5 track; empty, the banks stay where
# the arrangement puts them.
set pin_edge_track {}
set signal_layers M2-M7
set supply_pin_layer M9

# SPARE CELLS
# One group a region of about 25 x 25 um whose rows keep a fifth of its area outside the macro halos
# (implementation notes, Spare cells). Masters are named without the library suffix.
set spare_prefix spare
set spare_region 25.0
set spare_least_free 0.2
set spare_margin 3.0
set spare_lanes 4
set spare_tie TIELOx1_ASAP7_75t_L
set spare_group {NAND2x1 2 NOR2x1 2 AND2x2 1 INVx2 2 BUFx4 2 AO22x1 1 OA21x2 1 DFFHQNx1 1}

# SCAN
set scan_chains 8
set fabric_chain 7
set core_clock clk_core
set fabric_clock clk_fabric
set synchroniser_module gnn_sync

# CLOCK TREE
set macro_clock_pins {clk rclk wclk}
set macro_clock_lead 30.0
# Delay in ps of a macro's own clock gate at the slow corner, which its clock pin must lead by as well.
set macro_gate_delay 35.0
set clock_wire_layer M5
set clock_layers M4-M7
set clock_max_skew 40.0
set clock_max_slew 60.0
# Cells of the trees and of their roots; empty, the tree builder picks them from the libraries.
set clock_buffers {}
set clock_root_buffers {}
# Threshold voltage of the clock gates, which synthesis gives LVT; empty, they stay so.
set clock_gate_flavour {}
set setup_margin 10.0
set hold_margin 10.0

# PLACEMENT REPAIR
# Setup is first repaired behind the clock tree; a speed grade may repair it at placement too.
set place_setup_repair 0

# ROUTING
set layer_adjustments {M2 0.40 M3 0.30 M4-M7 0.15}
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# TIMING SCENES
set corner_tags {slow SS fast FF}
set modes_read {}

# THREADS
set place_threads 8
set tree_threads 8
set route_threads 8
set other_threads 4

# SPEED GRADE OR DERIVATIVE
# A grade's or a derivative's own settings, in the file that FLOW_GRADE names, follow those above and
# replace them.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach flavour $::cell_flavours {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform/lef/$master.lef
  }

  foreach flavour $::cell_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*] 0]
    }
  }
  foreach master $::macro_masters {
    read_liberty $::platform/lib/NLDM/$master.lib
  }
}

# The slow and fast corners are timed together from the clock tree on, each with the macros' single view.
proc read_scene_libraries {} {
  read_lef $::tech_lef
  foreach flavour $::cell_flavours {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform/lef/$master.lef
  }

  set macro_libraries [lmap master $::macro_masters {format %s/lib/NLDM/%s.lib $::platform $master}]
  foreach {corner tag} $::corner_tags {
    set files {}
    foreach flavour $::cell_flavours {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend files [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*] 0]
      }
    }
    foreach file $files {
      read_liberty $file
    }
    set ::scene_libraries($corner) [concat $files $macro_libraries]
  }
  foreach file $macro_libraries {
    read_liberty $file
  }
}

# A mode read again, as after the clock tree, keeps its scenes.
proc add_mode {mode file} {
  set_mode $mode
  read_constraints $file
  if {$mode ni $::modes_read} {
    foreach {corner tag} $::corner_tags {
      define_scene ${mode}_$corner -mode $mode -liberty $::scene_libraries($corner)
    }
    lappend ::modes_read $mode
  }
  set_mode func
}

proc open_scenes {stage {tree_built 1}} {
  read_scene_libraries
  read_db $::results/$stage.odb
  set ::clock_tree_built $tree_built
  add_mode func $::env(SDC_FUNC)
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc report_scenes {} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%-12s setup %8.2f tns %10.1f hold %8.2f tns %10.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

proc read_constraints {file} {
  set finders {get_ports get_pins get_cells get_nets get_clocks}
  set ::unmatched {}
  foreach finder $finders {
    rename ::$finder ::sdc_$finder
    proc ::$finder {args} [format {
      set found [::sdc_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched [concat %1$s $args]
      }
      return $found
    } $finder]
  }
  # The constraints run at global level and may reuse a name of the flow's, so its values are put back.
  set saved [dict create]
  foreach name [info globals] {
    if {[info exists ::$name] && ![array exists ::$name]} {
      dict set saved $name [set ::$name]
    }
  }
  read_sdc $file
  dict for {name value} $saved {
    set ::$name $value
  }
  foreach finder $finders {
    rename ::$finder {}
    rename ::sdc_$finder ::$finder
  }
  if {[llength $::unmatched]} {
    error "$file: [join $::unmatched {, }] match nothing"
  }
}

proc open_stage {stage} {
  read_libraries
  read_db $::results/$stage.odb
  read_constraints $::env(SDC_FUNC)
  source $::platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis, so they take the
  # values of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] || [lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0} {
    return
  }
  set source [driver $net]
  set inputs {}
  if {$source ne ""} {
    set inst [$source getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# The cells of each threshold voltage, counted as the own Vt check counts them: every cell but taps,
# fillers, decaps and macros.
proc report_vt {stage} {
  set counts [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]
        || ![regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr cells
  }
  dict for {flavour count} $counts {
    puts [format "vt: %s %s %d of %d cells, %.2f%%" $stage $flavour $count $cells [expr {100.0 * $count / $cells}]]
  }
}
