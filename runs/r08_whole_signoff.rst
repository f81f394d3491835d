r08: whole sign-off run of the current layout, recorded
=======================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` ran from a clean
checkout of b9b2174 with an empty build folder: synthesis, the whole
flow to the ECO stage and GDS, the sign-off command and the project's own
checks, in 81 minutes. The rebuilt synthesized netlist, final DEF and
routed netlist were equal, byte for byte, to those of the working build
(r06), so the flow repeats exactly at its pinned thread counts.

Every check of the command passed except ``record``, which failed on the
pending list itself::

    PASS  slack        42 of 42 items passed, 1818 s
    PASS  ir           2 of 2 items passed, 3348 s
    PASS  gatesim      24 of 24 items passed, 3932 s
    PASS  drc          3 of 3 items passed, 3951 s
    PASS  rtl          7 of 7 items passed, 4075 s
    PASS  mutants      2 of 2 items passed, 4130 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row nashik_gnn:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL nashik_gnn (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The row had stood for the missing record. The run wrote runs/signoff.csv,
which was committed with the row removed. The own checks all passed: the
layout check, the scan shift through the eight chains, the
reset-from-unknown run at four seeds, the gather latency, the clock trees
and the SLVT share.

============================== ==================================
figure                         r08 (sign-off)
============================== ==================================
setup slack, worst mode/corner +33.0 ps
hold slack, worst              +7.0 ps
power, workload, TT            187.3 mW (estimate)
synthesized cells (sign-off)   69,838
cell area                      15,363 um2
wire length                    694,128 um
core / die area                35,689 / 37,438 um2
event cycles, workload / dense 13,460 / 14,391
clk_core skew, latency SS      19.7 ps, 310.1 to 329.8 ps
clk_core skew, latency FF      22.3 ps, 187.1 to 209.4 ps
============================== ==================================

What the passes leave out, as the command's notes state:

- ``drc``: the ASAP7 deck ran on 79 of the die's 392 windows of 10 um, and
  110,445 markers in 13 rules that stock blocks break too are not judged.
- ``rtl``: 724 of 67,181 compare points rest on 20,000 random cycles, not
  on a proof.
- ``lvs``: the kit has no LVS deck. The GDS's metal and vias were traced
  to the cells' pins, and the SRAM macros are black boxes.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the scan
  outputs out. The scan shift check covers the chains.
- Power and the static drop rest on the macros' stated power, and the
  slack of paths through the macros on their typical-only views, so these
  are estimates.
- Three mutants survive, as listed in the verification notes.
