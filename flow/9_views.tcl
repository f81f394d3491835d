source [file join [file dirname [info script]] settings.tcl]
set_thread_count $other_threads
set views $::env(VIEWS)
set view $::env(VIEW)
file mkdir $views

# LAYOUT VIEWS
# The abstract, netlist, parasitics and constraints do not depend on the corner, so they come from one
# session of their own.
proc write_layout_views {views} {
  global top tap_master filler_cells platform
  open_scenes 8_eco
  add_mode shift $::env(SDC_SHIFT)
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells [concat $tap_master $filler_cells] $views/$top.v
  write_verilog -include_pwr_gnd -remove_cells [concat $tap_master $filler_cells] $views/${top}_supplies.v
  write_sdc -mode func -map_hpins $views/${top}_func.sdc
  write_sdc -mode shift -map_hpins $views/${top}_shift.sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$top.spef
  puts "views: layout views written"
}

# TIMING VIEWS
# Each corner and mode is written in a session of its own, with only that corner's libraries loaded,
# because with several corners loaded the fast view was given the slow corner's clock-to-output. The
# port drivers of the constraints are left out, because the view would otherwise count a driver's
# delay into every arc and the top level would see it twice.
proc write_timing_view {views mode corner} {
  global top platform corner_tags
  array set tags $corner_tags
  set corner_tags [list $corner $tags($corner)]
  rename ::set_driving_cell ::set_driving_cell_of_constraints
  proc ::set_driving_cell {args} {}
  open_scenes 8_eco
  if {$mode ne "func"} {
    add_mode $mode $::env(SDC_[string toupper $mode])
  }
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_scenes
  write_timing_model -scene ${mode}_$corner -library_name ${top}_${mode}_$tags($corner) -cell_name $top \
    $views/${top}_${mode}_$tags($corner).lib
  puts "views: $mode timing view at $tags($corner) written"
}

if {$view eq "layout"} {
  write_layout_views $views
} else {
  write_timing_view $views {*}[split $view _]
}
