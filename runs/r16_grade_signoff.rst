r16: release 1.2, trees, routing and the record run of the grade
================================================================

From the placement of r15 the grade went through the clock trees,
routing, the ECO stage, the GDS and its views, and then through the
sign-off command with ``--record``: ``make g1250-signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` in the working tree of d23d229
(49 minutes, own checks included; the LEF comparison, committed in
7278f34 while the run went on, ran among its own checks). The sign-off command gave **SIGNOFF
PASS** for ``nashik_gnn_1250`` with 30 checks passing (not applicable:
antenna, levels, faults, and record, which this run wrote), and every own
check of the grade's layout passed. Nothing was left for closure by class,
so no closure run followed. The run wrote the ``nashik_gnn_1250`` rows of
``runs/signoff.csv``.

Clock trees
-----------

The grade's own bound on insertion is 270 ps at every corner and on skew
40 ps (implementation notes, Release 1.2). The trees were built three
times from the same placement, each judged by the own clock check on the
routed layout (``scripts/clock_tree.tcl``, latest arrivals with derates):

=== ========================================= ================ ======== =========== ==========
try tree                                      clk_core at SS   skew     func setup  hold at FF
=== ========================================= ================ ======== =========== ==========
1   SLVT buffers of every size, estimated     297.9 to 327.3   29.4 ps  +30.8 ps    +2.6 ps
    on M5 (builder: 8 levels)
2   SLVT buffers x12, x16f and x24 only,      246.8 to 271.0   24.2 ps  +25.0 ps    +7.9 ps
    estimated on M7, routed on M6 and M7
    (7 levels)
3   as 2, with the 1,880 clock gates made     245.3 to 269.1   23.7 ps  +30.3 ps    +8.1 ps
    SLVT ahead of the tree
=== ========================================= ================ ======== =========== ==========

Setup and hold in this table are the router's extraction at the end of
the flow. The tree builder's own estimates pointed the same way before
routing: 279 to 325 ps for try 1, 216 to 258 ps for try 2. Two more tries
of try 2 with the slew aim raised from 60 ps to 70 and 75 ps gave later
trees in the builder's estimate (254 to 301 ps and 221 to 268 ps) and were
not routed. After try 2 the latest registers (13 of them from 270 ps on)
sat behind clock gates, such as lane 1's
``queue_q[6][28]``, whose clock passed six buffers and an LVT ICGx2, so
try 3 gave the gates SLVT. It is the layout of this record. At FF the tree
reads 169.1 to 185.9 ps (skew 16.7 ps); clk_fabric reads 129.6 to 131.9
ps at SS and 83.6 to 87.0 ps at FF.

Sign-off figures
----------------

============================== ===================== =====================
figure                         1.2 (r16)             1.1 (r14)
============================== ===================== =====================
clk_core period                0.8 ns                0.8888 ns
setup, func, SS / TT / FF      +34.2 / +148.4 /      +34.2 / +191.4 /
                               +199.4 ps             +262.8 ps
setup, shift, SS / TT / FF     +436.1 / +544.1 /     +465.1 / +591.3 /
                               +602.4 ps             +656.5 ps
hold, both modes, SS / TT / FF +25.1 / +15.2 /       +19.3 / +12.0 /
                               +7.8 ps               +7.9 ps
clock latency at SS (sign-off) 238.8 ps              321.8 ps
clock skew, port skew          20.1 ps, 10.3 ps      18.8 ps, 11.1 ps
clock slew at TT               40.5 ps               37.3 ps
logic cells (sign-off count)   70,199 (70,304)       70,802 (70,922)
placed cells, cell area        81,202, 14,532 um2    85,285, 15,374 um2
utilization after routing      60.4%                 62.7%
wire length                    686,000 um            696,076 um
static drop VDD / VSS          0.95% / 0.99%         0.86% / 0.89%
power at TT on the workload    206.1 mW              187.6 mW
  of it macros (stated)        167.4 mW              150.8 mW
  of it leakage                3.0 mW                2.8 mW
workload energy                9,778 nJ in 47.4 us   9,812 nJ in 52.3 us
event cycles, dense pair       13,460, 14,391        13,460, 14,391
coverage, lines and branches   98.95%, 98.68%        98.95%, 98.68%
mutants, all and control       29/30, 19/20          29/30, 19/20
router violations, DRC         0, 0                  0, 0
============================== ===================== =====================

The 1.1 row of logic cells is the patched synthesis that its equivalence
check uses; the 1.1 layout holds the 1.0 netlist with 14 spares wired.
Power, drop and the macros' paths are estimates, since the macros have
only stated power and a typical view; the grade's macro power is the
specification's stated figures scaled with the clock (1.67, 2.23 and 4.45
mW). The grade's SLVT cells raise leakage at TT by 0.15 mW (5%), and the
power rises by 18.6 mW, 16.5 mW of it the macros' scaled power, while the
energy of the workload stays within 0.4%.

The frozen check kept 1.0's ports, pins, pin order and outline (4 of 4, 0
changes each). As a new layout it reports 4,630 cells added, 8,713
removed, 45,549 resized, 76,567 moved and 89,787 nets routed differently
against 1.0, which no goal bounds here. The rtl check rests 723 of 67,181
compare points on random cycles (1.1: 724). DRC ran the deck on 79 of the
die's 392 windows; the router's whole-die check found 0 violations.

Worst path of each group, routed
--------------------------------

``flow/path_groups.tcl`` on the ECO stage's database, router extraction,
func at SS:

================ ============ ============ ================================================
group            1.2          1.1          worst endpoint (1.2)
================ ============ ============ ================================================
MAC array        +30.3 ps     +28.7 ps     ``u_mac_array.accumulator_q[0][21]``
requantization   +46.9 ps     +29.1 ps     ``u_requant.biased_q[2][21]``
accumulate loop  +73.1 ps     +78.2 ps     acc bank 5 ``wdata_in[59]``
gather           +44.0 ps     +49.8 ps     ``u_gather.out_credit_q[3]``
scatter          +127.2 ps    +138.0 ps    lane 1 ``stage_message_q[1]``
edge builder     +42.3 ps     +39.8 ps     ``u_edge_builder.u_compactor.select_left[4]``
input ports      +44.0 ps     +49.8 ps     ``u_gather.out_credit_q[3]``
output ports     +81.9 ps     +90.6 ps     ``seg_valid``
================ ============ ============ ================================================

Ports in each mode and corner, router extraction, 1.1 in brackets (the
flow times SS and FF; sign-off's TT figures are the whole block's, above):

============ ================ ================ ================ ================
scene        input setup      input hold       output setup     output hold
============ ================ ================ ================ ================
func SS      +44.0 (+49.8)    +35.7 (+29.2)    +81.9 (+90.6)    +49.7 (+54.9)
func FF      +197.6 (+263.7)  +10.2 (+10.8)    +203.6 (+246.0)  +19.2 (+19.3)
shift SS     +861.5 (+974.3)  +35.6 (+29.5)    +7,684 (+7,590)  +59.0 (+49.9)
shift FF     +834.2 (+929.4)  +10.6 (+11.1)    +7,807 (+7,748)  +22.9 (+18.6)
============ ================ ================ ================ ================

Threshold voltages
------------------

The clock tree stage made the gates SLVT and built the trees of SLVT
buffers (11,122 SLVT cells, 13.9%), routing's repair brought the count to
11,491 (14.2% of 81,202), and the ECO stage found every scene met and
changed nothing. The own Vt check read 14.15%. Hold repair's 5,353
buffers are all LVT.

Own checks
----------

All passed: layout check (52.0% starting, 60.4% placed, keep-outs, pin
sides and order, macro orientation, eight chains, layers, 689 spares in
53 regions, none used), scan shift through all eight chains of the routed
netlist (9 of 9), reset from unknown at 0.8 ns (36 of 36, four seeds),
gather latency 5 cycles for all eight banks (60 of 60), clock trees
within 270 ps and 40 ps at SS and FF, SLVT 14.15%, views (every view read
and consistent), and the LEF comparison: the abstract's outline and 227
pins equal 1.0's, and its obstructions add SLVTN and SLVTP over the whole
die, because the abstract blocks every layer that the block uses and the
grade's SLVT cells use those implant layers.
