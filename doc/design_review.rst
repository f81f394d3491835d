Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it and reported only faults they
could show. A second reading of the plan added R-11 and R-12. Each fault
below is fixed in the specification, and the last column names the test or
run that covers it. Bench runs are the ``+test=`` runs of the top-level
testbench (Nashik-GNN verification, section "Top-level testbench").

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Events N and N+1 back to back. N+1's header arrives in N's fourth
       edge pass and overwrites the only trigger number and drop counts, so
       N's segments and trailer leave under N+1's trigger number.
     - serious
     - Two event records, one filled by ingest and one for the event in the
       array, handed over when the sort starts.
     - bench run ``b2b``
   * - DR-2
     - Software clears RUN to reload weights. ``hit_ready`` stays high, a
       queued frame is taken, and either every reload write gets ERROR or a
       table changes while a frame is binned.
     - serious
     - RUN low closes ``hit_ready`` at the next frame boundary, accepted
       frames finish, idle is defined, configuration and weight accesses are
       served only while idle. CTRL and CLEAR are always writable.
     - bench run ``reload``
   * - DR-3
     - A jet event, 256 hits in bin (s, b) and 256 in (s+1, b). At 16
       comparisons a cycle the builder needs 4,096 cycles and the event
       about 17,000.
     - serious
     - Four sources against 16 candidates a cycle (64 comparisons), about
       1,060 cycles for the worst pair. The budget carries the worst case.
     - bench run ``dense`` (``FIGURE dense_cycles``)
   * - DR-4
     - A core reset after hit 100 of a 300-hit frame. After release ingest
       takes hit 101 as a header, and the rest leave under a false trigger
       number.
     - serious
     - A word-type field marks the header, and ingest discards words until
       a header. Both events alive at a core reset are dropped without
       records.
     - bench run ``core_reset``
   * - DR-5
     - An AHB write waits in the handshake when ``rst_core_n`` falls. It
       either ends OKAY with reset data, or the request is dropped and the
       bus hangs.
     - serious
     - The core acknowledges every request that reaches it in reset with an
       error flag, so the access ends with ERROR. The acknowledge level
       follows the request level in reset, so no phantom request follows.
     - bench run ``ahb_reset``; unit test ``run_control.sh``
   * - DR-6
     - A core reset from a random start state leaves clock-gated FIFO
       pointers random, and ports keep old values for two or three cycles
       after the pin falls.
     - serious
     - The reset is ORed into every clock gate's enable. Reset
       synchronisers assert asynchronously and gate the ports at once. The
       minimum reset length is derived in the specification.
     - bench run ``resets_random``; gate-level runs from random starts in
       sign-off; four-state reset simulation
   * - DR-7
     - Shift mode holding scan_en at 1 by case analysis hides the shift
       paths through clock gates from the flow, and the scan_en tree is
       timed in no mode.
     - serious
     - scan_en is held at 0 in func and left free in shift with its 2.0 ns
       budget, in the flow's constraints and in sign-off's shift mode.
     - sign-off shift-mode slack at the fast corner; scan shift simulation
   * - DR-8
     - One bank slice with an 8 um channel leaves 112 um2 for about
       210 to 270 um2 of logic.
     - serious
     - 16 um channel, slice about 37 x 32 um with halos, accumulator
       write masks tied high.
     - placement run record (density in each slice channel, accumulate
       loop slack)
   * - DR-9
     - A 40 um south band is lower than the weight macro (46.8 um) and the
       edge banks (42 um).
     - serious
     - 52 um south band, north row of slices between the arms, 10 um west
       pin channel, sums across and up in the plan.
     - layout check in CI; first floorplan run record
   * - DR-10
     - Hold padding of about 2,700 macro inputs was left out of the size
       table and the outline.
     - serious
     - The planned size counts logic cells, buffers and ties aside. Hold
       and tree buffers are budgeted in the outline, and macro hold is
       planned in the clock tree first.
     - synthesis cell counts per MACS in runs/; hold buffer count after
       the tree
   * - R-11
     - Event 0x10 ends its fourth edge pass with ``seg_ready`` low, and
       0x11's sort starts. If ``seg_trigger`` were driven from the array
       record it would change from 0x10 to 0x11 while a word waits.
     - serious
     - The output keeps its own record (trigger number, counts, flags)
       from the start of the fourth edge pass until the trailer is
       accepted, and the next event's fourth edge pass waits for it.
     - bench run ``backpressure``; stream stability assertion in every run
   * - R-12
     - A fabric reset just after a request is launched clears the
       request's address and data before the core uses them, and the
       toggle's return can look like a second request.
     - serious
     - The request toggle, address and data are loaded only at a launch
       and are not cleared by the fabric reset. The core finishes the
       access and the fabric side discards its acknowledge.
     - bench run ``fabric_reset``; unit test ``run_control.sh``

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - failing case
     - fix
     - covered by
   * - A single 32-bit write to a weight row had no defined outcome.
     - The staging register commits the row on the write of its eighth
       word, and either reset empties it.
     - bench runs ``reload`` and ``ahb_errors``
   * - AHB reads of the weight memory could collide with the cache loads.
     - Configuration and weight accesses are served only while idle.
     - bench run ``ahb_errors``
   * - A dphi window wider than one bin silently lost edges.
     - Such a write ends with ERROR.
     - bench run ``ahb_errors``
   * - The hit ID as frame position could pass 511 after drops.
     - The hit ID has 10 bits.
     - bench run ``overflow``
   * - The superlayer table gave only first layers.
     - It gives first and last layers.
     - bench run ``b2b`` (unmapped layers)
   * - The sort's worst case and the weight reload were not budgeted.
     - Both are in the budget.
     - bench run ``workload`` (``FIGURE event_cycles``)
   * - Clock pins would face macro walls on the west edge.
     - A 10 um west pin channel.
     - layout check in CI
   * - Chain 7 could end on a synchroniser's first stage.
     - No chain ends on one.
     - layout check in CI; sign-off crossings
   * - The static drop was not estimated.
     - Fed at the M9 pins, straps sized from the drop at the workload's
       power.
     - sign-off ir

Release 1.3: four-bank derivative
---------------------------------

The plan of the derivative with four node and four accumulator banks of
128 x 64 was reviewed in the same way. Its rows cover the derivative only;
the rows above still hold for it, with four banks where they name eight.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - Worst-case cycles. 256 sources spread over bins b-1, b and b+1 of
       one superlayer against 256 candidates in bin b of the next refill
       the 64-hit candidate buffer 12 times (192 fill cycles at four a
       cycle). With every sort pair in one bank and every edge joining one
       bank, the event comes to about 14,750 cycles. The plan's "about
       14,500" left out 1.1's measured one-bank overhead.
     - serious
     - The worst case is stated from the measured 1.1 runs plus the
       derivative's deltas, about 14,750 cycles.
     - bench run ``dense,three_bin`` on the derivative (``FIGURE
       three_bin_cycles`` beside ``event_cycles``): 14,781 cycles (r18,
       r21)
   * - DR-12
     - Base of the derivative. The plan cited 1.0 for the one-lane case
       and did not say that the derivative carries the 1.1 patch
       (THRESHOLD resets to 0x7F).
     - serious
     - The derivative is the frozen sources with the 1.1 patch and the
       four-bank change, and 1.1's figures are the comparison throughout.
       Releases 1.0, 1.1 and 1.2 rebuild byte for byte.
     - bench run ``core_reset,threshold_reset`` on the derivative's RTL
       and sign-off's gate-level runs of its netlist (r21); the release
       run's byte-for-byte comparison of the three released levels (r22)
   * - DR-13
     - Requirements. They list eight and eight 64 x 64 banks and 21
       macros, and the gather-latency criterion names eight node banks,
       which the derivative cannot meet as written.
     - serious
     - The derivative differs from the requirements in three places only:
       the memories, 13 macros, and gather latency for each of four node
       banks. Every other target and exit criterion stands.
     - gather-latency check on each of the four node banks; sign-off
       against limits equal to the block's but for size, macro power and
       outline (r21)
   * - DR-14
     - South band. The core narrows by about 24 um while the band keeps
       the weight macro, the edge banks and the west channel, so its logic
       width falls from about 156 to 132 um and its density rises from
       about 53% to 63% before tree and hold buffers.
     - serious
     - The MAC array stays inside the U, and the edge builder's compare
       array is planned at the band's north side next to the U.
     - first placement record with the density of each region and the
       worst paths of the edge builder and the ports (r19)
   * - DR-15
     - Macro power density. A slice carries 6 mW of macros on about
       1,400 um2 (4.3 W/mm2, about 5.3 W/mm2 with its lane) against about
       2.5 W/mm2 in 1.0, for which the grid was sized.
     - serious
     - The density is stated in the plan, and the M5 straps over the
       macros are sized from it.
     - sign-off's static drop on the derivative's layout, at most 3% on
       each rail, with the worst point's place in the record (r20)

Release 1.4: power recovery
---------------------------

The plan to gate every macro clock of the 1.1 block was reviewed in the
same way. The reviewer recomputed the clock-pin energy from the macros'
views, the duty of each macro from the RTL's schedule, the enable paths and
the accumulate loop.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - Gate drive. A macro clock pin loads 25 fF, about 27 fF with its
       wire. An ICGx1 gives about 200 ps of slew at TT and 314 ps at SS
       into it, against sign-off's 60 ps at a clock pin, and the tree
       builder leaves a net with one sink as it is.
     - serious
     - The gate wrapper takes its drive strength as a parameter, and every
       macro gate is an ICGx8DC placed beside its pin. The macro lead is
       planned with the gate's delay.
     - sign-off's clock slew check, and the own clock check of the slew at
       every gated macro pin at SS, TT and FF (r26)
   * - DR-17
     - Read and clear on one edge. The node pass clears an accumulator word
       with the read's own enable and address, so bank 5 address 1 is read
       and written with zero on one edge for node 13 in iteration 1. With
       rclk and wclk on two gates at different taps, a write clock 1 ps
       early returns zero, and STA has no rclk-to-wclk arc to catch it.
     - serious
     - Each accumulator bank keeps one gated net for both pins, enabled by
       either port. A node bank gets two gates only because the bench
       assertion finds no read and write of one address on one edge.
     - assertion beside every node bank in every RTL run of the bench;
       collision counts of every register file in every run (``make
       lp-runs``); the workload's scores against the model on the final
       netlist (r24, r28)
   * - DR-18
     - Test enable. A macro gate with its test enable tied low breaks the
       rule that every clock gate's test enable is scan_en, and the layout
       check's scan rule fails.
     - serious
     - The macro gates take scan_en like every other gate, so the macros
       are clocked in shift as in 1.1 and func power does not change.
     - layout check's scan rule on the first placement and the final
       layout; scan shift through every chain (r25, r26)
   * - DR-19
     - Duty and estimate. The weight macro is read only for three rows at
       each pass start (24 reads an event), not on most cycles, and the
       node banks read on about 13%. The estimate is about 89 mW with the
       accumulator banks' shared gate.
     - minor
     - Duties and estimate corrected. The goal stays at most 110 mW.
     - measured duty of every macro port on the workload (r23) and the
       power report's macro part against the estimate at the first full
       pass (r26)

Reset skew, every release
-------------------------

A case worked after release 1.4 against the specification's rule that the
core reset keeps the weight memory. The fault was in releases 1.0 to 1.4,
which carry the same reset synchroniser and register file.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - Reset skew. Every register took the reset synchroniser's output,
       which falls with the pin, as its synchronous reset, so registers of
       one operation could take the reset at different edges. A core reset
       that reached the weight memory port's registers 40 ps after WADDR
       and the staging words, falling 20 ps before the edge that ends the
       decode of a WSTAGE7 write, wrote the last word and seven zeros into
       row 0, which the core reset must keep.
     - serious
     - Each synchroniser also gives a copy of its output registered once in
       its clock, which every register of the domain takes as its
       synchronous reset, so the reset net is a timed path. The output
       itself still gates the ports from the pin's fall.
     - ``make reset-skew``: the fall swept over every cycle of a commit
       with the port registers 40 ps late and early, on every level's
       sources; it fails on the RTL before the fix (r30). Sign-off of the
       five layouts (r31)
