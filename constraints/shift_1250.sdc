# SCAN SHIFT MODE OF THE 1.25 GHZ GRADE
# The tester's shift clock is that of shift.sdc; the bounds of one core period on the resets and the
# crossings take the grade's period of 0.8 ns.
set clk_core_period 800.0
source [file join [file dirname [info script]] shift.sdc]
