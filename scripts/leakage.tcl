# Leakage of a routed layout at one corner, read by openroad from the kit's Liberty of that corner.
# Environment: PLATFORM_DIR, LEAKAGE_DEF, LEAKAGE_CORNER (SS, TT or FF) and LEAKAGE_MACROS.
set platform $::env(PLATFORM_DIR)
set corner $::env(LEAKAGE_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(LEAKAGE_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach flavour {L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*] 0]
  }
}
# The macros have one view, which serves every corner.
foreach macro $::env(LEAKAGE_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LEAKAGE_DEF)

# SUM BY KIND
# Cells without a timing view (taps, fillers) leak nothing here.
set cells 0.0
set macros 0.0
set unread 0
foreach inst [get_cells *] {
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    incr unread
    continue
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[$lib_cell name] in $::env(LEAKAGE_MACROS)} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
  }
}
if {$cells <= 0.0} {
  puts "leakage: no cell leaks at $corner, so the views were not read"
  exit 1
}
puts [format "leakage: %s cells %.3f mW, macros %.3f mW, total %.3f mW (%d instances without a view)" \
  $corner [expr {$cells * 1e3}] [expr {$macros * 1e3}] [expr {($cells + $macros) * 1e3}] $unread]
