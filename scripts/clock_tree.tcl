# Clock latency and skew of every register at one corner of the routed layout, read by openroad.
# Environment: PLATFORM_DIR, CLOCK_DEF, CLOCK_SDC, CLOCK_CORNER (SS or FF), CLOCK_SPEF (written),
# CLOCK_MAX_SKEW and CLOCK_MAX_LATENCY in ps, CLOCK_MACROS if the macros are not those of 1.0, and
# CLOCK_MACRO_SLEW in ps to read the slew and lead at every macro clock pin.
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set macros {fakeregfile_64x64 fakeram7_256x34 fakeram7_64x256}
if {[info exists ::env(CLOCK_MACROS)]} {
  set macros $::env(CLOCK_MACROS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach flavour {L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# The technology LEF gives vias no resistance, so they take the platform's values, in kilohm there.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)
read_spef $::env(CLOCK_SPEF)

# REGISTER ARRIVALS
# Macros, whose lead is planned, and clock gates are left out. Arrivals are the latest, derates in.
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] in $macros} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} {
    puts "clock tree: $name reaches no register"
    set failed 1
    continue
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$most - $least}]
  puts [format "clock tree: %s at %s, %d registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $name $corner [llength $times] $least $most $mean $skew]
  puts [format "FIGURE clock_latency_%s_%s_ps %.1f" $name $corner $most]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $name $corner $skew]
  if {$skew > $::env(CLOCK_MAX_SKEW) || $most > $::env(CLOCK_MAX_LATENCY) || $least <= 0} {
    puts "clock tree: $name at $corner is over its limits ($::env(CLOCK_MAX_SKEW) ps skew, $::env(CLOCK_MAX_LATENCY) ps latency) or has no tree"
    set failed 1
  }
}
# MACRO CLOCK PINS
# Slew and lead at each macro clock pin, behind its clock gate where it has one. The lead counts from
# the mean register arrival of the pin's clock.
if {[info exists ::env(CLOCK_MACRO_SLEW)]} {
  set means {}
  foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] ni $macros} {
        lappend times [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $times]} {
      dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  set pins 0
  set worst 0.0
  set macro_cells {}
  foreach macro $macros {
    lappend macro_cells {*}[get_cells -quiet * -filter "ref_name == $macro"]
  }
  foreach inst $macro_cells {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set clocks [get_property $pin clocks]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set arrival [get_property $pin arrival_max_rise]
      set lead [expr {[dict get $means [get_name [lindex $clocks 0]]] - $arrival}]
      puts [format "clock pin: %-50s %s slew %5.1f ps lead %5.1f ps" [get_full_name $pin] $corner $slew $lead]
      set worst [expr {max($worst, $slew)}]
      incr pins
      if {$slew > $::env(CLOCK_MACRO_SLEW)} {
        set failed 1
      }
    }
  }
  puts [format "clock tree: %d macro clock pins at %s, slew at most %.1f ps (limit %s ps)" $pins $corner $worst $::env(CLOCK_MACRO_SLEW)]
  if {!$pins} {
    puts "clock tree: no macro clock pin found"
    set failed 1
  }
}

exit $failed
