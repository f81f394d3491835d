# RELEASE 1.2: THE 1.25 GHZ GRADE
# settings.tcl reads this file after its own settings when FLOW_GRADE names it (flow/grade_1250.mk).
# Only what differs from release 1.0 stands here; the implementation notes (Release 1.2) give the
# reasons.

# THRESHOLD VOLTAGES
# SLVT cells are free to every step: synthesis chose them where a path needs them, and repair and the
# trees may swap or add more. The own Vt check holds the share to 32% of the cells. The LVT clock gates
# are barred in layout: the tree stage swaps every gate for its SLVT twin, and without the bar its
# sizing took 1,404 of 2,019 gates back to LVT, which left gated registers up to 2.4 ps past the
# insertion bound (r30).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_L}

# PLACEMENT REPAIR
# Setup is repaired on the placement as well, so that the plan of Vt and sizes is judged there.
set place_setup_repair 1

# CLOCK TREES
# The insertion delay must fall from 1.0's 356 ps to 270 ps at SS (implementation notes, Release 1.2).
# The trees are built of large SLVT buffers alone, which left out two of the eight levels, and run on
# M6 and M7, whose resistance per um is about 0.6 of M5's, so the trunk's wires are estimated there.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffers BUFx24_ASAP7_75t_SL
set clock_wire_layer M7
set clock_layers M6-M7
# With these, gated registers still came last at SS, 1 ps over the bound: the clock gates are SLVT too.
set clock_gate_flavour SL

# FILL
# Rows that hold SLVT cells take fill of the same implant.
set filler_cells [concat $filler_cells [string map {_75t_L _75t_SL} $filler_cells]]
