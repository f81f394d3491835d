source [file join [file dirname [info script]] settings.tcl]
set_thread_count $other_threads
open_stage 2_scan_swap

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rail_width [expr {double([[$tech findLayer M1] getWidth]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps every ten rows: at twenty, the static drop reached 3.4% on VDD in the slice channels of the
# north row, where the macros cut the M5 and M6 straps.
set strap_pitch [expr {10 * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch [expr {2 * $strap_pitch}] -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch [expr {4 * $strap_pitch}] -offset $strap_pitch
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch [expr {4 * $strap_pitch}] -offset $strap_pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays from M6 up break the cut spacing of the rule deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The core straps stop half a halo from a macro, so that the rails at the edge of its halo still meet one.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [expr {$macro_halo / 2}] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $results/3_pdn.odb
