# PLATFORM
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set top nashik_gnn
set site_name asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_flavours {L SL}
set macro_masters {fakeregfile_64x64 fakeram7_256x34 fakeram7_64x256}
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# FLOORPLAN
set utilization 52
set aspect_ratio 2.0
set macro_halo 2.0
set bank_channel 16.0
set west_channel 10.0
set east_margin 10.0
set tap_distance 25
set node_bank_pattern *u_*node*
set acc_bank_pattern *u_*acc*
set node_bank_orient MY
set acc_bank_orient R0
set signal_layers M2-M7
set supply_pin_layer M9

# SCAN
set scan_chains 8
set fabric_chain 7
set core_clock clk_core
set fabric_clock clk_fabric
set synchroniser_module gnn_sync

# THREADS
set place_threads 8
set other_threads 4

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
