r12: release 1.0, the release run, SIGNOFF PASS under the release bars
=======================================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` ran from a clean
checkout of bafad14 with an empty build folder, in 64 minutes (50 of them
in the sign-off command). The commit holds r11's record and nothing else
that reaches the build, so ``signoff/pending`` was empty and the record
check compared the run with r11's figures.

The first start also passed ``--record``. The sign-off command refused the
pair before it ran a check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was therefore written by r11, and the build folder was emptied
and the run started again with ``--release`` alone.

The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  slack        42 of 42 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 2836 s
    PASS  ir           2 of 2 items passed, 2840 s
    PASS  mutants      2 of 2 items passed, 2979 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nashik_gnn: 30 passed; not applicable: frozen, antenna, levels, faults

report.json says ``"release": true``, and no check was left unrun. The
release bars found nothing that r11 had not, so nothing had to be fixed.
Every own check passed after the command: the layout check (spares
included), the scan shift through all eight chains, the reset-from-unknown
run with four seeds, the gather latency at MACS = 32, 36 and 40, the clock
trees, the SLVT share and the view check.

The synthesized netlist, the final DEF and netlist, the spare list, the
LEF, the Liberty views and the SPEF are byte for byte those of r11. The
GDS differs only in its date stamps.

Figures
-------

All figures equal r11's, and the record check held every recorded one
within its 2%:

=============================== ========================================
figure                          r11 and r12
=============================== ========================================
setup slack func, SS/TT/FF      +34.2 / +192.1 / +262.8 ps
setup slack shift, SS/TT/FF     +465.1 / +591.3 / +656.5 ps
hold slack, SS/TT/FF            +19.3 / +12.0 / +7.9 ps (both modes)
static drop VDD / VSS           0.86% / 0.89% (6.3 mV), estimate
power, workload, TT             187.6 mW, 150.8 mW of it the macros'
                                stated power, estimate
router violations, DRC          0, 0 in the judged rules
LVS                             7 of 7 (metal traced to pins)
cells                           69,755 logic, 689 spare, 85,285 placed
utilization, start / routed     51.9% / 62.7%
die area                        37,438 um2
coverage                        98.95% of lines, 98.68% of branches
mutants                         29 of 30, 19 of 20 in control logic
=============================== ========================================

Two more draws of the DRC windows, ``signoff run --only drc --seed 2`` and
``--seed 3``, ran on the working build, whose DEF equals the release run's:
0 violations in each, with 107,439 and 107,495 markers in the rules that
stock blocks break too. The three draws may overlap, so at most 237 of the
392 windows were judged.

A clean clone of bafad14 passed ``bash .ci/run`` with an empty HOME in 19
minutes, all six steps (bench, place, check-layout, spare-check-test,
equiv-place, early).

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
