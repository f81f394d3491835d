Nashik-GNN integration notes
============================

``nashik_gnn`` is handed to chip integration as one hard block. These notes
give what the top level needs to place, route and time it: the views, the
outline and pins, the supplies, the clocks and the port budgets. The ports
and their function are in the interface specification.

Views
-----

The views of release 1.0 come from one routed database, that of the
release run r12 of commit bafad14, on which the specification's exit
criteria hold. ``make views`` builds every view from the final layout into
``build/views/`` and checks them together with ``scripts/check_views.py``.
``make signoff`` builds and checks them too. The LEF and the four Liberty
views are also committed in ``views/`` (``make update-views`` copies
them there), and sign-off holds the committed files equal to the built
ones. The figures below name r11, whose layout, netlist, views and
sign-off figures the release run rebuilt exactly.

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
``spares.txt``                  the spare cells: instance, master, place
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

Release 1.1
-----------

Release 1.1 changes one register reset: THRESHOLD resets to 0x7F instead
of 0. An engine started before software writes THRESHOLD then sends a
trailer only for each event, with a segment count of 0, so boot software
must write THRESHOLD before it sets RUN, as it already should. The change
is a metal-only ECO on the routed 1.0 database, made with 14 spare cells.

Nothing changes for the chip at the boundary. The outline, the pins and
their order, the supplies, the clock trees and every cell's place are
those of 1.0, and the sign-off command's frozen check holds them so. The
1.1 LEF equals the 1.0 LEF byte for byte, obstructions included, since
the abstract blocks every used layer over the whole die either way.

``make eco1-views`` builds the 1.1 package into ``build/eco1/views/`` with
the same view script and the same checks. New for 1.1 are the GDS, the
netlists, the SPEF and the four Liberty views, which are committed in
``views/eco1/`` (``make eco1-update-views``). The Liberty views differ from
1.0's by at most 0.11 ps in any figure. The SDC files and the pin order
are unchanged. The 1.1 spare list marks the 14 used spares ``used``, and
675 spares stay free. The regions 2,0, 3,0, 3,1 and 4,0 gave their
inverters and NAND2 gates (all of them in 3,0, 3,1 and 2,0), so a later
ECO near the control registers must take those cells from farther
regions.

Release 1.2: the 1.25 GHz grade
-------------------------------

Release 1.2 runs clk_core at 0.8 ns (1.25 GHz) instead of 0.8888 ns, with
the function of release 1.1. It is a new implementation, with new
synthesis, placement and routing, and so new masks, in the same outline,
pins and pin order: the chip can place 1.1 or 1.2 without a change at its
level. The grade's sign-off configuration holds 1.0's ports, pins, pin
order and outline against the routed 1.0 database, and an own check holds
the grade's LEF to 1.0's outline and pins (runs/r16).

What the chip sees differently:

- Clock. clk_core runs at 0.8 ns; clk_fabric stays at 2.0 ns. The port
  budgets are the same absolute delays (360 ps in and 400 ps out on the
  streams and core scan pins, 1.0 ns on AHB-Lite), so the chip keeps its
  360 ps ahead of the inputs and 400 ps behind the outputs, and the
  block's own share of a core cycle shrinks from 528.8 to 440 ps on inputs
  and from 488.8 to 400 ps on outputs. The resets and crossings are
  bounded to 800 ps.
- Clock insertion. The trees are faster, so the insertion that the top
  level balances against is shorter. From the timing views, at zero input
  transition:

  =========== ============== ============== ============== ==============
  clock       SS min (ps)    SS max (ps)    FF min (ps)    FF max (ps)
  =========== ============== ============== ============== ==============
  clk_core    196.1          247.9          136.6          171.9
  clk_fabric  91.5           99.2           65.4           72.0
  =========== ============== ============== ============== ==============

- Liberty. The four timing views are new and must be taken from
  ``views/g1250/``; those of 1.0 and 1.1 do not describe this layout.
- Power. On the workload at TT the block takes 206.1 mW against 187.6 mW
  for 1.1, of which 167.4 mW (150.8 mW) is booked to the macros: 40.1 mW
  (36.0 mW) of stated power, scaled with the clock for 1.2, and 124.4 mW
  (112.0 mW) that the kit's views charge on every edge of the macros'
  clock pins, enabled or not (r23). Leakage is 3.0 mW (2.8 mW). The workload
  event then takes 47.4 us instead of 52.3 us for about the same energy
  (9.78 uJ against 9.81 uJ). These are estimates (r16).
- Leakage. 11,491 of the block's 81,202 cells (14.2%) are SLVT,
  including the clock trees and clock gates, against none in 1.0 and 1.1.
  Leakage at TT rises by 0.15 mW (5%); the slow and fast corners' leakage
  was not computed.
- Static drop. 0.95% on VDD and 0.99% on VSS (6.9 mV) at the grade's
  power, against 0.86% and 0.89% for 1.1, so the chip is left 2.05% on
  VDD and 2.01% on VSS of the 3% budget, under the same conditions as
  below.
- Hold. The block's own worst hold slack is +7.8 ps at FF and +25.1 ps
  at SS (1.1: +7.9 and +19.3 ps).
- LEF. Outline and pins equal 1.0's. The obstructions add the SLVTN and
  SLVTP implant layers over the whole die, because the abstract blocks
  every layer that the block uses.
- Spares. The grade has its own 689 spare cells in the same 53 regions,
  all free, listed in its ``spares.txt``; 1.1's used spares do not apply.

``make g1250-views`` builds the whole 1.2 package (GDS, LEF, netlists,
SPEF, func and shift SDC at 0.8 ns, pin order, spare list and the four
Liberty views) into ``build/g1250/views/`` with the same view script and
checks; ``make g1250-update-views`` copies the LEF and Liberty views to
``views/g1250/``, and the grade's sign-off holds them equal to the built
ones. The table of views for every release is in the next section.

Release 1.3: the four-bank derivative
-------------------------------------

Release 1.3 holds the node states and accumulators in four banks of the
128 x 64 register file instead of eight of 64 x 64, with the function and
interface of release 1.1 (interface specification, section Release 1.3).
It is a new implementation in an outline of its own, 22% smaller, with
the pins in the same order along the same edges (runs/r19, r21). A chip
that places it must take its LEF; nothing else at its level changes.

What the chip sees differently:

- Outline. The die is 239.49 x 122.04 um (29,227 um2, 1.0: 271.35 x
  137.97 um, 37,438 um2). The 204 south pins keep the groups and the order
  of ``pin_order.txt`` at 0.500 um within a group (1.0: 0.656 um), and
  the 21 west pins keep theirs. Every pin moves, so the chip's routes to
  the block are new.
- Macros. 13 instead of 21: four node and four accumulator banks of
  ``fakeregfile_128x64``, the four edge banks and the weight memory.
- Clock insertion, from the timing views at zero input transition:

  =========== ============== ============== ============== ==============
  clock       SS min (ps)    SS max (ps)    FF min (ps)    FF max (ps)
  =========== ============== ============== ============== ==============
  clk_core    236.9          299.9          150.9          191.3
  clk_fabric  90.7           99.0           56.8           62.6
  =========== ============== ============== ============== ==============

- Cycles. On the workload an event takes 280 cycles more (13,740 against
  13,460). The sort can take up to 256 cycles more and each candidate
  window 8 more, so other frames take more. ``hit_ready`` may therefore
  stay low a little longer and trailers come a little further apart.
- Power. On the workload at TT the block takes 133.0 mW against 187.6 mW
  for 1.1, of which 101.4 mW (150.8 mW) is booked to the macros and 1.8 mW
  (2.8 mW) is leakage. Most of the macro figure is the energy that the
  kit's views charge on every edge of a macro clock pin, enabled or not,
  the same for a 128 x 64 as for a 64 x 64, so it falls with the macro
  count (r23); the specification claims no such saving, and the drop
  analysis takes 3.0 mW for each 128 x 64. Estimates (r21).
- Static drop. 0.61% on VDD and 0.64% on VSS (4.5 mV), against 0.86% and
  0.89% for 1.1, under the same conditions as below; the worst points lie
  on the banks of slices 0 and 2.
- Hold. The block's own worst hold slack is +6.7 ps at FF and +24.6 ps at
  SS (1.1: +7.9 and +19.3 ps).
- Spares. 559 spare cells, one group in each of 43 regions, all free.

Release 1.4: gated macro clocks
-------------------------------

Release 1.4 is release 1.1 with every macro clock gated by the macro's own
enables and the idle register stages behind clock gates (interface
specification and specification, sections Release 1.4). It is a new
implementation in 1.0's outline, pins, pin order and grid, so a chip that
places 1.0 or 1.1 places 1.4 the same way: its LEF equals 1.0's in outline
and pins (``make lp-lef-check``), and sign-off holds the ports, pins, pin
order and outline to 1.0's database. The function, the interface and every
cycle count are those of 1.1.

What the chip sees differently:

- Liberty. The four timing views are new and must be taken from
  ``views/lp/``. Clock insertion, from the timing views at zero input
  transition:

  =========== ============== ============== ============== ==============
  clock       SS min (ps)    SS max (ps)    FF min (ps)    FF max (ps)
  =========== ============== ============== ============== ==============
  clk_core    221.2          274.3          137.8          173.7
  clk_fabric  94.6           102.1          60.3           67.0
  =========== ============== ============== ============== ==============

- Power. On the workload at TT the block takes 74.1 mW against
  187.6 mW for 1.1 (r28, r23). The macros' stated power is 36.0 mW in
  both; the energy that the kit's views charge on the macros' clock pins
  falls from 112.0 mW to 10.3 mW because a macro is clocked only
  on the cycles on which it is enabled. The saving is an estimate that
  rests on the kit's views, which charge a disabled clock edge in full: a
  compiled memory that charges such an edge less would save less.
- Leakage, summed by ``make lp-leakage`` from the kit's Liberty of each
  corner (the macros' single view at every corner): 3.90 mW at SS,
  2.83 mW at TT and 2.77 mW at FF (1.1: 3.94, 2.83 and
  2.78 mW), of which 2.71 mW is the macros' views.
- Static drop. 0.37% on VDD and 0.55% on VSS against 0.86%
  and 0.89% for 1.1, under the same conditions as below.
- Hold. The block's own worst hold slack is +5.2 ps at FF and
  +18.2 ps at SS (1.1: +7.9 and +19.3 ps).
- Spares. 689 spare cells, one group in each of 53 regions, all free.

Releases 1.0.1 to 1.4.1: registered reset copy
----------------------------------------------

Releases 1.0.1 to 1.4.1 are releases 1.0 to 1.4 with the core reset
mended (specification, Clocks and resets). Each reset synchroniser feeds a
register of its clock, and every other register takes that copy as its
synchronous reset, so a reset takes effect at one edge across its domain
whatever the skew of its net. The outline, pins, pin order, LEF and SDC of
each level are unchanged, so the chip places each 1.x.1 as it placed its
1.x.

What the chip sees differently:

- Reset release. The registers and the port gates leave reset at the third
  edge after a reset pin rises, one edge later than before. The ports
  still close the moment the pin falls. A core reset that falls while a
  WSTAGE7 write is decoded writes that row whole and ends the access with
  ERROR (interface specification, Where requests meet), so boot software
  that retries after such an error must write WADDR and all eight words.
- Liberty. The timing views of every level are new and replace those of
  1.x in ``views/``. The worst output path in func at SS now runs from the
  core reset copy through the port gate to ``hit_ready``. Clock insertion,
  from the timing views at zero input transition:

  ======= =========== ============== ============== ============== ==============
  release clock       SS min (ps)    SS max (ps)    FF min (ps)    FF max (ps)
  ======= =========== ============== ============== ============== ==============
  1.0.1   clk_core    235.1          288.8          143.5          182.0
  \       clk_fabric  99.8           109.7          64.8           72.0
  1.1.1   clk_core    235.1          288.8          143.5          182.0
  \       clk_fabric  99.9           109.7          64.9           72.0
  1.2.1   clk_core    173.0          229.3          121.4          162.5
  \       clk_fabric  82.5           93.7           61.1           66.6
  1.3.1   clk_core    215.6          276.2          136.8          173.9
  \       clk_fabric  123.9          137.7          75.7           86.3
  1.4.1   clk_core    249.2          303.4          149.3          185.7
  \       clk_fabric  124.7          139.3          73.0           82.2
  ======= =========== ============== ============== ============== ==============

- Hold inside the block, power and static drop, from the record runs r31:

  ========= ================== ============ ================
  release   hold SS / FF (ps)  power at TT  drop VDD / VSS
  ========= ================== ============ ================
  1.0.1     +24.0 / +7.9       187.7 mW     0.86 / 0.89%
  1.1.1     +24.0 / +7.9       187.7 mW     0.86 / 0.89%
  1.2.1     +25.3 / +7.7       205.0 mW     0.95 / 0.99%
  1.3.1     +23.8 / +7.3       130.4 mW     0.61 / 0.64%
  1.4.1     +19.6 / +7.7       78.9 mW      0.32 / 0.28%
  ========= ================== ============ ================

- Spares. 1.1.1 uses 14 spares of the regions 3,0, 3,1, 2,0 and 2,1, so a
  later ECO near the control registers must take those cells from other
  regions. The other levels keep all their spares free.

Which views belong to which release. The files in ``views/`` are those of
releases 1.0.1 to 1.4.1. Those of 1.0 to 1.4 are the same paths at each
release's commit (README):

=========== =========================== ================================= =========
release     LEF                         Liberty                           database
=========== =========================== ================================= =========
1.0.1       ``views/nashik_gnn.lef``    ``views/nashik_gnn_*.lib``        r31
1.1.1       ``views/eco1/``             ``views/eco1/``                   r31
1.2.1       ``views/g1250/``            ``views/g1250/``                  r31
1.3.1       ``views/bank4/``            ``views/bank4/``                  r31
1.4.1       ``views/lp/``               ``views/lp/``                     r31
=========== =========================== ================================= =========

``make bank4-views`` builds the whole 1.3.1 package into
``build/bank4/views/``, and ``make bank4-update-views`` copies its LEF and
Liberty views to ``views/bank4/``, which the derivative's sign-off holds
equal to the built ones; the other levels have the same pair of targets.

Outline and pins
----------------

The outline and the pins are fixed since RTL freeze, and the floorplan
places them from numbers in its settings, so a later resynthesis or ECO
does not move them. The die is 271.35 um by 137.97 um (37,438 um2) and the
core 267.03 um by 133.65 um, one 2.16 um step inside the die. The LEF gives
every pin shape. The pins follow the port groups of the Ports table of
the interface specification. The south groups keep that table's order,
and the west edge is ordered by where its logic sits:

========= ======= ====== ========================== ========================================
edge      group   layer  span (um)                  ports, in order
========= ======= ====== ========================== ========================================
south     AHB     M5     x 49.79 to 105.56          ``ahb_hsel`` to ``ahb_hresp``, 86 pins
south     hit     M5     x 106.24 to 149.53         ``hit_valid`` to ``hit_data[63]``, 67 pins
south     segment M5     x 226.00 to 258.83         ``seg_valid`` to ``seg_trigger[15]``, 51 pins
west      clock,  M4     y 27.56 to 68.99           ``clk_fabric``, ``rst_fabric_n``, the scan
          reset,                                    pins of chains 7 down to 0, ``scan_en``,
          scan                                      ``rst_core_n``, ``clk_core``
========= ======= ====== ========================== ========================================

South pins stand 0.656 um apart within a group, each group over the logic
that serves it. The west pins rise from ``clk_fabric`` near the AHB block
to ``clk_core`` at mid-height. The north and east edges have no pins.
``pin_order.txt`` gives edge, group and port for each pin.

Supplies and static drop
------------------------

The supplies are VDD and VSS, each as 1.6 um straps on M9 every 10.8 um
across the whole height of the core. The top level connects them from its
own M9 grid or from bumps, by abutting straps or with vias from above.

The specification allows a static drop of 3% on each rail, shared between
the block and the chip, because their drops add. Sign-off fed the block's
grid along every M9 strap and read 0.86% on VDD and 0.89% on VSS (6.3 mV) at
the workload's power (r11). These are estimates, because the SRAM macros'
power is their stated figure. The chip's grid and bumps are therefore left
2.14% on VDD and 2.11% on VSS, measured at the block's M9 straps, and
the block's figure holds only if the chip holds every strap along its
length. Straps fed only at their ends would add their own drop.

Clocks
------

Both clock pins feed a balanced tree inside the block. The views carry the
insertion delay as clock-tree path arcs. At zero input transition (r11):

=========== ============== ============== ============== ==============
clock       SS min (ps)    SS max (ps)    FF min (ps)    FF max (ps)
=========== ============== ============== ============== ==============
clk_core    265.5          314.2          162.1          194.9
clk_fabric  111.0          119.7          70.0           75.0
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

Hold inside the block
---------------------

The block's own worst hold slack at FF is +7.9 ps in both modes (r11), on
a scan link between two register bits of a scatter lane, and +19.3 ps at
SS. Flat timing of the chip, with the block's netlist and SPEF, can read
hold inside a block a few picoseconds worse than the block alone, so this
margin is what the top level may take before it must repair inside the
block. The timing views carry no internal paths.

Spare cells
-----------

The block holds 689 spare cells for metal-only ECOs (r11), one group in each of
53 regions of about 25 um by 25 um outside the macro halos. A group has
two NAND2x1, two NOR2x1, an AND2x2, two INVx2, two BUFx4, an AO22x1, an
OA21x2, a DFFHQNx1 (not a scan flop) and a TIELOx1 that ties every input
of the group low, clock and data of the flop included. Outputs are open.
Names follow ``spare_COLUMN_ROW_CELL_N``, and ``spares.txt`` lists every
spare with its master and place.

An ECO takes the group nearest the change. The spare gates and tie nets
are dont-touch, so the ECO clears that flag on the cells and nets it uses,
moves their inputs from the tie net to the new drivers and connects the
outputs. A spare flop also needs its clock moved from the tie net to a
nearby leaf net of the clock tree. Only the changed nets lose their wires
and are routed again, so the cells and the base layers stay as they are.
The layout check holds every region to a whole group.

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
