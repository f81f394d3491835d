# RELEASE 1.2: THE 1.25 GHZ GRADE
# settings.tcl reads this file after its own settings when FLOW_GRADE names it (flow/grade_1250.mk).
# Only what differs from release 1.0 stands here; the implementation notes (Release 1.2) give the
# reasons.

# THRESHOLD VOLTAGES
# SLVT cells are free to every step: synthesis chose them where a path needs them, and repair and the
# trees may swap or add more. The own Vt check holds the share to 32% of the cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# PLACEMENT REPAIR
# Setup is repaired on the placement as well, so that the plan of Vt and sizes is judged there.
set place_setup_repair 1

# CLOCK TREES
# SLVT buffers shorten the trees' insertion delay toward its bound at 0.8 ns.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffers BUFx24_ASAP7_75t_SL
