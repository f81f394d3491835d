Nashik-GNN integration notes
============================

``nashik_gnn`` is handed to chip integration as one hard block. These notes
give what the top level needs to place, route and time it: the views, the
outline and pins, the supplies, the clocks and the port budgets. The ports
and their function are in the interface specification.

Views
-----

``make views`` builds every view from the final layout into
``build/views/`` and checks them together with ``scripts/check_views.py``.
``make signoff`` builds and checks them too. The LEF and the four Liberty
views are also committed in ``views/`` (``make update-views`` copies
them there), and sign-off holds the committed files equal to the built
ones.

=============================== ==============================================
file                            contents
=============================== ==============================================
``nashik_gnn.gds``              the routed block, cells merged; the SRAM
                                macros stay empty cells
``nashik_gnn.lef``              abstract: outline, signal pins, M9 supply
                                pins, every used layer blocked over the die
``nashik_gnn.v``                the final netlist, without taps and fillers
``nashik_gnn_supplies.v``       the same with VDD and VSS connections
``nashik_gnn.spef``             parasitics of the final layout
``nashik_gnn_func.sdc``         the block's functional constraints, flat
``nashik_gnn_shift.sdc``        the block's scan shift constraints, flat
``nashik_gnn_func_SS.lib``      timing view, functional mode, slow corner
``nashik_gnn_func_FF.lib``      timing view, functional mode, fast corner
``nashik_gnn_shift_SS.lib``     timing view, shift mode, slow corner
``nashik_gnn_shift_FF.lib``     timing view, shift mode, fast corner
``pin_order.txt``               the router pin order, edge and group per port
=============================== ==============================================

Each timing view is written in a session that loads only its own corner's
libraries. With both corners loaded, a fast view takes the slow corner's
clock-to-output delays, which would hide hold misses at the top level. The
views are written without the block's port drivers, because a driver's
delay would otherwise be counted into every arc, and the top level adds its
own. The view check fails when a fast view's clock-to-output arcs are not
faster than the slow view's, or when any view's pins differ from the
layout's ports.

The kit's extraction rules have a single corner, so one SPEF serves both
corners.

Outline and pins
----------------

The die is 271.35 um by 137.97 um and the core 267.03 um by 133.65 um
(r09). Signal pins are on the south edge (M5) and the west edge (M4), in
the order of ``pin_order.txt``. The north and east edges have no pins.

The supplies are VDD and VSS, each as 1.6 um straps on M9 every 10.8 um
across the whole height of the core. The top level connects them from its
own M9 grid or from bumps, by abutting straps or with vias from above. The
block's static drop was 0.86% on VDD and 0.89% on VSS with its own M9
straps as the source (r09), so the top's grid adds its own drop to that.

Clocks
------

Both clock pins feed a balanced tree inside the block. The views carry the
insertion delay as clock-tree path arcs. At zero input transition (r09):

=========== ============== ============== ============== ==============
clock       SS min (ps)    SS max (ps)    FF min (ps)    FF max (ps)
=========== ============== ============== ============== ==============
clk_core    234.1          287.2          146.7          186.9
clk_fabric  89.2           97.9           56.3           63.0
=========== ============== ============== ============== ==============

The top level balances the neighbours of the stream ports against these
latencies. ``clk_core`` and ``clk_fabric`` are asynchronous to each other,
and every crossing is inside the block.

Port budgets
------------

The block was closed against the budgets below, measured from the mean
arrival of the clock at the block's registers. The top level must meet
them for the block's own slack to hold.

=========================== =========== ============= =============
ports                       clock       input (ps)    output (ps)
=========================== =========== ============= =============
hit and segment streams     clk_core    360 max, 0    400 max, 0
                                        min           min
scan_in/scan_out 0 to 6     clk_core    360, 0        400, 0
AHB-Lite                    clk_fabric  1000, 0       1000, 0
scan_in/scan_out 7          clk_fabric  360, 0        400, 0
=========================== =========== ============= =============

The input budget is the time from the clock edge to the data at the pin
that the block allows outside, and the output budget the time that the
block leaves outside after the data leaves its pin. The port loads are
4 fF and the drivers a BUFx4 of the kit.

The resets are asynchronous and reach only the reset synchronisers. They
are bounded to one core period and have no hold check. In functional mode
``scan_en`` must be held at 0. In shift mode both clocks run at 100 MHz
from the tester, and every port has 2.0 ns of input and output budget.

Limits of the views
-------------------

- The SRAM macros have a typical view only. The block's timing derates
  them by 10%, and every view's delays through them are estimates.
- The timing model leaves out path exceptions given with ``-through`` or
  ``-to``, so the views can be slightly tighter than the block's own
  sign-off. The clock crossings are bounded from clock to clock and are
  inside the block.
- The LEF blocks every layer that the block uses over the whole die, so
  the top level routes no signal across the block.
