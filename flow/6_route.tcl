source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads
open_scenes 5_cts
set started [clock seconds]

# GLOBAL ROUTE
# The lower layers carry the cells' pins and the rails, so they are given less room.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/6_congestion.rpt
puts "route: global route in [expr {[clock seconds] - $started}] s"

estimate_parasitics -global_routing
report_scenes

# REPAIR ON GLOBAL ROUTES
# Setup is repaired in the functional mode alone, then hold in both modes. Where the routes have eaten
# into a margin, the changed cells are placed and routed again.
proc scenes_below {check margin} {
  foreach scene [get_scenes] {
    if {[worst_slack $check -scene [get_name $scene]] < $margin} {
      return 1
    }
  }
  return 0
}

set repaired 0
if {[scenes_below -max $setup_margin] || [scenes_below -min $hold_margin]} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set repaired 1
}
add_mode shift $::env(SDC_SHIFT)
estimate_parasitics -global_routing
if {[scenes_below -min $hold_margin]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set repaired 1
}
if {$repaired} {
  detailed_placement
  check_placement
  global_route -congestion_report_file $results/6_congestion.rpt
  estimate_parasitics -global_routing
}
report_scenes

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing and no diode is needed.
check_antennas -report_file $results/6_antennas.rpt

# DETAILED ROUTE
detailed_route -output_drc $results/6_route_drc.rpt -verbose 1
puts "route: detailed route done at [expr {[clock seconds] - $started}] s"

# FILL AND SUPPLIES
filler_placement $filler_cells
check_placement
connect_supplies

write_db $results/6_route.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/final.v
puts "route: stage done in [expr {[clock seconds] - $started}] s"
report_vt routing

# REPORTS
drt::check_drc -output_file $results/6_check_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes
report_clock_skew
report_clock_skew -hold
report_design_area
foreach scene {func_slow func_fast shift_fast} {
  report_checks -path_delay max -scene $scene -group_path_count 3 -format end
  report_checks -path_delay min -scene $scene -group_path_count 3 -format end
}
report_checks -path_delay max -scene func_slow -fields {slew capacitance fanout} > $results/6_route_setup.rpt
report_checks -path_delay min -scene func_fast -fields {slew capacitance fanout} > $results/6_route_hold.rpt
