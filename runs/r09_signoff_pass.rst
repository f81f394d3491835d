r09: whole sign-off run with the hand-off views, SIGNOFF PASS
=============================================================

``make signoff SIGNOFF_CORES=6`` ran from a clean checkout of 7509f56 with
an empty build folder, in 74 minutes. That commit adds the hand-off views
(built before the command runs, LEF and Liberty held equal to the
committed ones by the rebuilt check), the record of r08 and the removal
of its pending row. The layout is r06's, rebuilt byte for byte.

The verdict::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 1525 s
    PASS  ir           2 of 2 items passed, 2982 s
    PASS  drc          3 of 3 items passed, 3483 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nashik_gnn: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that ``make signoff`` runs after the command all passed:
the layout check, the scan shift, the reset-from-unknown run, the gather
latency, the clock trees, the SLVT share and the view check.

Worst paths
-----------

From report.json, slack items, in ns::

    setup/func/SS   0.032967  u_mac_array.product_q[2][2][0]$_DFF_P_/QN to u_mac_array.sum_a_q[2][0][17]$_DFF_P_/D
    output_setup/func/SS 0.11572 u_core_reset_sync.u_second/QN to hit_ready
    hold/func/SS    0.023854  gen_slice[1].u_scatter_lane.queue_q[31][11]$_DFFE_PP_/QN to ...queue_q[29][20]$_DFFE_PP_/SI
    hold/func/FF    0.007036  u_edge_builder.u_compactor.edge_wr_data[54]$_DFF_P_/QN to ...edge_wr_data[55]$_DFF_P_/SI
    output_hold/func/FF 0.042356 u_output.seg_data[21]$_DFFE_PP_/QN to seg_data[21]
    setup/shift/SS  0.49347   u_cdc_handshake.request_after_reset$_DFFE_PP_/QN to u_csr.stage_q[4][27]$_SDFFE_PP0P_/D
    hold/shift/FF   0.007036  the same scan link as hold/func/FF

The worst hold paths in both modes end on the scan input of the next flop
in a chain. Sign-off reports them in the functional mode as well, with
``scan_en`` held at 0.

Figures
-------

============================= ============================================
figure                        r09
============================= ============================================
setup slack func, SS/TT/FF    +33.0 / +204.6 / +269.2 ps
setup slack shift, SS/TT/FF   +493.5 / +604.1 / +665.6 ps
hold slack, SS/TT/FF          +23.9 / +14.1 / +7.0 ps (both modes)
TNS                           0 in every mode and corner
static drop                   0.86% VDD, 0.89% VSS (6.3 mV), estimate
power, workload, TT           187.3 mW (150.8 mW of it the macros' stated
                              power), estimate
clock skew / latency SS       20.9 ps / 296 ps mean (sign-off)
router violations, DRC        0, 0 in the judged rules
LVS                           7 of 7 (metal traced to pins)
coverage                      98.95% of lines, 98.68% of branches
mutants                       29 of 30, 18 of 20 in control logic
cells after routing           85,554 placed (69,755 logic)
event cycles                  13,460 workload, 14,391 dense
============================= ============================================

Two more draws of the DRC windows were run on the same GDS with ``signoff
run --only drc --seed 2`` and ``--seed 3``: 0 violations in each, with
108,081 and 108,550 markers in the rules that stock blocks break too.

What the passes leave out
-------------------------

- ``drc`` judged 79 of the die's 392 windows in each draw. Three draws
  were run, and they may overlap, so at most 237 windows were judged.
- ``rtl`` rests 724 of 67,181 compare points on 20,000 random cycles, not
  on a proof.
- ``lvs`` traces metal and vias to the cells' pins. The kit has no LVS
  deck, no device is extracted, and the SRAM macros are black boxes.
- Power, the static drop and the slack of paths through the macros rest
  on the macros' stated power and typical-only views, so they are
  estimates. Glitch power is left out.
- The locked size limit (100,000 cells) misstates the specification's
  estimate of about 50,000. It stays in the pending list as
  ``locked_cells``, and the project holds the netlist to 75,000 with its
  own tighter bar (69,838 by sign-off's count).
