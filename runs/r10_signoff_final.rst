r10: whole sign-off run after the seg_last check, SIGNOFF PASS
==============================================================

``make signoff SIGNOFF_CORES=6`` ran from a clean checkout of 625dc01 with
an empty build folder. The commit differs from r09's in the testbench,
which now checks in every run that ``seg_last`` is low while
``seg_valid`` is low outside the core reset, and in documents. The layout
is r06's, rebuilt byte for byte.

A first version of the check (74504dd) also covered the core reset. It
passed in the RTL runs, but every gate-level run failed at the first core
clock edge of the reset::

    0.444 ns ERROR [reset] hit_ready, seg_valid or seg_last high during the core reset

``seg_valid`` is gated by the core reset at the top level, while
``seg_last`` is cleared only at the first clock edge of the reset, so the
check asked more than the design does. It was narrowed to the rule that
the interface specification states (625dc01), and ``signoff run --only
gatesim`` then passed 24 of 24.

The verdict::

    PASS  gatesim      24 of 24 items passed, 4179 s
    PASS  mutants      2 of 2 items passed, 4387 s
            note: survivor 28 (all): rtl/gnn_ingest.sv:143: ... in the logic of u_ingest.s1_end
            note: survivor 102 (control): rtl/gnn_sorter.sv:177: ... in the logic of u_sorter.skid_hit
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nashik_gnn: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed after the command. The figures equal r09's (setup
+33.0 ps, hold +7.0 ps, 0.89% drop, 187.3 mW), except the mutants:

================================ ============ ============
figure                           r09          r10
================================ ============ ============
mutants caught, all              29 of 30     29 of 30
mutants caught, control logic    18 of 20     19 of 20
================================ ============ ============

What the passes leave out is as listed for r09.
