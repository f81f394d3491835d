r11: closure with a fixed outline and spare cells, SIGNOFF PASS with nothing open
===================================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` ran from a clean
checkout of 2c873fd with an empty build folder, in 59 minutes (46 of them
in the sign-off command). Against r10 the commit brings three changes:

- The locked limits state the planned size of 70,000 logic cells and a
  die-area goal of 37,400 to 37,440 um2. The pending row ``locked_cells``
  is gone, so ``signoff/pending`` is empty, and the project's size bar is
  1.06 times the planned size (74,200 cells).
- The die and core are fixed numbers in the layout settings. The
  floorplan stops when the netlist fills the core outside 50% to 54%.
- Placement adds 689 spare cells, one group in each of 53 regions.

The verdict::

    PASS  size         2 of 2 items passed, 64 s
    PASS  slack        42 of 42 items passed, 878 s
    PASS  ir           2 of 2 items passed, 2537 s
    PASS  drc          3 of 3 items passed, 2592 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nashik_gnn: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes the record. Every own
check that ``make signoff`` runs after the command passed: the layout check
(spares included), the scan shift, the reset-from-unknown run, the gather
latency, the clock trees, the SLVT share and the view check. No check
failed, so no class of failure had to be fixed.

Before this run, ``signoff run --only lock,design,size,bench,placement,goals``
on the working build, with the new lock and size bar, gave six passes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_event_cycles=13460 bench_dense_cycles=14391 synth_cells=69838 die_area_um2=37438 core_area_um2=35689 cell_area_um2=15363

A first try with ``--only lock,design,size,goals`` failed ``goals``,
because the bench and placement checks give its figures and were left
out. In r11, ``size`` read 69,755 of at most 74,200 cells.

Fixed outline
-------------

A floorplan rebuilt from the fixed settings was compared with r10's by
``scripts/dump_outline.tcl``, which prints the die, the core, every row,
every macro and every pin shape. The floorplans were equal line for line
(3,365 lines: 3,117 rows, 21 macros, 225 pin shapes), and so were the final
layouts (3,414 lines, with the 49 supply pin shapes on M9). The MACS = 40
netlist stopped the floorplan::

    cells 12564 um2, macros 6802 um2, core 267.03 x 133.65 um at 54.3%
    Error: 1_floorplan.tcl, 72 the netlist fills 54.3% of the fixed core, outside the band of 50% to 54%; the outline stays fixed, so the netlist must change

Spare cells
-----------

The first version of the spare step laid each group in two rows. In one
region (7,1), whose free area is a narrow strip along its west edge,
legalisation pushed three spares into the next region, and the new
layout check failed on it. The groups are now laid in four rows around
the free point that keeps 3 um from halos and region edges, or else the
point that keeps most, and the step stops if a spare leaves its region.
The first version also left the spare flops' clock pins unconnected,
because the step tied only pins of signal use. The layout check failed
on that too, and the step now ties every input. The check then failed,
as it must, on a copy of the layout without region 5,2's group
(``tests/layout/spare_region.sh``, run in CI).

The final layout holds 689 spares, 13 in each of 53 regions. Sign-off's
structure check flagged none of them, so no ``[[allow]]`` entry was needed,
and equiv, rtl, gatesim and the scan shift passed with them.

Worst paths
-----------

From report.json, slack items, in ns::

    setup/func/SS   0.034226  u_mac_array.cache_row2_q[32]$_SDFF_PP0_/QN to u_requant.biased_q[2][21]$_DFF_P_/D
    hold/func/SS    0.01928   u_mac_array.weight_q[3][7][1]$_DFF_P_/QN to u_mac_array.product_q[3][7][5]$_DFF_P_/SI
    hold/func/FF    0.007859  gen_slice[7].u_scatter_lane.queue_q[20][12]$_DFFE_PP_/QN to ...queue_q[19][7]$_DFFE_PP_/SI
    setup/shift/SS  0.46509   u_cdc_handshake.request_after_reset$_DFFE_PP_/QN to u_csr.stage_q[6][30]$_SDFFE_PP0P_/D

Figures
-------

=============================== ======================== ========================
figure                          r10                      r11
=============================== ======================== ========================
setup slack func, SS/TT/FF      +33.0 / +204.6 / +269.2  +34.2 / +192.1 / +262.8
setup slack shift, SS/TT/FF     +493.5 / +604.1 / +665.6 +465.1 / +591.3 / +656.5
hold slack, SS/TT/FF            +23.9 / +14.1 / +7.0     +19.3 / +12.0 / +7.9
TNS                             0                        0
static drop VDD / VSS           0.86% / 0.89%            0.86% / 0.89% (6.3 mV)
power, workload, TT             187.3 mW                 187.6 mW (estimate)
logic cells (sign-off count)    69,838                   69,838
spare cells                     0                        689
placed cells                    85,554                   85,285
utilization, start / routed     51.9% / 62.7%            51.9% / 62.7%
router violations               0                        0
DRC, judged rules               0                        0 (79 of 392 windows)
LVS                             7 of 7                   7 of 7
clk_core latency at SS (own)    310 to 330 ps            336 to 356 ps
die area                        37,438 um2               37,438 um2
=============================== ======================== ========================

Setup and hold times are in ps. The spares cost no timing, but they moved
the placement enough for the tree builder to build both trees one level
deeper (9 and 5 levels, against 8 and 4), which added about 25 ps of
insertion delay. The own clock check still passes (skew 20.3 ps, latency
at most 355.9 ps against 360), and so do sign-off's clock and port
checks. Fewer hold buffers were needed (6,690 against 7,676 in the tree
stage), so the placed count fell while 689 spares came in.

What the passes leave out
-------------------------

- ``drc`` judged 79 of the die's 392 windows.
- ``rtl`` rests 722 of 67,181 compare points on 20,000 random cycles, not
  on a proof.
- ``lvs`` traces metal and vias to the cells' pins. The kit has no LVS
  deck, no device is extracted, and the SRAM macros are black boxes.
- Power, the static drop and the slack of paths through the macros rest
  on the macros' stated power and typical-only views, so they are
  estimates. Glitch power is left out.
- This was not a ``--release`` run.
