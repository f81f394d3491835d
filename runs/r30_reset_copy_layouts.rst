r30: registered reset copy, the reset skew test and the layouts of the five levels
==================================================================================

Every register took the reset synchroniser's output as its synchronous
reset. That output falls with the pin, at a time that nothing relates to
the clock, so registers of one operation could take the reset at different
edges when the reset net reached them at different times (design review,
DR-20). The weight memory, which the core reset must keep, is written from
four such groups of registers: the memory port (``wmem_en_q``,
``wmem_we_q``), WADDR, the staging words and the held request word.

Each synchroniser now feeds a register of its clock, ``rst_n_reg``, and
every register of the domain takes that copy as its synchronous reset. The
port gates (``hit_ready``, ``seg_valid``, ``ahb_hreadyout``, ``ahb_hresp``)
take the AND of the synchroniser's output and the copy, and the handshake's
own core register takes the core's AND.

Reset skew test
---------------

``tests/reset/run_skew.sh`` runs the whole block with a generated copy of
the register file whose memory-port registers take the reset 40 ps after
the rest of the file (``port_late``) or 40 ps before it (``port_early``),
and sweeps the reset pin's fall over the 20 core cycles from the WSTAGE7
write's address phase to four cycles after its response, 5, 20, 200, 450
and 700 ps before each edge. On the RTL before the change (commit
dbbb958)::

    FAIL k=5 offset=5 ps, port late (port 40 ps, rest 0 ps): row 0 holds 7777000700000000000000000000000000000000000000000000000000000000, expected a0a00007a0a00006a0a00005a0a00004a0a00003a0a00002a0a00001a0a00000
    FAIL k=5 offset=20 ps, port late (port 40 ps, rest 0 ps): row 0 holds 7777000700000000000000000000000000000000000000000000000000000000, expected a0a00007a0a00006a0a00005a0a00004a0a00003a0a00002a0a00001a0a00000
    1.0 port_late, seed 1: FAIL, reset skew: 101 points, 2 failed
    1.0 port_early, seed 1: pass, reset skew: 101 points, 0 failed

The same copy with no skew passes. With the registered copy ``make
reset-skew`` passes both skews on the sources of 1.0, of 1.1 and 1.2 (one
copy), of 1.3 and of 1.4, 101 points each with 0 failed. In each sweep 25
points end with ERROR and the row kept and 65 with OKAY and the row
written. A fall in the cycle that decodes the commit or in the next one
writes the row whole and still ends with ERROR, which the specification
now states. The bench runs core_reset, fabric_reset, ahb_reset,
resets_random, workload and b2b pass in the simulator (seed 1).

First version: a copy beside the second stage
---------------------------------------------

The first copy (commit 2fab42f) sampled the synchroniser's first stage, as
the second stage does, so that it released at the same edge. All five
layouts were built from it. Sign-off of 1.0 then failed one check::

    FAIL  crossings    7 of 8 items passed, 522 s
            fail reset/rst_core_n: rst_core_n to u_core_reset_sync.u_first: stage 1 of 2
            (u_core_reset_sync.u_first) must feed one flip-flop of its own clock and nothing else,
            and feeds u_core_reset_sync.rst_n_reg, u_core_reset_sync.u_second, ...

The check is right: two flops that sample a first stage at its release can
settle differently, and a port gate opened a cycle before the registers
would let the slave's ``ahb_hreadyout`` rise over registers still in reset.
The copy now samples the second stage (commit aa6cf1c), so the registers
leave reset at the third edge after the pin rises, and the port gates wait
for the copy. The control unit bench's short fabric reset then no longer
outlasted the core's response on every seed (seed 4 failed its wait
check), so the test holds the core clock for 16 ns after the launch, and a
new check fails any launch while an acknowledge is awaited. A copy of the
slave that never holds an access fails both::

    FAIL at 44733.006 ns: short reset: the next access waited for the old acknowledge
    FAIL at 45435.006 ns: no launch while an acknowledge is awaited (1)

The layouts of the first version also showed two faults of the flow, both
mended before the second build:

- The first route of 1.3 left 23 faults, all at the pin edges of
  accumulator bank 0 and node banks 2 and 3 (see below).
- The own clock check of 1.2 read clk_core at SS from 255.8 to 272.4 ps,
  over the grade's 270 ps bound: 339 registers came later than 270 ps. The
  tree stage swaps every clock gate for its SLVT twin, but its sizing took
  1,404 of the 2,019 gates back to LVT (615 stayed SLVT; a rebuild of r16's
  layout from dbbb958 kept 1,192 of 1,880). With the LVT gates barred in the grade's layout settings all
  2,019 stay SLVT, and the same layout read 250.6 to 268.7 ps.

Route faults of 1.3
-------------------

The 23 faults were 7 shorts on M6, 2 on M4, M4 spacing and end-of-line
faults against the macros' supply stripes, and V4 and V5 cut spacing. The
floorplan moves each bank until an M5 track lies on its pin edge or at most
``pin_edge_track`` outside it, then 12 nm:

======================== ======== ======== ======== ======== ======== ======== ======== ========
bank                     acc 0    acc 1    acc 2    acc 3    node 0   node 1   node 2   node 3
======================== ======== ======== ======== ======== ======== ======== ======== ========
next M5 track outside    12 nm    0        0        0        4 nm     10 nm    10 nm    10 nm
faults                   yes      none     none     none     none     none     yes      yes
======================== ======== ======== ======== ======== ======== ======== ======== ========

With a track 10 or 12 nm outside, the next one inside lies 36 or 38 nm in,
12 nm short of the stripes that start 48 nm in, and the router's vias
there crowd the stripes, which is how r19 explained its 970 faults. The
bound is now 4 nm, so the next track inside falls on the stripes' ends.
The banks moved by one site or (accumulator bank 0) six, and every later
route closed with 0 faults.

Three repairs in the ECO stage were tried first and dropped, since none
converged: routing the nets of the faults again (22, 21, 16 faults after
three rounds), routing every net whose extent came within 1, 2 and 4 um
of a fault again (24, 59), and routing every net of the four banks' pins
again with those nets first (127).

Layouts of the final version
----------------------------

``make``, ``make g1250``, ``make bank4`` and ``make lp`` in the working
tree of commit aa6cf1c (code equal to it) over the builds of the first
version, so every stage from synthesis on ran again; four levels side by
side at four threads, the routes at eight. Synthesis maps each copy to one
more flop per domain, which the scan swap makes an ``SDFHx`` and the
stitch puts in a core chain and in the fabric chain. Timing with the
router's extraction after the ECO stage, which found nothing to repair on
any level:

============ =============== =============== =============== ===============
level        func SS setup   func FF setup   hold, worst     router faults
============ =============== =============== =============== ===============
1.0          +42.0 ps        +258.9 ps       +9.1 ps         0
1.2 (grade)  +32.7 ps        +192.2 ps       +8.0 ps         0
1.3          +22.0 ps        +243.5 ps       +7.9 ps         0
1.4          +31.7 ps        +260.8 ps       +6.3 ps         0
============ =============== =============== =============== ===============

Release 1.1 is again the metal-only ECO of ``eco/eco1.tcl`` on the routed
1.0 database, which now finds the core reset tree from the registered copy.
Its first run counted the copy's QN as the active-low reset, as the old
source's QN was. But the copy is an inferred register, whose QN is the
complement, so each bit took a NOR2 and an inverter on what was in truth
the active-low net, and THRESHOLD read 0x7F whatever was written. The own
checks of the layout passed, since none of them writes THRESHOLD. The
sign-off run of 1.1.1 stopped on it, in the power check's workload run on
the final netlist::

    ERROR power        0 of 1 items passed, 942 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, ...
    16363.252 ns ERROR [events] event 2a10 word 0: got last 1 trigger 2a10 data 80100000, expected last 0 ...

The walk now adds one inversion at the copy's QN (commit f0abca6). Each bit
takes an inverter and a NAND2 again: 14 spares in regions 3,0, 3,1, 2,0 and
2,1 (the farthest 33.6 um away), 28 nets changed, wires of 14 taken out, no
cell added, removed, moved or resized, and sign-off's equivalence of the ECO
netlist with the patched RTL passes.

Not checked here
----------------

The figures above are the router's. Sign-off and the own checks of the
five layouts are in r31.
