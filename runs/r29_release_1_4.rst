r29: release run of release 1.4, with 1.0, 1.1, 1.2 and 1.3
===========================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` from a clean
checkout of 9ea9e7b, with an empty build folder, in 275 minutes. The
run built release 1.0 from the frozen sources, 1.1 by its ECO on the
routed 1.0 database, 1.2 anew from the patched copy at 0.8 ns, 1.3, the
four-bank derivative, and 1.4, the power recovery, anew from their own
patched copies (about 30 minutes for the five layouts and their
views). It then ran the sign-off command with the release bars on the five configurations
one after the other, the own checks of the five layouts, and ``make
worst-paths``.

A first start of the same command, from a checkout in a folder where
the sign-off command finds no lock, was stopped after 1.0's verdict: that
verdict was SIGNOFF PASS with the lock check not applicable ("nothing was
compared"), which a release run may not leave. The run recorded here was
started again from a clean checkout where the lock is found, with an
empty build folder.

======================= ============== =========================================================
configuration           verdict        checks
======================= ============== =========================================================
``nashik_gnn`` (1.0)    SIGNOFF PASS   30 passed; not applicable: frozen, antenna, levels,
                                       faults
``nashik_gnn_eco1``     SIGNOFF PASS   31 passed; not applicable: antenna, levels, faults
(1.1)
``nashik_gnn_1250``     SIGNOFF PASS   31 passed; not applicable: antenna, levels, faults
(1.2)
``nashik_gnn_4bank``    SIGNOFF PASS   30 passed; not applicable: frozen, antenna, levels,
(1.3)                                  faults
``nashik_gnn_lp``       SIGNOFF PASS   31 passed; not applicable: antenna, levels, faults
(1.4)
======================= ============== =========================================================

Each report has ``"release": true``, ``signoff/pending`` was empty, the
lock check found every locked file unchanged, and the record check
compared every recorded figure with ``runs/signoff.csv`` (17, 17, 17,
18 and 17 items; 1.3 against r21 and 1.4 against r28). 1.4's goals
check passed its four goals, power on the workload at TT at 74.082 mW
against at most 110 mW. Every own check of the five layouts
passed (make exited 0). For 1.4: the layout check (core 267.03 x 133.65
um, starting 52.4%, placed 61.2%, 689 spares in 53 regions, all free, pins
in the router order, eight chains), scan shift through every chain (9 of
9), reset from unknown (36 of 36), gather latency 5 on each of the eight
node banks (60 of 60), clk_core at 295.3 to 314.4 ps with 19.1 ps of skew
at SS, 217.4 to 236.2 ps at TT and 173.1 to 194.5 ps at FF, the 37 macro
clock pins at a slew of at most 43.3 / 32.6 / 27.2 ps at SS / TT / FF
(limit 60 ps), SLVT 0%, the views, the LEF's outline and pins against
1.0's, and every run of the bench on 1.4's RTL with 1.1's cycles, output
words and digest (12 of 12). The figures of 1.0 to 1.3 equal r22's, and
those of 1.4 equal r28's.

Rebuilt byte for byte
---------------------

=================================================== ===============
files                                               equal to
=================================================== ===============
1.0: synthesized netlist, placed and final DEF,     r22
final netlist, spare list, LEF, four Liberty
views, SPEF, view netlist
1.1: patched synthesis, DEF, netlist, spare list,   r22
LEF, four Liberty views, SPEF, view netlist
1.2: synthesized netlist, placed and final DEF,     r22
final netlist, spare list, LEF, four Liberty
views, SPEF, view netlist
1.3: synthesized netlist, placed and final DEF,     r22
final netlist, spare list, LEF, four Liberty
views, SPEF, view netlist
1.4: synthesized netlist, placed and final DEF,     r28
final netlist, spare list, LEF, four Liberty
views, SPEF, view netlist
=================================================== ===============

59 files were compared with ``cmp``: 47 of the four released levels
against release run r22's build, and 12 of 1.4 against the build of its
record run r28 (made in the working tree of ab9689a). All are equal. The
five GDS files differ from the earlier runs' only in the time stamps of
their library and structure records: compared record by record with
those fields left out (11.3 to 14.6 million records each), they are
equal, and the same comparison of 1.0's GDS against 1.4's finds 11.9
million records that differ. The committed LEF and Liberty views of 1.4
(``views/lp/``) equal the built ones (sign-off's rebuilt check).

Sign-off's worst paths
----------------------

``make worst-paths`` (``scripts/worst_paths.py``) names the worst setup
and hold path of each mode and corner in the five reports. Those of 1.0,
1.1, 1.2 and 1.3 are r22's, path for path and slack for slack (the table
in that record). Those of 1.4 are its record run's, r28. Slack in ps,
clk_core to clk_core unless named:

===== ====== ===== ======= ==========================================================================================================
mode  corner check slack   path
===== ====== ===== ======= ==========================================================================================================
func  SS     setup   +45.9 ``u_mac_array.product_q[0][1][0]`` to ``u_mac_array.sum_a_q[0][0][16]``
func  SS     hold    +18.2 ``u_gather.gen_bank_stage[1].node_bank_stage_q[46]`` to ``u_gather.gen_bank_stage[3].node_transfer_stage_q[46]``
func  TT     setup  +198.2 ``seg_ready`` to ``u_gather.out_credit_q[4]``
func  TT     hold    +11.3 ``u_gather.gen_bank_stage[1].node_bank_stage_q[46]`` to ``u_gather.gen_bank_stage[3].node_transfer_stage_q[46]``
func  FF     setup  +268.9 ``seg_ready`` to ``u_gather.out_credit_q[4]``
func  FF     hold     +5.2 ``gen_slice[4].u_scatter_lane.stage_message_q[5]`` to ``gen_slice[4].u_scatter_lane.forward_data_q[10]``
shift SS     setup  +503.9 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[6][23]`` (clk_fabric launch)
shift SS     hold    +18.2 ``u_gather.gen_bank_stage[1].node_bank_stage_q[46]`` to ``u_gather.gen_bank_stage[3].node_transfer_stage_q[46]``
shift TT     setup  +618.7 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[6][23]`` (clk_fabric launch)
shift TT     hold    +11.3 ``u_gather.gen_bank_stage[1].node_bank_stage_q[46]`` to ``u_gather.gen_bank_stage[3].node_transfer_stage_q[46]``
shift FF     setup  +681.8 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[6][23]`` (clk_fabric launch)
shift FF     hold     +5.2 ``gen_slice[4].u_scatter_lane.stage_message_q[5]`` to ``gen_slice[4].u_scatter_lane.forward_data_q[10]``
===== ====== ===== ======= ==========================================================================================================

Both hold paths of 1.4 end on a scan input (SI) and join registers that
1.4 put behind clock gates of their own: the gather's read stages of
banks 1 and 3, and lane 4's stage and forward registers. The func setup
path at SS is the MAC array's adder chain, the same path as 1.2's, at
+45.9 ps against 1.1's +34.2 ps on a requantization path.

What was not checked
--------------------

DRC ran on sign-off's sample of the die's windows, and LVS traced metal
to pins without extracting devices, as in every earlier release run. The
figures of 1.4 that rest on the macros' views (power, drop, macro paths)
are estimates, as the release notes say.
