r07: whole sign-off run on the current layout, unfinished
=========================================================

``make signoff SIGNOFF_ARGS=--record`` was started on the r06 layout
(commit c37f05e and its documents) at 6 threads. The session ended before
the run did, so the run made no verdict and wrote no row to
runs/signoff.csv. These checks had reported, all as passes:

============ ========= =============================================
check        items     note
============ ========= =============================================
lock         2 of 2
size         2 of 2
design       14 of 14
structure    7 of 7
placement    4 of 4
grid         7 of 7
lvs          7 of 7    macros are black boxes, metal traced to pins
equiv        6 of 6
electrical   13 of 13
parasitics   3 of 3
slack        42 of 42  func and shift, SS and FF; hold at FF +7.0 ps
corners      11 of 11
crossings    8 of 8
coverage     3 of 3
macros       15 of 15
bench        16 of 16  all twelve runs, with the one-lane event
============ ========= =============================================

Not reported in this run, so still open on this layout: gatesim, mutants,
rtl, routing, power, ir, drc, exceptions, clocks, sdc, goals and record.
Of these, routing, ir, drc, exceptions, clocks and sdc passed on the r05
layout, and mutants passed on this RTL in a run of the function group
(29 of 30, 18 of 20, before the queue change).
