Nashik-GNN release 1.1
======================

Release 1.1 of ``nashik_gnn`` is commit 0137457 and its release run, r14:
``make signoff`` from a clean checkout with an empty build folder, with the
sign-off command's release bars (``--release``). The run rebuilt release
1.0 and then 1.1 and judged both configurations. Both gave **SIGNOFF
PASS** with nothing in ``signoff/pending``, and every own check of both
layouts passed. The 1.1 hand-off views come from that run's 1.1 database.

The change
----------

THRESHOLD resets to 0x7F (127) instead of 0. A segment leaves only when
its score is above THRESHOLD, and no score exceeds 127, so an engine that
is started before software writes THRESHOLD now sends a trailer only for
each event, with a segment count of 0. The core reset sets the value, and
the fabric reset leaves it, as before. Nothing else changes in function.

The change is a metal-only ECO on the routed 1.0 database. Bits 0 to 6 of
the register each take an inverter and a NAND2 from the spare cells that
1.0 placed, 14 cells from the regions 2,0, 3,0, 3,1 and 4,0. No cell was
added, removed, moved or resized, and fill stayed. 29 nets were wired
again (14 new), on M2 to M7 and the vias V1 to V6. The base layers, M8,
M9 and the supplies are those of 1.0.

The 1.0 sources, constraints and flow are unchanged, and ``make`` still
rebuilds the 1.0 database byte for byte. The RTL, bench and model changes
are patches in ``eco/`` that the build applies to a copy, and the ECO has
its own sign-off configuration, ``signoff/nashik_gnn_eco1.toml``, with the
same limits, a frozen table and zero-change goals.

Targets
-------

=============================== ================= ============================ ============================
target                          specification     1.0 (r12)                    1.1 (r14)
=============================== ================= ============================ ============================
sign-off, every mode and corner SIGNOFF PASS      SIGNOFF PASS                 SIGNOFF PASS
frozen: cells added, removed,   0                 n/a                          0, 0, 0, 0
resized, moved
setup, func, SS / TT / FF       >= 0              +34.2 / +192.1 / +262.8 ps   +34.2 / +191.4 / +262.8 ps
setup, shift, SS / TT / FF      >= 0              +465.1 / +591.3 / +656.5 ps  +465.1 / +591.3 / +656.5 ps
hold, SS / TT / FF, both modes  >= 0              +19.3 / +12.0 / +7.9 ps      +19.3 / +12.0 / +7.9 ps
cycles per 512-hit event        <= 15,000         13,460                       13,460
gather latency, every bank      5 cycles          5 for all 8 banks            5 for all 8 banks
placed pins in router order     exact             exact                        exact, unchanged
static IR drop                  <= 3% per rail    0.86% VDD, 0.89% VSS         0.86% VDD, 0.89% VSS
power, workload at TT           none              187.6 mW (estimate)          187.6 mW (estimate)
die area                        37,400 to 37,440  37,438 um2                   37,438 um2
                                um2
router violations, DRC, LVS     none              0, 0, pass                   0, 0, pass
coverage, lines and branches    >= 90%            98.95%, 98.68%               98.95%, 98.68%
mutants caught, all / control   >= 85% / >= 70%   29 of 30, 19 of 20           29 of 30, 19 of 20
=============================== ================= ============================ ============================

The bench's run ``core_reset,threshold_reset`` fails on the 1.0 RTL and on
the 1.0 final netlist, and passes on the 1.1 RTL and on both 1.1 netlists
(runs/r13).

Hand-off package
----------------

``make eco1-views`` builds the 1.1 package into ``build/eco1/views/``,
with the same content and checks as for 1.0: GDS, LEF, netlists, SPEF,
SDC, four Liberty views, the pin order and the spare list, in which the
14 used spares are marked ``used``. The LEF equals 1.0's byte for byte,
outline, pins and obstructions included. The Liberty views differ from
1.0's by at most 0.11 ps. The LEF and Liberty views are committed in
``views/eco1/``. The integration notes say what 1.1 changes for the chip.

Known weaknesses
----------------

Those of release 1.0 stand (release notes 1.0, Known weaknesses), and:

- DRC ran on 79 of the die's 392 windows, and the report does not say
  whether they hold the ECO's wires. The router's own check of the whole
  die found no violation after the ECO.
- The synthesized netlist of the patched RTL, which serves only the
  equivalence check, has 70,802 logic cells against 69,755 for 1.0, though
  only the reset value changed.
- The equivalence checker of the flow ended inconclusive on the final 1.1
  netlist, so the proof of 1.1 rests on the sign-off command's equiv and
  rtl checks. The rtl check rests 724 of 67,181 compare points on random
  runs (722 for 1.0).
- The regions 2,0 and 3,0 and 3,1 have no spare inverter or NAND2 left, so
  a later ECO near the control registers reaches farther.

Rebuilding
----------

``make signoff`` rebuilds both releases from a clean checkout of the
release commit. ``make signoff-1.0`` builds and judges 1.0 alone, and
``make eco1-signoff`` builds 1.0 as far as its routed database and then
builds and judges 1.1. Commit bafad14 also
rebuilds release 1.0 exactly as it was released. With ``SIGNOFF_CORES=8``
the release run took 126 minutes on this machine.
