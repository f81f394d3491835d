r15: release 1.2, synthesis and first placement at 0.8 ns
=========================================================

The 1.25 GHz grade (release 1.2) takes the function of release 1.1, the
patched copy of ``eco/``, and builds it anew with clk_core at 0.8 ns in
the outline, pins and pin order of 1.0. This run made its synthesis and
placement (``make g1250-place``, with the sources of 8a2eae4) and judged
the plan there, before any routing. The runs r16 and r17 rebuilt the same
placement byte for byte. The worst path of each group comes from
``make g1250-path-groups STAGE=4_place`` (``flow/path_groups.tcl``), with
estimated wires and ideal clocks at SS in the func mode; the 1.0 column
is the same script on 1.0's placement at 0.8888 ns.

Synthesis
---------

Two syntheses of the 1.1 RTL at 0.8 ns were compared by the synthesis
tool's layout estimate:

=========================== ============== ============================
                            LVT alone      LVT and SLVT (chosen)
=========================== ============== ============================
logic cells                 71,128         70,199
SLVT cells                  0              6,253 (8.89% of 70,304)
worst register path         +6.6 ps        +9.5 ps
worst port path             -75.8 ps       -59.4 ps
=========================== ============== ============================

Both worst port paths run from the core reset synchroniser's second flop
to ``hit_ready`` and ``seg_valid``; the estimate takes a 178 ps tree and
no budget from the mean arrival, and in 1.0 the same path read -41.3 ps
there and met by +93 ps after placement. The chosen synthesis bars SLVT
registers and clock gates, so that the share goes to logic, and has 444
more logic cells than 1.0 (69,755), within the size bar of 74,200.

Placement
---------

The floorplan took the netlist at 52.0% starting utilization (1.0:
51.9%). Placement, scan stitching, repair of slew and load, setup repair
(new for the grade: ``place_setup_repair``) and the 689 spare cells gave
75,449 cells (1.0: 75,312) and 20,923 um2 of cell area at 59% (1.0:
20,755 um2, 58%).

================ ================== ================== =====================================
group            1.2 at 0.8 ns      1.0 at 0.8888 ns   worst endpoint (1.2)
================ ================== ================== =====================================
MAC array        +27.4 ps           +18.4 ps           ``u_mac_array.sum_a_q[0][0][16]``
requantization   +62.7 ps           +46.4 ps           ``u_requant.biased_q[0][17]``
accumulate loop  +76.5 ps           +71.0 ps           acc bank 5 ``wdata_in[0]``
gather           +53.4 ps           +27.5 ps           ``u_gather.out_credit_q[3]``
scatter          +127.6 ps          +144.1 ps          lane 0 ``stage_message_q[14]``
edge builder     +59.8 ps           +42.7 ps           ``u_edge_builder.next_source_left[9]``
input ports      +53.4 ps           +27.5 ps           ``u_gather.out_credit_q[3]``
output ports     +105.1 ps          +93.2 ps           ``seg_valid``
================ ================== ================== =====================================

TNS was 0 and the shortest clk_core period 772.6 ps (1.0: 870.4 ps at
its own placement). The MAC array's adder trees stay the worst group, as
in 1.0, with the accumulate loop (SRAM read, add, SRAM write) 76 ps clear.

Threshold voltages
------------------

========================================= =========== ========
step                                      SLVT cells  share
========================================= =========== ========
synthesis                                 6,253       8.89%
after global placement and slew repair    10,053      13.45%
after placement setup repair              9,399       12.46%
========================================= =========== ========

The repair at placement changed 4,904 cells: 360 up, 437 down and 4,107
threshold swaps, and took SLVT away from more cells than it gave. Which
units hold the SLVT cells was not counted: the netlist is flat and its
gates carry no unit's name.

Decision
--------

Every group meets at 0.8 ns on the placement with at least 27 ps, with
12.5% SLVT against the bar of 32%, so the RTL stays as it is and the plan
goes on to the trees and routing (r16).
