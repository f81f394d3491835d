# Every module is kept and logic is still optimised across their borders, so that cells can be counted
# by unit. The netlist serves counting only.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
