source [file join [file dirname [info script]] settings.tcl]
set_thread_count $other_threads
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# SCAN FLOPS
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFH(QN?)x(\d)_(ASAP7_75t_\w+)$} [$master getName] -> output drive flavour]} {
    dict incr kept [$master getName]
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set result [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
  connect_pin $scan CLK $clock
  connect_pin $scan D $data
  connect_pin $scan SE $scan_enable
  # SDFH has QN alone, so a flop with Q gets an inverter behind it to keep its polarity.
  if {$output eq "QN"} {
    connect_pin $scan QN $result
  } else {
    set inverse [odb::dbNet_create $block ${name}_scan_qn]
    connect_pin $scan QN $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavour] ${name}_scan_inv]
    connect_pin $inverter A $inverse
    connect_pin $inverter Y $result
  }
  dict incr swapped [$master getName]
}

# CLOCK GATE TEST ENABLES
# Synthesis ties low the test enable of the clock gates that it infers.
set gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || [$test_enable getNet] eq $scan_enable} {
    continue
  }
  set tied [$test_enable getNet]
  $test_enable connect $scan_enable
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  incr gates
}
puts "scan: $gates clock gates take their test enable from scan_en"

dict for {master count} $swapped {
  puts "scan: $count $master swapped"
}
dict for {master count} $kept {
  puts "scan: $count $master left out of the chains"
}

write_db $results/2_scan_swap.odb
