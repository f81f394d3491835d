Runs
====

One row a run that decided something. WNS and TNS are setup at SS in the
func mode, hold is the worst hold slack at FF over both modes, and area is
the standard-cell area. Each run has a record beside this file.

===== ================ ========== ========= ========= ======== ===== ============ ========================================
run   stage reached    WNS (ps)   TNS (ps)  hold (ps) overflow DRC   area (um2)   decided
===== ================ ========== ========= ========= ======== ===== ============ ========================================
r01   synthesis        -36.9 (e)  n/a       n/a       n/a      n/a   9,394        MACS = 32, the nearest to 50,000 cells
r02   placement        +1.7       0         n/a       n/a      n/a   9,394        the U floorplan and pin zones stand
r03   routed, GDS      +35.9      0         +7.8      0        0     11,274       macro clock lead; shift crossings wrong
r04   sign-off         +34.7      0         +8.2      0        0     11,280       static drop 3.44% on VDD; grid denser
r05   whole sign-off   +38.2 (f)  0         +8.5 (f)  0        0     11,280       drop 0.86%; bench draft failed dense
r06   routed, GDS      +29.0 (f)  0         +7.0 (f)  0        0     11,733 (s)   32 scatter credits: one-lane event 14,616
r07   sign-off, part   pass       0         +7.0      0        n/a   11,733 (s)   16 checks passed; run unfinished
r08   whole sign-off   +33.0 (w)  0         +7.0      0        0     15,363 (c)   28 checks pass; the record is written
r09   whole sign-off   +33.0 (w)  0         +7.0      0        0     15,363 (c)   SIGNOFF PASS with the hand-off views
r10   whole sign-off   +33.0 (w)  0         +7.0      0        0     15,363 (c)   SIGNOFF PASS after the seg_last check
r11   whole sign-off   +34.2 (w)  0         +7.9      0        0     15,374 (c)   SIGNOFF PASS with nothing open, spares
r12   release run      +34.2 (w)  0         +7.9      0        0     15,374 (c)   release 1.0: SIGNOFF PASS, release bars
r13   ECO, sign-off    +34.2 (w)  0         +7.9      0        0     15,374 (c)   1.1 on 14 spares, metal only; its record
r14   release run      +34.2 (w)  0         +7.9      0        0     15,374 (c)   release 1.1: both configurations pass
r15   1.2 placement    +27.4      0         n/a       n/a      n/a   14,121 (p)   1.2 at 0.8 ns: plan stands, SLVT 12.5%
r16   1.2 sign-off     +34.2 (w)  0         +7.8      0        0     14,532 (c)   1.2 SIGNOFF PASS; third tree; its record
r17   release run      +34.2 (w)  0         +7.8      0        0     14,532 (c)   release 1.2: all three configurations pass
r18   1.3 synthesis    -21.7 (e)  n/a       n/a       n/a      n/a   9,076        1.3 RTL frozen: 56,390 cells, 13,740 cycles
r19   1.3 route        +33.5 (f)  0         +7.5 (f)  0        0     10,688 (p)   bank pin edges on M5 tracks: 1,122 to 0
r20   1.3 sign-off     +39.3 (w)  0         +6.7      0        0     11,848 (c)   29 pass; frozen start unreadable, dropped
r21   1.3 sign-off     +39.3 (w)  0         +6.7      0        0     11,848 (c)   1.3 SIGNOFF PASS; its record
r22   release run      +34.2 (w)  0         +6.7      0        0     11,848 (c)   release 1.3: all four configurations pass
r23   1.1 power split  n/a        n/a       n/a       n/a      n/a   n/a          macro clock pins 112.0 of 187.6 mW
r24   1.4 synthesis    n/a        n/a       n/a       n/a      n/a   n/a          29 macro gates; 1.1's cycles on every run
r25   1.4 placement    -13.1      -13.1     n/a       n/a      n/a   13,991 (p)   macro gates at their pins; plan stands
r26   1.4 sign-off     +44.3 (w)  0         +6.6      0        0     14,577 (c)   30 pass; 81.0 mW; 8,266 flops ungated
r27   1.4 sign-off     +52.7 (w)  0         +4.6      0        0     15,846 (c)   enables cost 2.9 mW; bench binds refused
r28   1.4 sign-off     +45.9 (w)  0         +5.2      0        0     14,818 (c)   1.4 SIGNOFF PASS, 74.1 mW; its record
r29   release run      +34.2 (w)  0         +5.2      0        0     14,818 (c)   release 1.4: all five configurations pass
r30   five layouts     +22.0 (f)  0         +6.3 (f)  0        0     n/a          reset copy; 1.3 pin edges; 1.2 SLVT gates
r31   five sign-offs   +27.7 (w)  0         +7.3      0        0     11,904 (c)   1.0.1 to 1.4.1 SIGNOFF PASS; their records
===== ================ ========== ========= ========= ======== ===== ============ ========================================

(e): the synthesis tool's layout estimate, before placement and repair.
(f): the router's own extraction at the end of the flow.
(s): synthesized cell area; the routed area is in the record.
(w): sign-off's worst setup slack over both modes and both corners.
(c): sign-off's cell_area_um2 figure of the final layout.
(p): the placement's design area less the macros' area (6,802 um2; 5,304
um2 for 1.3).

Rows r15 to r17 are the 1.25 GHz grade (release 1.2) at 0.8 ns, rows r18
to r22 the four-bank derivative (release 1.3) and rows from r23 the power
recovery (release 1.4), except release runs, which judge every release.
Rows r30 and r31 cover the five levels 1.0.1 to 1.4.1; their figures are
the worst of the five (1.3.1's setup and hold, 1.4.1's routed hold), and
the area is 1.3.1's.
