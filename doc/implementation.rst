Nashik-GNN implementation notes
===============================

These notes give the physical plan of ``nashik_gnn``: the outline, the macro
arrangement, the pins, the power grid, the clock trees and the margins, and
how each size was derived. The scripts in ``flow/`` build exactly this, and
find every object by query. Measured figures name their run in ``runs/``.

Size
----

We count logic cells as sign-off's size check does, buffers and ties aside.
The first synthesis gave 57,323 logic cells at MACS = 32 (r01), 61,828 at
36 and 62,196 at 40. Every size is above the estimate of about 50,000, so
MACS = 32 is the nearest and is kept. The scatter queues then grew from 8
to 32 messages a lane (r06), and the design came to 69,755 logic cells, of
which 21,443 are flops and 1,880 clock gates. The specification's planned
size is 70,000 logic cells. Sign-off's size check holds the synthesized
netlist to 1.06 times that (74,200), about what the fixed outline takes at
the top of its utilization band (see Outline), so that a grown netlist
fails at synthesis before it fails at the floorplan.

Tree, hold and repair buffers come on top, about 13,000 cells after
routing (r06).

Outline
-------

The outline is fixed since RTL freeze, because the LEF, the pin order and
the top-level floorplan depend on it. It was derived once from the frozen
netlist at a starting utilization of 52%, and ``flow/settings.tcl`` now
gives the die and core as numbers:

.. code-block:: text

    cells   11,733 um2     (frozen netlist, 69,755 logic cells)
    macros  6,802 um2      (16 x 8.36 x 28.0, 4 x 8.93 x 42.0, 33.25 x 46.8)
    core    (11,733 + 6,802) / 0.52 = 35,644 um2
    aspect  2.0, long edge south
    core    267.03 x 133.65 um, on the site and row grid
    die     271.35 x 137.97 um, the core one macro step (2.16 um) inside

The U needs at least the west channel, six slice widths and the east margin
across, and the south band plus two slice pitches up. Both minimums are
below the core, and the floorplan stops if they are not.

The floorplan also stops, instead of resizing, when the synthesized cells
and macros fill the fixed core outside 50% to 54%. The tree, repair, hold
buffers and spares add about 11 points by the end of routing (51.9% to
62.7% in r10). Above 54% the routed block would pass 65%, which has not
been shown to route and close in this outline. Below 50% the netlist has
lost about a tenth of its cell area, which points to logic that synthesis
removed. The MACS = 40 netlist of ``make count`` (76,671 logic cells, 54.3%)
stops there. Because the macros and pins are placed from the core's
numbers and ``flow/pin_order.txt`` alone, every pin and macro has a fixed
location. A rebuild gave a floorplan equal to r10's in die, core, all 3,117
rows, every macro and all 225 pin shapes (r11).

Macros
------

A bank slice pairs node bank b (mirrored, MY, pins east) with accumulator
bank b (R0, pins west) across a 16 um channel. The channel holds the slice's
read stage, scatter lane, write multiplexers and the hold buffers of its
macro inputs, so the one-cycle accumulate loop stays between the two pin
edges. With 2 um halos a slice is about 37 um wide and 32 um tall.

- Slices 0 and 1 stand up the west arm and 6 and 7 up the east arm, the
  upper slice of each arm level with the north row.
- Slices 2 to 5 sit along the north edge between the arms, with equal gaps.
- The inside of the U holds the gather and scatter crossbars and the MAC
  array, which runs on into the south band.
- The south band is as tall as the weight macro (46.8 um) plus its halos.
  From west to east it holds the weight macro (MY, pins east), the AHB-Lite
  slave and CSRs, ingest, the two facing pairs of edge banks (MY and R0),
  and the output.

Every macro lies on the placement grid with a 2 um halo, and signals cross
the macros on M5 to M7.

Pins
----

The router pin order is committed in ``flow/pin_order.txt``, written from
the port table of the interface specification. The south edge holds the
AHB-Lite, hit and segment groups from west to east, each spread over the
band zone of the logic that serves it. The west edge holds, from south to
north: ``clk_fabric`` near the AHB block, ``rst_fabric_n``, the scan pins
of chains 7 down to 0, ``scan_en``, ``rst_core_n`` and ``clk_core`` at
mid-height. A 10 um west channel keeps the pins' first buffers clear of
the west arm. The layout check holds the placed pins to that order.

Power grid
----------

=========== ============= ============ ==========================================
layer       width (um)    pitch (um)   role
=========== ============= ============ ==========================================
M1, M2      rail          row          cell rails
M5          0.12          2.7          straps, also over the macros to reach
                                       their M4 pins
M6          0.288         2.7          straps
M7          0.544         5.4          straps
M8          1.6           10.8         straps
M9          1.6           10.8         straps and the block's supply pins
=========== ============= ============ ==========================================

The vias from M6 upward are given a cut pitch, because the default arrays
break the deck's cut spacing. The drop is fed at the M9 pins. The limit is
3% on each rail at the workload's power, with the specification's macro
power of 1.5 mW per 64x64, 2 mW per 256x34 and 4 mW for the weight macro.
At twice these pitches sign-off read 3.44% on VDD, worst in the slice
channels of the north row where the macros cut the M5 and M6 straps
(r04). At these pitches it read 0.86% on VDD and 0.89% on VSS on the
current layout (r09), with 187.3 mW of workload power at TT, of which
150.8 mW is booked to the macros. Only 36.0 mW of that is their stated
power. The kit's views charge 1.345 pJ on every edge of a macro clock pin,
enabled or not, which comes to 112.0 mW, and the macros' views leak
2.7 mW (r23, on release 1.1). The clock-pin part rests on the kit's views.

Clocks
------

Both trees start at the west pins. The macros' clock pins hang on the
register tree, with a planned lead of about 30 ps ahead of the registers
that drive their inputs, because the macro inputs need 55 ps of hold at
every corner. The tree builder takes the lead as skew. Compared with no
lead, this halved the hold misses before repair and saved about 530 hold
buffers (r03).

Tree wires are estimated on M5. The own clock check holds each tree to
40 ps of skew and 360 ps of insertion delay at SS and FF. The skew bound
comes from the port rule of sign-off (registers on port paths within 30 ps
of the mean at ASAP7). The insertion bound was first derived from the
400 ps output budget with an assumed 128.8 ps for a register's delay; the
measurement below (Tree bounds measured) replaced that reasoning.

Tree bounds measured
~~~~~~~~~~~~~~~~~~~~

We measured the delay behind the port registers on the routed layouts at
SS in the func mode, with sign-off's parasitics (``flow/port_allowance.tcl``,
``make port-allowance``). For outputs the allowance is the worst data
register's clock-to-output plus its logic and wire to the pin plus the
25 ps setup uncertainty; for inputs it is the logic from the pin plus the
register's setup and the uncertainty.

=================================== ================== ================== ==================
\                                   1.0 (r17)          1.2 (r17)          1.3 (r20)
=================================== ================== ================== ==================
period                              888.8 ps           800 ps             888.8 ps
worst output register               ``trigger_q[8]``   ``seg_valid``      ``trigger_q[5]``
clock-to-output                     83.0 ps            102.4 ps           102.7 ps
logic and wire to the pin           199.3 ps           134.3 ps           172.7 ps
output allowance                    307.4 ps           261.7 ps           300.4 ps
worst input (``seg_ready`` to       376 + 24 ps        298 + 22 ps        389 + 17 ps
the gather's credit), logic + setup
=================================== ================== ================== ==================

The allowance is more than twice the 128.8 ps that was assumed: the
trigger and valid registers of the output sit up to 145 um from their
pins, and the outputs carry the reset gates. Had the insertion bound been
the period less the output budget and this allowance, it would read
181.4 ps for 1.0, 138.3 ps for 1.2 and 188.4 ps for 1.3, and every tree
built (336 to 356, 245 to 269 and 316 to 341 ps at SS) would miss it by
130 to 175 ps. That rule assumes a chip whose tree delivers the clock to
the block's pin without balancing it.

The block's contract is the other one. The interface budgets count from
the mean clock arrival at the block's registers, which is how sign-off
times them, and the chip balances its neighbours against the latencies in
the timing views (integration notes, Clocks). With that reference the
output budget bounds a port register's arrival against the mean, not the
insertion: a register may come no more than the period less 400 ps and its
allowance after the mean (181.4, 138.3 and 188.4 ps), and an input
register no more than the period less 360 ps and its allowance before it
(about 100, 92 and 93 ps). Both windows are wider than the 40 ps skew
bound, so the skew bound is the binding one and stays. The insertion
bounds stay 360 ps for 888.8 ps (1.0, 1.1 and 1.3) and 270 ps for 1.2, as
the latency range that the chip's tree is planned to balance, and are no
longer read as a timing budget. A chip that cannot balance must take the
measured allowance instead, and none of the released blocks fits that.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by
location after global placement into eight chains. Chains 0 to 6 hold the
core domain's 21,337 flops, 3,048 or 3,049 each, and chain 7 the fabric
domain's 102 (r06). The four asynchronous flops of the reset synchronisers
are outside the chains, and the two registered reset copies are stitched
like any other flop.
Every ICG's test enable is ``scan_en``, which gets a buffer tree of at most
64 loads a net. ASAP7's scan flop has only an inverted output, so each
stage inverts the shifted bit. The scan shift simulation
(``make scan-shift``) checks every chain on the layout's netlist.

Resets
------

Each reset synchroniser's second stage feeds one register of its clock,
``rst_n_reg`` (a scan flop in each domain), and an AND with that register's
output. The register drives the synchronous reset of every other register
and the reset term of every clock gate's enable. The AND closes the port
gates (``hit_ready``, ``seg_valid``, ``ahb_hreadyout``, ``ahb_hresp``) at
the pin's fall and opens them with the registers, and in the core it also
feeds the handshake's own reset register. The first stage feeds the second
alone, as the crossings check asks. The register's net is buffered by
repair like any high-fanout net and timed as a register-to-register path of
one period, so a reset takes effect at one edge across the whole domain.
The reset pins keep their bound of one core period and no hold check,
which now covers only the synchronisers' asynchronous inputs and the paths
through the AND to the ports and the handshake.

Spare cells
-----------

The released block takes metal-only ECOs, so placement adds spare cells
after global placement, scan stitching and repair, and before detailed
placement (``flow/4_spares.tcl``). The fixed core is cut into 11 by 5
regions of 24.3 um by 26.7 um. Each region whose rows keep at least a fifth
of its area outside the macro halos gets one group, placed near the
region's centre where 3 um clear of halos and edges allows it:

=============== ===== ================================================
cell            count use
=============== ===== ================================================
NAND2x1         2     two-input gates
NOR2x1          2
AND2x2          1
INVx2           2     inverters
BUFx4           2     buffers, also for hold or long wires
AO22x1          1     AND-OR, a multiplexer with an inverter
OA21x2          1     OR-AND
DFFHQNx1        1     flop, not a scan flop
TIELOx1         1     ties every input of the group low
=============== ===== ================================================

Two regions lie almost wholly under the weight macro and get none, so 53
groups give 689 spare cells, 1.0% of the 69,755 logic cells (r11). Outputs are
left open. The spare flops join no scan chain, because the chains are
stitched before this step, and their clock is tied low like their data.
The gates and tie cells are set dont-touch so that repair leaves them. The
flops are left free, because the tree builder stops on a dont-touch flop.
After legalisation every spare is locked in place, and the step stops if
one has left its region. Instance names are ``spare_COLUMN_ROW_CELL_N``
(``spare_COLUMN_ROW_tie`` for the tie cell), and ``spares.txt`` in the
layout's build folder lists each with its master and place. The ECO stage
reads that list and stops if a spare is missing, resized, unlocked or
moved. The layout check holds the final layout to one whole group in every
region that needs one, with every input on its group's tie cell and no
output connected.

Release 1.1 ECO
---------------

Release 1.1 resets THRESHOLD to 0x7F instead of 0, as a metal-only ECO on
the routed 1.0 database. The 1.0 sources, constraints and flow stay as
they are, so ``make`` still rebuilds the 1.0 database. ``eco/`` holds the
change: ``rtl.patch`` (the reset value), ``tb.patch`` (the bench and its
run list), ``model.patch`` (the reference model), the ECO script
``eco1.tcl`` and its make rules ``eco1.mk``. The rules copy the 1.0 sources
to ``build/eco1/source``, apply the three patches in that order with no
fuzz allowed, and synthesize the patched RTL with the 1.0 synthesis script.
That netlist is only the reference for the equivalence check of 1.1.

The register's next state already carries the synchronous clear of the
core reset, ``D = rst_n & next`` in the 1.0 netlist. A bit that must now
reset to one takes ``D' = D | ~rst_n``, built from two spares: an inverter
on the old next state and a NAND2 of that and the active-low reset net
that already reaches the bit's next-state gate. Bit 7 still resets to 0
and is left alone. The script finds everything by query:

- the eight ``u_csr.threshold_q`` registers by name, their ``D`` nets and
  the gates that drive them;
- the reset net among each gate's inputs, by walking back through buffers
  and inverters to the register that holds the core reset's registered copy
  and counting inversions (an
  active-high net would take a NOR2 and an inverter instead);
- the nearest region whose group still has a free INVx2 and NAND2x1, from
  the spare list of placement, where a spare is free while its inputs sit
  on the tie cell and its output is open.

It clears the dont-touch flag of each cell and net for its edit and sets
it again, removes the wires of the nets whose pins changed (the old next
states, the reset nets and the regions' tie nets), and routes
incrementally at the pinned eight threads. Fill and cells stay as placed.
The script stops if any cell was added, removed, moved, resized or
unlocked, and writes the 1.1 database, DEF, netlist, the spare list with
the used spares marked ``used``, and a list of the changes. The 1.1
hand-off views come from the 1.0 view script run on that database.

Release 1.2: the 1.25 GHz grade
-------------------------------

Release 1.2 is a speed grade of release 1.1: the same function, the
patched copy of ``eco/``, synthesized and laid out anew with clk_core at
0.8 ns, in the outline, pins, pin order, macro places and orientations,
grid and spare scheme of 1.0. Nothing of 1.0's sources changed its
result: the constraints take the core period from one variable, the
flow's stages read a grade's settings file last, and both rebuild 1.0 and
1.1 byte for byte. The grade's own files are:

=============================== ==============================================
file                            what it sets
=============================== ==============================================
``constraints/func_1250.sdc``   clk_core at 800 ps, then ``func.sdc``: the
                                same port delays, uncertainties, derates and
                                exceptions, whose bounds of one core period
                                become 800 ps
``constraints/shift_1250.sdc``  the same for ``shift.sdc``
``flow/grade_1250.tcl``         threshold voltages, setup repair at
                                placement, the trees' cells and layers, the
                                clock gates' flavour, SLVT fill
``flow/grade_1250.mk``          the grade's make under ``build/g1250``: its
                                synthesis (LVT and SLVT, no SLVT register or
                                clock gate), layout, views, own checks and
                                sign-off, on the patched 1.1 RTL
=============================== ==============================================

The constraints have no multicycle path, and their exceptions are the
same as 1.0's: reset pins and clock crossings bounded to one core period
(now 800 ps) with no hold check. Their written reasons hold at any
period, since the synchronisers and the held data do not depend on it.

Vt plan
~~~~~~~

SLVT goes where a path needs it, up to the specification's 32% of the
block's cells as the own Vt check counts them (every cell of the final
netlist but taps, fill and macros, so the trees, clock gates and spares
count). Which steps may choose it:

================================ =========== ====== =========================
step                             SLVT cells  share  run
================================ =========== ====== =========================
synthesis (logic only)           6,253       8.9%   r15
global placement, slew repair    10,053      13.4%  r15
placement setup repair           9,399       12.5%  r15
clock trees, gates, hold repair  11,122      13.9%  r16
routing and its repair           11,491      14.2%  r16
final (ECO stage, no change)     11,491      14.2%  r16
================================ =========== ====== =========================

Synthesis reads the LVT and SLVT libraries and bars SLVT registers and
clock gates, so that the share goes to logic on long paths; at 0.8 ns it
chose 6,253 SLVT cells, and gave a netlist 929 cells smaller than with
LVT alone, with 3 ps more slack inside and 16 ps more at the ports (r15).
The first placement asked for SLVT on 10,053 cells and its setup repair
brought that to 9,399: it made 4,107 threshold swaps, and the count fell
by 654. The groups that need SLVT are those whose paths would
miss 0.8 ns in LVT: at 1.0's placement the MAC array met 888.8 ps by 18
ps, the gather credits by 27 ps and the edge builder by 43 ps, so each is
short of 800 ps in LVT alone, while the scatter lanes (144 ps) and the
accumulate loop (71 ps) are not. The trees and clock gates take SLVT on
purpose (below). Hold repair's 5,353 buffers are all LVT (BUFx2 and
BUFx4). The stages print their counts (``vt:`` lines) and the own Vt check
holds the final netlist to 32%, so the flow needs no cap of its own while
the share stays under half of it.

Setup is repaired to the same 10 ps margin as in 1.0 and hold to the same
10 ps: the uncertainties of the specification stay 25 ps and 8 ps at 0.8
ns, and the margins cover only the difference between the router's
extraction and sign-off's, which does not scale with the period.

Clock trees at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~

The own bounds of the trees come from the same two rules as in 1.0
(Clocks, above). A register on a port path must sit within 5% of the
period or 30 ps of the mean arrival, which at 0.8 ns is 40 ps, so the skew
bound of 40 ps stays. The insertion delay may take no more than the
period less the 400 ps output budget and the same 128.8 ps for a register
that 1.0's bound left: 800 - 400 - 128.8 = 271.2 ps, rounded down to 270
ps (1.0: 360 ps). The measurement in Tree bounds measured later showed that
the register's delay is about twice that, and the bound stands as the
latency the chip balances, not as a budget. 1.0's tree reached 356 ps at
SS, so the grade needed a tree 86 ps faster. Three changes were needed, each judged at the routed
own check (r16):

=========================================== ================= =========
tree                                        clk_core at SS    skew
=========================================== ================= =========
1.0 (LVT buffers, estimated on M5)          336 to 356 ps     20 ps
SLVT buffers, any size                      298 to 327 ps     29 ps
SLVT buffers x12 and up, on M6 and M7       247 to 271 ps     24 ps
the same with SLVT clock gates              245 to 269 ps     24 ps
=========================================== ================= =========

M6 and M7 have about 0.6 times M5's resistance per micron, so the trees'
wires are estimated on M7 and routed on M6 and M7. With buffers of x12
and up the builder made seven levels, against eight with every size and
nine in 1.0. The last registers
were then those behind clock gates, 1 ps over the bound, and SLVT clock
gates (a grade setting that swaps each gate for the SLVT cell of its
size ahead of the tree) brought them under it. At FF the tree reads 169
to 186 ps. The margin on the insertion bound is 0.9 ps at SS, thinner than
1.0's 4 ps.

Release 1.3: the four-bank derivative
-------------------------------------

The derivative holds the node states and accumulators in four banks of
the 128 x 64 register file (8.36 x 33.6 um) instead of eight of 64 x 64,
with the function of release 1.1. It is built by ``make bank4`` from the
copy with the patches of ``eco/`` and ``bank4/``, with the flow of 1.0 and
the settings in ``flow/bank4.tcl``, in an outline of its own. LVT alone,
as in 1.0: no path asked for SLVT.

Outline
~~~~~~~

Derived once from the frozen netlist of r18, with the rule of 1.0:

.. code-block:: text

    cells   9,076 um2      (frozen netlist, 56,390 logic cells)
    macros  5,304 um2      (8 x 8.36 x 33.6, 4 x 8.93 x 42.0, 33.25 x 46.8)
    core    (9,076 + 5,304) / 0.52 = 27,654 um2
    aspect  2.0, long edge south
    core    235.17 x 117.72 um, on the site and row grid
    die     239.49 x 122.04 um = 29,227 um2 (1.0: 37,438 um2, -21.9%)

The floorplan's stop outside 50% to 54% applies; the netlist fills 51.9%.
The south edge keeps its 204 pins in the order of ``flow/pin_order.txt``,
and the shorter band leaves them 0.500 um apart within a group (1.0:
0.656 um). Clocks, resets and scan stay on the west edge.

Slices and macros
~~~~~~~~~~~~~~~~~

A slice is the pair of 1.0 (node bank MY, pins east; accumulator bank R0,
pins west; 16 um channel), now about 37 x 39 um with halos. Four slices
form the U:

- Slice 0 stands on the west arm and slice 3 on the east arm, each raised
  onto the south band (one macro step above the band's halo), so that the
  arms do not overlap the weight macro and the edge banks.
- Slices 1 and 2 sit along the north edge between the arms, with three
  equal gaps.
- The gather, scatter crossbar and MAC array fill the inside of the U,
  which the first placement held at 54.8% (r19). The south band keeps 1.0's
  order and height; its logic reads 54.8% too, not the 63% that the plan
  feared (DR-14).

The 128 x 64's supply stripes on M4 begin 48 nm inside its pin edge. A
bank whose pin edge an M5 track crossed 8 to 12 nm inside drew 430 and 540
router faults (r19), so each bank is moved east by up to seven sites until
an M5 track lies on its pin edge or at most 4 nm outside it
(``pin_edge_track``). A first bound of 12 nm held for the release 1.3
layout, but the layout of 1.3.1 drew all its 23 faults at the three banks
whose next track outside lay 10 or 12 nm off the edge: the next track
inside then lies 36 or 38 nm in, just short of the stripes (r30). With
4 nm the next track inside falls on the stripes' ends and is not taken.
A bank moves by at most seven sites (0.378 um). 1.0's floorplan has the
setting empty.

Power grid
~~~~~~~~~~

A slice carries 6 mW of macros (3.0 mW a 128 x 64, the specification's
estimate) on about 1,400 um2, about 4.3 W/mm2 against 2.5 W/mm2 in 1.0
(DR-15). We kept 1.0's grid and judged it by sign-off's static drop: 0.61%
on VDD and 0.64% on VSS (r20), against 0.86% and 0.89% for 1.0. The worst
points lie on the macros, slice 0's node bank for VDD and slice 2's
accumulator bank for VSS, as the density predicts, but the smaller die
brings every point closer to the M9 pins. Halving the strap pitches
cost 1.0 a 3.44% drop (r04), so the pitches stay.

Clock trees
~~~~~~~~~~~

The trees are those of 1.0 (LVT buffers, wires estimated on M5). The bounds
come from Tree bounds measured above: the port registers of the routed
derivative may lie 188.4 ps after or 93 ps before the mean arrival, so the
40 ps skew bound binds, and the insertion bound stays 360 ps at 888.8 ps.
The own check runs at SS, TT and FF (1.0: SS and FF). clk_core reads 315.6
to 341.1 ps at SS, 234.0 to 258.3 ps at TT and 187.6 to 211.8 ps at FF,
with 24 to 26 ps of skew; clk_fabric 127 to 130 ps at SS (r19, r20).

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Bank master and count are settings (``bank_master``, ``bank_count``);
  the layout check and the clock check take them and the macro list.
- The floorplan places four slices as above, and moves bank pin edges
  onto M5 tracks.
- The constraints derate every register file (``fakeregfile_*``) as a
  macro with a typical view only; they named the 64 x 64 alone. No
  exception or crossing of the constraints or of the sign-off
  configuration names a bank or a lane, so they serve the derivative as
  written.
- Nothing else: the grid, the trees, the margins, scan (eight chains),
  spares (one group a region) and the routing settings are 1.0's.

Release 1.4: gated macro clocks
-------------------------------

Release 1.4 is the 1.1 function with every macro clock gated by the
macro's own enables and the idle register stages behind clock gates
(specification, section Release 1.4). It is built by ``make lp`` from the
copy with the patches of ``eco/`` and ``lp/``, in 1.0's outline, pins,
pin order, grid and macro places, with 1.0's flow and settings, LVT alone.
Its constraints are 1.0's, with the macro gates' enables reported as a
group of their own (``constraints/func_lp.sdc``).

Macro gates
~~~~~~~~~~~

A macro clock pin loads about 25 fF, 27 fF with its wire. An ICGx1 would
give about 200 ps of slew into it at TT, so every macro gate is an
ICGx8DC, the kit's strongest gate, and drives one pin (a node bank's
rclk or wclk, an edge bank's or the weight memory's clk) or two (an
accumulator bank's rclk and wclk on one net). The placement puts each gate
in the first free sites past the 2 um halo, in the row nearest the pin,
by a query of the pin and the rows, and holds it FIRM, so the gated net is
a few microns long.

The macros' clock pins keep their planned lead of about 30 ps over the
registers. The tree builder is asked for the lead plus the gate's delay
at SS (35 ps) at each gate's clock pin, so the gate's output reaches the
macro about 30 ps early. The enables come from registers and meet the
gate's setup at that earlier edge with 172 ps to spare at the end (r28).
On the routed layout the macro pins lead the registers' mean by 19.5 to
30.4 ps at SS and 12.0 to 20.6 ps at FF, with at most 43.3 ps of slew at
SS, 32.6 ps at TT and 27.2 ps at FF, which the own clock check holds to
60 ps at every corner (DR-16).

The idle stages of the gather, the scatter lanes and the bin table sit
behind 49 ICGx1 gates written in the RTL, each with a tree behind it.
Left to synthesis, the same stages got enables and eight or nine gates of
about seven flops each, which cost 2.9 mW more than they saved (r27).
clk_core reads 295.3 to 314.4 ps at SS with 19.1 ps of skew (1.1: 336 to
356 ps), within 1.0's bounds of 360 ps and 40 ps.

Power split
~~~~~~~~~~~

On the workload at TT (sign-off's power table split by
``scripts/power_split.py``; estimates, since the macros' power rests on
their views and the stated figures):

================================ ========== ========== ==========
part                             1.1 (mW)   r26 (mW)   r28 (mW)
================================ ========== ========== ==========
stated macro power               36.000     36.000     36.000    
macro clock pins                 111.983    10.334     10.334   
other macro pins                 0.152      0.152      0.153    
register clock pins (estimate)   11.769     11.771     6.698     
registers otherwise              2.692      2.727      2.704       
clock trees                      14.734     10.735     8.661    
clock gates                      2.181      1.349      1.445    
combinational logic              5.225      5.113      5.252    
leakage                          2.839      2.832      2.836   
total                            187.575    81.013     74.082   
================================ ========== ========== ==========

r26 gated the macros alone, and r28 is the release's layout with the idle
stages gated as well. The clock-pin part rests on the kit's views, which
charge 1.345 pJ on every edge of a macro clock pin, enabled or not; a
compiled memory that charges a disabled edge less would save less.

Margins
-------

- Setup at SS is repaired to 10 ps of margin and hold at FF to 10 ps, in
  func and shift together from the clock tree on.
- SLVT cells are barred by the flow's settings in 1.0 and 1.1, since
  timing closed with LVT alone. The specification allows 32%, and release
  1.2 uses it (above).
- Signals route on M2 to M7, leaving M1 to the cells' pins, and M8 and M9
  to the chip's power.
