set platform $::env(PLATFORM_DIR)
set corner $::env(PORT_CORNER)
set macros {fakeregfile_64x64 fakeram7_256x34 fakeram7_64x256}
if {[info exists ::env(PORT_MACROS)]} {
  set macros $::env(PORT_MACROS)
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
read_def $::env(PORT_DEF)

# PARASITICS
# PORT_SPEF names sign-off's parasitics of this layout, else the layout is extracted here. They are in
# place before the constraints, whose port delays refer to the register nearest the mean clock arrival.
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
  puts "allowance: parasitics from $::env(PORT_SPEF)"
} else {
  # The technology LEF gives vias no resistance, so they take the platform's values, in kilohm there.
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "allowance: parasitics extracted from $::env(PORT_DEF)"
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

# Times of path ends come in seconds, those of points and pins in ps.
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "port allowance: [get_full_name $instance] has no register clock pin"
}

# The reset synchronisers are the only registers with an asynchronous set or clear. Their release
# reaches seg_valid and hit_ready through the reset gates, but the gated registers are still in reset
# in that cycle, so the port does not change, and the path is reported apart.
proc synchroniser {instance} {
  expr {[llength [get_pins -quiet -of_objects $instance -filter "name == SETN || name == RESETN"]] > 0}
}

# OUTPUT PORTS
# Allowance is the register's clock-to-output, the logic and wires to the port, and the clock's setup
# uncertainty. The tree may then take the period less the output delay and the allowance. Several paths
# to each port are read, because the worst may start at a synchroniser and hide the data register.
set outputs {}
foreach port [all_outputs] {
  foreach end [find_timing_paths -path_delay max -to $port -group_path_count 20 -endpoint_path_count 20 \
    -unique_paths_to_endpoint] {
    if {![$end is_output_delay]} {
      continue
    }
    set clock [get_name [$end target_clk]]
    set period [ps [$end target_clk_time]]
    set delay [ps [$end margin]]
    set uncertainty [expr {$period + [ps [$end target_clk_delay]] + [ps [$end crpr]] - $delay - [ps [$end required]]}]
    set output [get_property $end startpoint]
    set register [get_property $output instance]
    set insertion [get_property [clock_pin $register] arrival_max_rise]
    set launched [get_property [lindex [get_property $end points] 0] arrival]
    set clock_to_output [expr {$launched - $insertion}]
    set logic [expr {[ps [$end data_arrival_time]] - $launched}]
    set allowance [expr {$clock_to_output + $logic + $uncertainty}]
    set bound [expr {$period - $delay - $allowance}]
    set kind [expr {[synchroniser $register] ? "synchroniser" : "data"}]
    dict lappend outputs $clock [list $bound [get_full_name $port] [get_full_name $register] $kind $period $delay \
      $insertion $clock_to_output $logic $uncertainty $allowance [ps [$end slack]]]
  }
}
if {![dict size $outputs]} {
  error "port allowance: no output port has an output delay"
}

dict for {clock paths} $outputs {
  foreach kind {data synchroniser} {
    set found [lmap path $paths {expr {[lindex $path 3] eq $kind ? $path : [continue]}}]
    if {![llength $found]} {
      continue
    }
    lassign [lindex [lsort -real -index 0 $found] 0] bound port register kind period delay insertion clock_to_output \
      logic uncertainty allowance slack
    puts [format "allowance: %s output %s from %s (%s register), insertion %.1f ps, clock-to-output %.1f ps,\
      logic and wires %.1f ps, uncertainty %.1f ps, allowance %.1f ps, slack %.1f ps" \
      $clock $port $register $kind $insertion $clock_to_output $logic $uncertainty $allowance $slack]
    puts [format "allowance: %s insertion bound from %s registers %.1f - %.1f - %.1f = %.1f ps,\
      this register's arrival %.1f ps is %s it" $clock $kind $period $delay $allowance $bound $insertion \
      [expr {$insertion <= $bound ? "within" : "over"}]]
  }
}

# INPUT PORTS
# The input side asks for a least insertion: the input delay, logic, setup and uncertainty less the
# period. The input delay, driving cell in, is read off the arrival of the launching clock's reference
# register.
set references {}
set inputs {}
foreach port [all_inputs] {
  if {[get_property $port is_clock]} {
    continue
  }
  foreach end [find_timing_paths -path_delay max -from $port -group_path_count 20] {
    if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne "setup"} {
      continue
    }
    set launch [get_name [get_property $end startpoint_clock]]
    if {![dict exists $references $launch]} {
      lassign [at_mean_arrival $launch] - - - reference
      dict set references $launch [get_property $reference arrival_max_rise]
    }
    set clock [get_name [$end target_clk]]
    set period [ps [$end target_clk_time]]
    set setup [ps [$end margin]]
    set insertion [ps [$end target_clk_delay]]
    set uncertainty [expr {$period + $insertion + [ps [$end crpr]] - $setup - [ps [$end required]]}]
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    set delay [expr {$arrival - [dict get $references $launch]}]
    set logic [expr {[ps [$end data_arrival_time]] - $arrival}]
    set least [expr {$delay + $logic + $setup + $uncertainty - $period}]
    dict lappend inputs $clock [list $least [get_full_name $port] [get_full_name [get_property $end endpoint]] $delay \
      $logic $setup $uncertainty $insertion [ps [$end slack]]]
  }
}
if {![dict size $inputs]} {
  error "port allowance: no input port reaches a register"
}

dict for {clock paths} $inputs {
  lassign [lindex [lsort -real -decreasing -index 0 $paths] 0] least port endpoint delay logic setup uncertainty insertion slack
  puts [format "allowance: %s input %s to %s, input delay with driver %.1f ps, logic and wires %.1f ps, setup %.1f ps,\
    uncertainty %.1f ps, insertion %.1f ps, slack %.1f ps" $clock $port $endpoint $delay $logic $setup \
    $uncertainty $insertion $slack]
  puts [format "allowance: %s least insertion from inputs %.1f ps%s" $clock $least [expr {$least <= 0 ? ", no bound" : ""}]]
}
