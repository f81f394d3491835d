r28: release 1.4, clock gates in the RTL for the idle stages, and the record run
==================================================================================

After r27 the idle stages kept their enables and got clock gates written in
the RTL: one for each of the gather's four read stages of each bank (32),
one for each scatter lane's stage and one for its forward registers (16),
and one for the whole bin table, open while the table is cleared, shifted
or counts a hit. The DR-17 rule on node banks stood as an assertion in the
RTL. The first layout of this version stopped in sign-off's ``rtl`` check::

    ERROR rtl          0 of 1 items passed, 1116 s
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The gather's stage arrays were written from eight processes on eight
gated clocks, which the reader takes as a memory with eight write ports
that it cannot map to flops. Each bank's stages became registers of their
own inside the bank's generate block, assigned to the arrays. A read of
the RTL with the same kind of reader then left no memory (the version
before it left four). The run was stopped, the layout rebuilt (``make lp``,
8 minutes), and ``signoff run signoff/nashik_gnn_lp.toml -j 8 --record``
run in the working tree of the commit that follows this record's (code
equal to it), 59 minutes.

Result
------

**SIGNOFF PASS**, 30 checks passed, not applicable antenna, levels,
faults and record (15 figures written to ``runs/signoff.csv``). Every own
check of the layout passed (``make lp-own-checks``): layout check, scan
shift 9 of 9, reset from unknown 36 of 36, gather latency 5 cycles on
every node bank (60 of 60), clock trees and macro clock pins at SS, TT and
FF, SLVT 0%, views, LEF against 1.0's, and every bench run's digest equal
to 1.1's (12 of 12).

=============================== ================ ================ ================
figure                          r26              r27              r28
=============================== ================ ================ ================
power, workload at TT           81.0 mW          83.9 mW          74.1 mW
setup, func SS / TT / FF        +44.3 / +175.4   +52.7 / - / -    +45.9 / +198.2
                                / +244.6 ps                       / +268.9 ps
setup, shift SS                 +536.1 ps        -                +503.9 ps
hold SS / TT / FF               +25.5 / +15.1    - / - / +4.6     +18.2 / +11.3
                                / +6.6 ps                         / +5.2 ps
static drop VDD / VSS           0.40 / 0.34%     -                0.37 / 0.55%
clock gates                     1,909            2,277            1,958
logic cells                     70,056           71,773           70,744
cell area                       14,577 um2       15,846 um2       14,818 um2
=============================== ================ ================ ================

The worst hold at FF is a scan link inside scatter lane 4
(``stage_message_q[5]`` QN to ``forward_data_q[10]`` SI), whose two
registers now sit behind two gates of their own.

Power by part
-------------

================================ ========== ========== ==========
part                             r26 (mW)   r28 (mW)   change
================================ ========== ========== ==========
macro clock pins                 10.334     10.334     0
register clock pins (estimate)   11.771     6.698      -5.073
registers otherwise              2.727      2.704      -0.023
clock trees                      10.735     8.661      -2.074
clock gates                      1.349      1.445      +0.096
combinational logic              5.113      5.252      +0.139
leakage                          2.832      2.836      +0.004
total, with 36.0 stated          81.013     74.082     -6.931
================================ ========== ========== ==========

The ungated flops fell from 8,266 (11.1 mW of clock pins) to 4,186
(5.6 mW). The bin table's clock now runs on 5.6% of cycles; the largest
groups left on every cycle are the MAC array's pipelines, whose data
changes on 38% to 47% of cycles, and ``u_csr.stage_q`` behind its
crossing. Against the plan's estimate of about 89 mW the block is 15 mW
lower, mostly because the macros' duties are lower than the plan assumed
and the idle stages are gated too. Leakage from the own sum at each
corner (``make lp-leakage``): 3.90 / 2.83 / 2.77 mW at SS / TT / FF
against 3.94 / 2.83 / 2.78 mW for 1.1; the TT sum is within 0.01 mW of
sign-off's.

Clock trees
-----------

================ =================== =================== ===================
own check        SS                  TT                  FF
================ =================== =================== ===================
clk_core         295.3 to 314.4 ps   217.4 to 236.2 ps   173.1 to 194.5 ps
skew             19.1 ps             18.8 ps             21.3 ps
clk_fabric       131.9 to 134.8 ps   97.5 to 100.8 ps    77.7 to 81.1 ps
macro pin slew   43.3 ps at most     32.6 ps             27.2 ps
macro pin lead   19.5 to 30.4 ps     15.1 to 23.9 ps     12.0 to 20.6 ps
================ =================== =================== ===================

The own bounds are 360 ps of insertion and 40 ps of skew, and 60 ps of
slew at every macro clock pin, which the check was seen to fail at a
limit of 30 ps. Sign-off's clock slew at TT is 45.3 ps at the registers.

Worst path per group
--------------------

``make lp-path-groups``, func at SS, at the placement of this netlist
(estimated wires, ideal clocks) and at the end (router extraction):

================ ============ ============ ==================================================
group            placement    end          worst endpoint at the end
================ ============ ============ ==================================================
MAC array        +28.0 ps     +40.8 ps     ``u_mac_array.product_q[0][6][14]``
requantization   +54.7 ps     +50.5 ps     ``u_requant.biased_q[0][21]``
accumulate loop  +62.0 ps     +62.7 ps     acc bank 7 ``wdata_in[11]``
gather           +35.0 ps     +66.8 ps     ``u_gather.out_credit_q[4]``
scatter          +129.2 ps    +130.4 ps    lane 3 ``stage_message_q[21]``
edge builder     +25.6 ps     +51.0 ps     ``u_edge_builder.u_compactor.select_left[5]``
input ports      +35.0 ps     +66.8 ps     ``u_gather.out_credit_q[4]``
output ports     +125.9 ps    +132.4 ps    ``seg_trigger[8]``
gate enables     +227.2 ps    +172.2 ps    node bank 7's write gate ``ENA``
================ ============ ============ ==================================================

TNS was 0 at the placement. Ports at the end (router extraction), input
setup / hold and output setup / hold: func SS +66.8 / +33.6 / +132.4 /
+60.8 ps, func FF +269.1 / +10.9 / +292.5 / +27.3 ps, shift SS +963.7 /
+35.3 / +7,650 / +54.6 ps, shift FF +922.1 / +11.7 / +7,808 / +22.9 ps.

Releases 1.0 to 1.3 with the changed flow
-----------------------------------------

The placement, tree, path-group and clock-check scripts gained the macro
gates' handling, which finds nothing in the other releases. Rebuilt with
them in this working tree: 1.0's synthesized netlist, placed DEF, tree
database, final DEF and netlist, 1.2's and 1.3's synthesized netlists,
placed and final DEF, final netlists and LEF and Liberty views, and
1.1's synthesized netlist, final DEF and netlist after its ECO on that
1.0 database and its views are equal byte for byte to release run r22's.
The release run will check all of them again.

What was not checked
--------------------

The rtl check's reader was run by hand on the RTL only to count memories,
with our own stubs for the macros and the asynchronous flop; sign-off's
run is the check. The collision counts of r24 come from the RTL; the
netlists run the bench without them.
