Nashik-GNN release 1.0
======================

Release 1.0 of ``nashik_gnn`` is commit bafad14 and its release run, r12:
``make signoff`` from a clean checkout with an empty build folder, with the
sign-off command's release bars (``--release``), under which no item may
be open. The run gave **SIGNOFF PASS** with 30 checks passing (not
applicable: frozen, antenna, levels, faults) and nothing in
``signoff/pending``, and every own check of the final layout passed. The hand-off views come from that run's routed database.

The block
---------

``nashik_gnn`` is the graph-network track-segment classifier of one phi
sector of a track-trigger ASIC. It takes a sector event's hits on a 64-bit
valid/ready stream, sorts them, builds the candidate segments between
adjacent superlayers, runs a four-iteration interaction network over them
on a 32-multiplier INT8 array and sends the segments whose score passes
the threshold to the sector router as 32-bit words. Weights, threshold
and status are reached over AHB-Lite in their own clock domain.

It is one flat block in ASAP7 at 1.125 GHz at the slow corner (SS, 0.63 V,
100 C), with 69,755 logic cells, 21 SRAM macros and 689 spare cells, on a
fixed outline of 271.35 um by 137.97 um. The specification, the interface
specification, the implementation notes and the integration notes in
``doc/`` describe it in full.

Targets
-------

=============================== ================= =======================
target                          specification     release run (r12)
=============================== ================= =======================
sign-off, every mode and corner SIGNOFF PASS      SIGNOFF PASS
setup, func, SS / TT / FF       >= 0              +34.2 / +192.1 / +262.8 ps
setup, shift, SS / TT / FF      >= 0              +465.1 / +591.3 / +656.5 ps
hold, SS / TT / FF, both modes  >= 0              +19.3 / +12.0 / +7.9 ps
cycles per 512-hit event        <= 15,000         13,460
gather latency, every bank      5 cycles          5 for all 8 banks
placed pins in router order     exact             exact
static IR drop                  <= 3% per rail    0.86% VDD, 0.89% VSS
power, workload at TT           none              187.6 mW (estimate)
logic cells                     70,000 planned    69,755
die area                        37,400 to 37,440  37,438 um2
                                um2
router violations, DRC, LVS     none              0, 0, pass
coverage, lines and branches    >= 90%            98.95%, 98.68%
mutants caught, all / control   >= 85% / >= 70%   29 of 30, 19 of 20
=============================== ================= =======================

The four exit criteria of the specification hold on this one database:
sign-off at every corner and mode, the event cycles, the gather latency
in simulation and the placed pin order. The fifth, the hand-off, is the
package below.

Hand-off package
----------------

``make views`` builds the package from the routed database into
``build/views/``: GDS, LEF abstract, netlist with and without supplies,
SPEF, SDC for the func and shift modes, a Liberty timing view for each
mode at the slow and fast corners, the pin order and the spare list. The
LEF and the four Liberty views are also committed in ``views/``, and the
sign-off rebuilt check held them equal to the release run's. The
integration notes give the outline, pins, supplies, drop budget, clock
insertion delays, port budgets and spare cells.

Known weaknesses
----------------

- DRC is judged on a sample. The ASAP7 deck ran on 79 of the die's 392
  windows of 10 um in the release run. Two more draws (seeds 2 and 3) on
  the same layout were clean too, but the draws may overlap, so at most
  237 windows were judged, and no run has judged every window.
- LVS traces the GDS's metal and vias to every pin. The kit has no LVS
  deck, so no device is extracted, and the SRAM macros are black boxes.
- The rtl check proves all but 722 of 67,181 compare points. Those
  rest on 64 random runs of 20,000 cycles, not on a proof.
- Power, the static drop and the timing of paths through the SRAM macros
  are estimates, because the macros have a typical-only timing view and a
  stated power. Glitch power is left out.
- Two mutants survive, and both change no output. One sets the reset
  value of ``s1_end`` in ingest to 1, but the ingest state machine is
  still idle when that stray pulse arrives. The other changes the sorter's
  skid load during a stall, but the banks hold their read data then. An
  equivalence proof of each unit against its mutant shows both.
- The clock trees are one level deeper than before the spare cells went
  in, and the own check reads a core-clock insertion delay of at most
  355.9 ps at SS against its bound of 360 ps.
- The block's worst internal hold slack at FF is +7.9 ps, on scan links.
  Flat timing at the chip can read it a few picoseconds worse.

Rebuilding
----------

``make signoff`` rebuilds everything from a clean checkout of the release
commit: synthesis, the layout flow to GDS with its ECO stage, the hand-off
views, the sign-off command and the own checks. With
``SIGNOFF_CORES=8`` it took 64 minutes on this machine, and the
layout stages pin their own thread counts, so the layout repeats exactly.
The release run adds ``SIGNOFF_ARGS=--release``. The tools and
their versions are listed in ``tools/README.rst``.
