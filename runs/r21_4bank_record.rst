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
