source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results/4_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$results/placed.png"}]
read_def $picture_def

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture
