r03: first clock tree and routing
=================================

The placed block of r02 went through the clock tree, routing, the ECO
stage and the GDS merge. A sign-off run of the timing, electrical, layout
and deck checks was made on it.

======================================= ======================
figure                                  value
======================================= ======================
setup WNS / TNS, func SS                +35.9 ps / 0
hold, func FF                           +8.1 ps
hold, shift FF                          +7.8 ps
setup, shift SS / FF                    -2.41 ns / -1.83 ns
global route overflow                   0
router violations                       0
DRC deck, LVS                           pass
cells after routing                     67,588 (5,514 hold buffers)
clock_core latency / skew, SS           251 to 268 ps / 16.9 ps
======================================= ======================

The shift-mode failure came from the constraints, not the layout. In
shift mode ``scan_en`` carries an input delay for both clocks, so its path
from one clock's budget into the other domain's registers fell under the
crossing bound of one core period, which a 2.0 ns budget can never meet::

    set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]

The fix starts the crossing bounds at the registers of each domain, so
that ``scan_en`` is timed against each domain's own clock (r04).

The macros' clock pins are on the register tree with a planned lead of
about 30 ps. Against a tree without the lead, it halved the hold misses
at FF before repair and saved about 530 hold buffers. A scripted
alternative that hung each macro on its own buffer was tried twice and
left the macros between -123 and +116 ps of the registers' mean, so it
was dropped.

Run times on 8 threads: tree 68 s, routing 55 s, GDS merge 80 s.
