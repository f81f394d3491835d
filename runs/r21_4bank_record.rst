r21: release 1.3, record run of the derivative
==============================================

``make bank4-signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` in the working
tree of 75117da (the code of that commit; only documents differed), on the
layout of r19 and r20, without the frozen section. 38 minutes, CI running
beside it.

**SIGNOFF PASS** for nashik_gnn_4bank: 29 checks pass, and frozen,
antenna, levels, faults and record are not applicable (the record is
written by this run: 16 figures to ``runs/signoff.csv``). Every own check
of the derivative's layout passed:

=============================== ============================================================
own check                       result
=============================== ============================================================
layout                          core 235.17 x 117.72 um, starting 51.9%, placed 62.5%; 13
                                macros on the grid with 2 um halos; 225 pins in the router
                                order; 4 node banks MY, 4 accumulator banks R0; 8 chains of
                                2,222 or 2,223 core flops and 102 fabric flops; 559 spare
                                cells, 13 in each of 43 regions; signals on M2 to M7,
                                supply pins on M9
scan shift                      9 of 9, every chain shifts its length
reset from unknown              36 of 36 (four seeds)
gather latency                  5 cycles on each of the four node banks, MACS 32, 36, 40
                                (48 of 48)
clock trees                     clk_core 315.6 to 341.1 ps at SS, 234.0 to 258.3 at TT,
                                187.6 to 211.8 at FF, skew at most 25.5 ps
SLVT share                      0% of 68,408 cells
views                           every hand-off view read and consistent; LEF 239.49 x
                                122.04 um with 227 pins
=============================== ============================================================

Every figure of the report equals r20's (the layout is the same), so the
tables of r20 hold for this run. The record rows are the derivative's
bench cycles (13,740, dense 14,453, three-bin 14,781), areas (cell
11,847.5, core 27,684.2, die 29,227.4 um2), slack (setup +39.3 ps, hold
+6.7 ps), power (133.0 mW), synthesized cells (56,520 by sign-off's
count), exceptions and wire length (524,870 um).

Beside the run, ``bash .ci/run`` on a clean clone of 4e3dafe with no HOME
passed all eleven steps, the derivative's bench (37 s) and mutants
(477 s) among them, in 26.5 minutes; the record run took cores from it.

At the end
----------

The worst path of each group on the final layout, with the router's
extraction (``make bank4-path-groups STAGE=8_eco``, func at SS; the
first placement's figures from r19), and the ports per mode and corner
against 1.1 (r16's table of 1.1):

================ =============== =============== ==========================================
group            first placement final           worst endpoint at the end
================ =============== =============== ==========================================
MAC array        +13.1 ps        +41.9 ps        ``u_mac_array.sum_a_q[3][0][16]``
requantization   +51.2 ps        +55.0 ps        ``u_requant.biased_q[0][21]``
accumulate loop  +59.0 ps        +69.6 ps        acc bank 3 ``wdata_in[37]``
gather           +35.2 ps        +46.1 ps        ``u_gather.out_credit_q[4]``
scatter          +132.1 ps       +160.4 ps       lane 0 ``forward_data_q[46]``
edge builder     +8.1 ps         +33.5 ps        ``u_edge_builder.u_compactor.form_source[2][6]``
input ports      +47.8 ps        +46.1 ps        ``u_gather.out_credit_q[4]``
output ports     +83.0 ps        +156.2 ps       ``seg_trigger[5]``
================ =============== =============== ==========================================

=========== ================= ================= ================= =================
scene       input setup       input hold        output setup      output hold
=========== ================= ================= ================= =================
func SS     +46.1 (1.1 +49.8) +34.1 (+29.2)     +156.2 (+90.6)    +59.2 (+54.9)
func FF     +253.3 (+263.7)   +10.5 (+10.8)     +302.8 (+246.0)   +24.7 (+19.3)
shift SS    +965.2 (+974.3)   +35.4 (+29.5)     +7,667 (+7,590)   +59.6 (+49.9)
shift FF    +922.4 (+929.4)   +11.6 (+11.1)     +7,815 (+7,748)   +24.0 (+18.6)
=========== ================= ================= ================= =================

The tightest group at the end is the edge builder's compare path, the
one that the synthesis estimate and the first placement named; it closed
with the tree and routing repair, and sign-off reads it +39.3 ps. The
output ports read 65.6 ps more setup slack than 1.1's at SS; why was not
traced.
