r13: release 1.1 ECO, THRESHOLD reset on spare cells, and its record
=====================================================================

Release 1.1 resets THRESHOLD to 0x7F. The ECO script ``eco/eco1.tcl`` ran
on the routed 1.0 database (``build/pnr/8_eco.odb``, the database of r12),
and ``make eco1-signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` then judged
the 1.1 layout in the working tree of fc6cb6f, in 59 minutes. The sign-off
command gave **SIGNOFF PASS** for ``nashik_gnn_eco1`` with 30 checks
passing (not applicable: antenna, levels, faults, and record, which this
run wrote), and every own check of the 1.1 layout passed. The run wrote
the ``nashik_gnn_eco1`` rows of ``runs/signoff.csv``.

The change
----------

Each THRESHOLD bit's next state is ``D = rst_n & next`` in the 1.0
netlist. Bits 0 to 6 now take ``D' = NAND2(INV(D), rst_n)``, which is
``D | ~rst_n``. The script found the reset net among the inputs of each
bit's next-state gate by walking back to ``u_core_reset_sync.u_second``
(no inversion, so active low), and took an INVx2 and a NAND2x1 from the
nearest region with both free. Bit 7 still resets to 0 and is unchanged.

=== =============== ========= ============================================== ============
bit next state net  reset net spares                                         farthest
=== =============== ========= ============================================== ============
0   ``_044438_``    net3875   spare_3_0_invx2_0, spare_3_0_nand2x1_0          9.3 um
1   ``_052043_``    net3875   spare_3_0_invx2_1, spare_3_0_nand2x1_1          8.8 um
2   ``_044439_``    net3875   spare_3_1_invx2_0, spare_3_1_nand2x1_0          20.7 um
3   ``_052044_``    net3875   spare_3_1_invx2_1, spare_3_1_nand2x1_1          21.3 um
4   ``_052045_``    net3875   spare_2_0_invx2_0, spare_2_0_nand2x1_0          29.8 um
5   ``_052046_``    net3875   spare_4_0_invx2_0, spare_4_0_nand2x1_0          33.3 um
6   ``_052047_``    net3887   spare_2_0_invx2_1, spare_2_0_nand2x1_1          22.1 um
=== =============== ========= ============================================== ============

So 14 spares were used, seven INVx2 and seven NAND2x1, from the regions
3,0 (four), 3,1 (four), 2,0 (four) and 4,0 (two). No region ran short:
the nearest two regions gave both their pairs, and the next two gave the
rest. The stage took 28 s, of which detailed routing took under a second
and ended with 0 violations after three iterations. Run again at the same
eight threads into another folder, it wrote a byte-identical DEF, netlist
and spare list.

Nets and layers
---------------

``scripts/route_changes.py`` compares the 1.0 and 1.1 DEF files
(``build/eco1/pnr/route_changes.txt``)::

    components: same (182394 lines)
    pins: same (955 lines)
    specialnets: same (168656 lines)
    nets: 29 of 88112 wired differently (14 new, 15 rerouted)
    layers: M1 in 27 nets, V1 in 27 nets, M2 in 27 nets, V2 in 25 nets, M3 in 27 nets, V3 in 19 nets,
            M4 in 19 nets, V4 in 18 nets, M5 in 18 nets, V5 in 11 nets, M6 in 11 nets, V6 in 4 nets, M7 in 4 nets

The 14 new nets are the ``eco1_threshold_*`` nets. The 15 rerouted ones
are the seven old next states, the two reset nets, the tie nets of the
four regions, and two neighbours that the router moved (net1723 and
net1727). The change is on M2 to M7 and the vias V1 to V6. M1 appears only
as the landing pads of V1 vias on cell pins, since no signal wire runs on
M1. M8, M9, the supply nets, every cell and fill are unchanged. The
sign-off command's frozen check agreed::

    PASS  frozen       7 of 7 items passed, 473 s
    PASS  goals        7 of 7 items passed, 0 s

with cells_added, cells_removed, cells_resized and cells_moved all 0 and
nets_rerouted 29.

Timing against 1.0
------------------

=============================== ============================ ============================
figure                          r12 (1.0)                    r13 (1.1)
=============================== ============================ ============================
setup func, SS / TT / FF        +34.2 / +192.1 / +262.8 ps   +34.2 / +191.4 / +262.8 ps
setup shift, SS / TT / FF       +465.1 / +591.3 / +656.5 ps  +465.1 / +591.3 / +656.5 ps
hold func, SS / TT / FF         +19.3 / +12.0 / +7.9 ps      +19.3 / +12.0 / +7.9 ps
hold shift, SS / TT / FF        +19.3 / +12.0 / +7.9 ps      +19.3 / +12.0 / +7.9 ps
clock latency, SS               321.8 ps                     321.8 ps
port skew                       11.1 ps                      11.1 ps
static drop VDD / VSS           0.86% / 0.89%                0.86% / 0.89%
power, workload at TT           187.57 mW                    187.57 mW
wire length                     695,712 um                   696,076 um
vias                            919,543                      919,732
=============================== ============================ ============================

The func TT path to ``u_gather.out_credit_q[4]`` lost 0.7 ps, as one of
the two rerouted neighbours lies on it. The THRESHOLD bits' own paths keep
wide margins: on the changed bits' ``D`` pins the ECO stage's timer read
setup slack of 198 to 244 ps at SS and hold slack of 71 to 86 ps at FF. The own clock
tree check read the same insertion as 1.0 (clk_core 335.6 to 355.9 ps at
SS, 200.1 to 218.4 ps at FF).

The new run
-----------

The patched bench runs ``+test=core_reset,threshold_reset`` as one of its
twelve runs (verification notes, Release 1.1 bench).

======================= ===================================================
design                  result
======================= ===================================================
1.0 RTL                 fails: 20 checks, first ``[reset value after both
                        resets] THRESHOLD reads 00000000, expected
                        0000007f``, and ``event 0a00 word 0: got last 0
                        ... expected last 1`` where only the trailer was due
1.0 final netlist       fails the same 20 checks, at seeds 1 and 2
1.1 RTL                 passes (sign-off bench, 16 of 16 items)
1.1 netlists            pass, synthesized and final, three random starts
                        and all ones (gatesim, 24 of 24)
======================= ===================================================

The RTL run used a copy of the tree with the bench and model patches alone
(``make sim TEST=threshold_reset``). The netlist run built the sign-off
command's gate-level bench from its ``build.log.cmd`` with r12's flattened
1.0 final netlist in place of the 1.1 one.

Coverage of the patched copy is 98.95% of lines and 98.68% of branches,
and its bench caught 29 of 30 mutants and 19 of 20 in control logic, with
the same two survivors as 1.0.

Own checks of the 1.1 layout
----------------------------

All passed: the layout check with the marked spare list (``spares: 689
spare cells, 14 of them used in 4 regions, ... hold 9 to 13 unused spares
each``), the spare list's own test (it fails on a list with a tied spare
marked used and on one with a used spare unmarked), the scan shift through
all eight chains, reset from unknown on the patched RTL with four seeds,
the gather latency of all eight banks at MACS = 32, 36 and 40, the clock
trees, the SLVT share (0%) and the view check. The 1.1 LEF equals the 1.0
LEF byte for byte. The four Liberty views differ from 1.0's by at most
0.11 ps in any figure.

What failed on the way
----------------------

- The first ECO start found no register: the database keeps the escapes of
  the names (``u_csr.threshold_q\[0\]$_SDFFE_PP0P_``), so the pattern became
  a regular expression that allows them.
- The second stopped with ``ODB-0370 Attempt to disconnect term A of
  dont_touch instance spare_3_0_invx2_0``. The script now clears the flag
  of each spare and net for its edit and sets it again.
- The frozen check could not read the router's database (``incompatible
  database schema revision 0.139 > 0.129``), so its start is the 1.0 DEF,
  written from the same database.
- The design check failed while the patched copy's design description
  pointed at a specification inside the copy. It now points at the
  checkout's specification, which covers both releases.
- Two sign-off runs side by side, with other simulations, ran out of the
  machine's 47 GB and the kernel killed one sign-off process. ``make
  signoff`` now judges the two configurations one after the other.
- The equivalence checker, run on the final 1.1 netlist against the
  patched RTL, ended INCONCLUSIVE (2,137 registers without a partner and no
  reset named), so it is not part of the flow. The sign-off command's equiv
  (against the patched synthesis) and rtl checks passed.
- Synthesis of the patched RTL gave 70,802 logic cells against 69,755 for
  1.0, with no change but the reset value. That netlist only serves the
  equivalence check, and it is within the size bar of 74,200.

Not checked
-----------

- DRC ran on 79 of the die's 392 windows, and the report does not say
  whether they hold the ECO's wires. The router's own check of the whole
  die found 0 violations after the ECO.
- The equiv check compares with scan_en at 0. The scan shift simulation
  covers shift mode.
- The rtl check rests 724 of 67,181 compare points on 20,000 random
  cycles (722 for 1.0), not on a proof.
