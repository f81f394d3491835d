# FUNCTIONAL MODE OF THE 1.25 GHZ GRADE
# Release 1.2 runs clk_core at 0.8 ns. Port delays, uncertainties, derates and exceptions are those of
# func.sdc, whose bounds of one core period take this period.
set clk_core_period 800.0
source [file join [file dirname [info script]] func.sdc]
