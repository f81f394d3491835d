r22: release run of release 1.3, with 1.0, 1.1 and 1.2
=======================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` from a clean
checkout of 257665a, with an empty build folder, in 194 minutes. The
run built release 1.0 from the frozen sources, 1.1 by its ECO on the
routed 1.0 database, 1.2 anew from the patched copy at 0.8 ns and 1.3,
the four-bank derivative, anew from its own patched copy. It then ran the
sign-off command with the release bars on the four configurations one
after the other, the own checks of the four layouts, and
``make worst-paths``.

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
======================= ============== =========================================================

Each report has ``"release": true``, ``signoff/pending`` was empty, and the
record check compared every recorded figure with ``runs/signoff.csv``
(17, 17, 17 and 18 items; 1.3 against r21). Every own check of the four
layouts passed (make exited 0). For 1.3: the layout check (core 235.17 x
117.72 um, starting 51.9%, placed 62.5%, 559 spares in 43 regions, pins
in the router order), scan shift through all eight chains (9 of 9), reset
from unknown (36 of 36), gather latency 5 on each of the four node banks
(48 of 48), clk_core at 315.6 to 341.1 ps with 25.5 ps of skew at SS,
234.0 to 258.3 ps at TT and 187.6 to 211.8 ps at FF (bounds 360 and 40
ps), SLVT 0%, and the views. The figures of 1.0, 1.1 and 1.2 equal r17's,
and those of 1.3 equal r21's.

Rebuilt byte for byte
---------------------

=================================================== ===============
files                                               equal to
=================================================== ===============
1.0: synthesized netlist, placed and final DEF,     r17 (and r14)
final netlist, spare list, LEF, four Liberty
views, SPEF
1.1: patched synthesis, DEF, netlist, spare list,   r17 (and r14)
LEF, four Liberty views, SPEF
1.2: synthesized netlist, placed and final DEF,     r17 (and r16)
final netlist, spare list, LEF, four Liberty
views, SPEF
1.3: synthesized netlist, placed and final DEF,     r21
final netlist, spare list, LEF, four Liberty
views, SPEF
=================================================== ===============

33 files of the three released levels and 11 of the derivative were
compared with ``cmp``. The bank settings, the four-slice floorplan, the
pin-edge setting, the derate's wider macro pattern and the new checks
changed nothing for 1.0, 1.1 and 1.2. The four GDS files differ from the
earlier runs' only in the time stamps of their library and structure
records: compared record by record with those fields left out (11 to 14
million records each), they are equal, and the same comparison of 1.0's
GDS against 1.1's finds 10 million records that differ.

Sign-off's worst paths (RV-6)
-----------------------------

``make worst-paths`` (``scripts/worst_paths.py``) names the worst setup
and hold path of each mode and corner in the four reports. Slack in ps,
clk_core to clk_core unless named:

===== ===== ====== ===== ======= ====================================================================================================
level mode  corner check slack   path
===== ===== ====== ===== ======= ====================================================================================================
1.0   func  SS     setup   +34.2 ``u_mac_array.cache_row2_q[32]`` to ``u_requant.biased_q[2][21]``
1.0   func  SS     hold    +19.3 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.0   func  TT     setup  +192.1 ``seg_ready`` to ``u_gather.out_credit_q[4]``
1.0   func  TT     hold    +12.0 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.0   func  FF     setup  +262.8 ``u_core_reset_sync.u_second`` to ``seg_valid``
1.0   func  FF     hold     +7.9 ``gen_slice[7].u_scatter_lane.queue_q[20][12]`` to ``gen_slice[7].u_scatter_lane.queue_q[19][7]``
1.0   shift SS     setup  +465.1 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[6][30]`` (clk_fabric launch)
1.0   shift SS     hold    +19.3 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.0   shift TT     setup  +591.3 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[6][30]`` (clk_fabric launch)
1.0   shift TT     hold    +12.0 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.0   shift FF     setup  +656.5 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][17]`` (clk_fabric launch)
1.0   shift FF     hold     +7.9 ``gen_slice[7].u_scatter_lane.queue_q[20][12]`` to ``gen_slice[7].u_scatter_lane.queue_q[19][7]``
1.1   func  SS     setup   +34.2 ``u_mac_array.cache_row2_q[32]`` to ``u_requant.biased_q[2][21]``
1.1   func  SS     hold    +19.3 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.1   func  TT     setup  +191.4 ``seg_ready`` to ``u_gather.out_credit_q[4]``
1.1   func  TT     hold    +12.0 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.1   func  FF     setup  +262.8 ``u_core_reset_sync.u_second`` to ``seg_valid``
1.1   func  FF     hold     +7.9 ``gen_slice[7].u_scatter_lane.queue_q[20][12]`` to ``gen_slice[7].u_scatter_lane.queue_q[19][7]``
1.1   shift SS     setup  +465.1 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[6][30]`` (clk_fabric launch)
1.1   shift SS     hold    +19.3 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.1   shift TT     setup  +591.3 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[6][30]`` (clk_fabric launch)
1.1   shift TT     hold    +12.0 ``u_mac_array.weight_q[3][7][1]`` to ``u_mac_array.product_q[3][7][5]``
1.1   shift FF     setup  +656.5 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][17]`` (clk_fabric launch)
1.1   shift FF     hold     +7.9 ``gen_slice[7].u_scatter_lane.queue_q[20][12]`` to ``gen_slice[7].u_scatter_lane.queue_q[19][7]``
1.2   func  SS     setup   +34.2 ``u_mac_array.product_q[0][1][0]`` to ``u_mac_array.sum_a_q[0][0][16]``
1.2   func  SS     hold    +25.1 ``u_gather.control_macro_q[25]`` to ``u_edge_builder.u_compactor.hold_source_rank[4]``
1.2   func  TT     setup  +148.4 ``seg_ready`` to ``u_gather.out_credit_q[4]``
1.2   func  TT     hold    +15.2 ``u_gather.control_macro_q[25]`` to ``u_edge_builder.u_compactor.hold_source_rank[4]``
1.2   func  FF     setup  +199.4 ``seg_ready`` to ``u_gather.out_credit_q[3]``
1.2   func  FF     hold     +7.8 ``u_csr.stage_q[1][6]`` to ``u_mac_array.cache_row0_q[156]``
1.2   shift SS     setup  +436.1 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][27]`` (clk_fabric launch)
1.2   shift SS     hold    +25.1 ``u_gather.control_macro_q[25]`` to ``u_edge_builder.u_compactor.hold_source_rank[4]``
1.2   shift TT     setup  +544.1 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][27]`` (clk_fabric launch)
1.2   shift TT     hold    +15.2 ``u_gather.control_macro_q[25]`` to ``u_edge_builder.u_compactor.hold_source_rank[4]``
1.2   shift FF     setup  +602.4 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][27]`` (clk_fabric launch)
1.2   shift FF     hold     +7.8 ``u_csr.stage_q[1][6]`` to ``u_mac_array.cache_row0_q[156]``
1.3   func  SS     setup   +39.3 ``u_edge_builder.u_compactor.select_mask[48]`` to ``u_edge_builder.u_compactor.form_source[2][6]``
1.3   func  SS     hold    +24.6 ``u_edge_builder.u_compactor.edge_wr_data[118]`` to ``u_edge_builder.next_source[3][8]``
1.3   func  TT     setup  +182.9 ``seg_ready`` to ``u_gather.out_credit_q[4]``
1.3   func  TT     hold    +14.3 ``gen_slice[1].u_scatter_lane.queue_q[2][33]`` to ``gen_slice[1].u_scatter_lane.queue_q[0][29]``
1.3   func  FF     setup  +254.0 ``seg_ready`` to ``u_gather.out_credit_q[4]``
1.3   func  FF     hold     +6.7 ``gen_slice[0].u_scatter_lane.forward_data_q[46]`` to ``gen_slice[0].u_scatter_lane.forward_data_q[0]``
1.3   shift SS     setup  +466.5 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][26]`` (clk_fabric launch)
1.3   shift SS     hold    +24.6 ``u_edge_builder.u_compactor.edge_wr_data[118]`` to ``u_edge_builder.next_source[3][8]``
1.3   shift TT     setup  +596.4 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][26]`` (clk_fabric launch)
1.3   shift TT     hold    +14.3 ``gen_slice[1].u_scatter_lane.queue_q[2][33]`` to ``gen_slice[1].u_scatter_lane.queue_q[0][29]``
1.3   shift FF     setup  +666.7 ``u_cdc_handshake.request_after_reset`` to ``u_csr.stage_q[1][20]`` (clk_fabric launch)
1.3   shift FF     hold     +6.7 ``gen_slice[0].u_scatter_lane.forward_data_q[46]`` to ``gen_slice[0].u_scatter_lane.forward_data_q[0]``
===== ===== ====== ===== ======= ====================================================================================================

The func setup slack at SS read +34.226 ps for 1.0 and 1.1 at 888.8 ps
and +34.189 ps for 1.2 at 800 ps. These are two different paths through
the MAC array's adder chains, and no constraint bounds either at 34 ps:
1.0's runs from ``u_mac_array.cache_row2_q[32]`` to
``u_requant.biased_q[2][21]``, 1.2's from ``u_mac_array.product_q[0][1][0]``
to ``u_mac_array.sum_a_q[0][0][16]``. The routing stage's setup repair
works on slack, not on the period: it resizes and swaps cells until its
own estimate clears the 10 ps margin, and stops. It left the MAC array at
+27.2 ps (1.0) and +24.5 ps (1.2) in its own estimate, and the router's
extraction then read +28.7 and +30.3 ps on its worst MAC path. Sign-off
reads 1.0's MAC path at +36.3 ps and its worst, a requantization path from
the MAC array's weight cache, at +34.2 ps; 1.2's worst is the MAC path
itself, at +34.2 ps.
1.2's path is 88.7 ps shorter than 1.0's (64.0 ps of logic, 18.3 ps in an
SLVT launch flop, 6.2 ps of skew), which is the period's difference; that
the two slacks agree to 0.04 ps is chance. The r16 table puts the MAC
array at +30.3 ps because it times with the router's extraction, which
reads the long adder chains 4 to 8 ps slower than sign-off's parasitics
(on r16's endpoint: +30.30 with the router's, +34.25 with sign-off's
parasitics in the same timer, +34.51 in sign-off); that difference is
what the 10 ps repair margin covers. The derivative's worst func setup
path is the edge builder's compare path, +39.3 ps.
