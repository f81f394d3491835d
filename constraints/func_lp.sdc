# FUNCTIONAL MODE OF THE POWER RECOVERY
# Release 1.4 keeps every constraint of func.sdc. The enables of the macros' clock gates must meet the
# gates' setup at an edge that leads the registers by the macro lead and the gate's delay, so they are
# reported as a group of their own.
source [file join [file dirname [info script]] func.sdc]

group_path -name macro_gate_enable -to [get_pins -of_objects [get_cells *.gen_strong.u_icg] -filter "name == ENA"]
