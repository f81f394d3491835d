r25: release 1.4, first placement on 1.0's floorplan
=====================================================

The netlist of r24 on 1.0's floorplan (``make lp-place``), with scan flops,
clock gates, derates and uncertainty in. Before global placement each of
the 29 macro gates is put in the first free sites past the halo beside its
macro's clock pin, by a query of the pin and the rows, and held FIRM
(``flow/4_place.tcl``). Worst paths come from ``make lp-path-groups
STAGE=4_place`` (estimated wires, ideal clocks, func at SS); the 1.1 column
is the same script on 1.0's placement, which 1.1 keeps.

================ ============ ============ ===================================================
group            1.1          1.4          worst endpoint (1.4)
================ ============ ============ ===================================================
MAC array        +18.4 ps     -13.1 ps     ``u_mac_array.product_q[1][4][14]``
requantization   +46.4 ps     +43.2 ps     ``u_requant.biased_q[0][21]``
accumulate loop  +71.0 ps     +52.4 ps     acc bank 6 ``wdata_in[45]``
gather           +27.5 ps     +47.7 ps     ``u_gather.out_credit_q[4]``
scatter          +144.1 ps    +120.4 ps    lane 2 ``forward_data_q[62]``
edge builder     +42.7 ps     +43.2 ps     ``u_edge_builder.u_compactor.hold_mask[1]``
input ports      +27.5 ps     +47.7 ps     ``u_gather.out_credit_q[4]``
output ports     +93.2 ps     +125.7 ps    ``seg_trigger[2]``
gate enables     n/a          +275.4 ps    acc bank 7's gate ``ENA``
================ ============ ============ ===================================================

TNS was -13.1 ps on the one MAC array endpoint, 1.5% of the period, so no
RTL change was needed at placement (the rule is 5%); the tree stage's
repair took it to +17.3 ps on its own estimate and routing to +36.7 ps
(router extraction). The worst gate enable comes from ingest's
``acc_wr_bank`` register through the bank decode and the OR of the read
and write enables, 510 ps of arrival against the gate's setup of 78 ps.
Ideal clocks leave out the gates' lead of about 65 ps (the macro lead and
the gate's delay), which the enables still have room for.

The accumulate loop lost 19 ps against 1.1 and the MAC array 31 ps, both
within what a new placement of the same netlist moves; the loop's clock
does not differ here, since clocks are ideal. The layout check passed on
the placement, its scan rule included: every clock gate's test enable,
the macro gates' too, is scan_en (DR-18). Placement gave 75,655 cells and
20,793 um2 of design area, 58% of the core with the macros.

After the tree (``flow/5_cts.tcl``, which asks the tree builder for the
macro lead plus 35 ps at each macro gate's clock pin) the macro pins led
the registers' mean by 21.9 to 33.7 ps at SS and 8.7 to 20.5 ps at FF,
against 30 ps planned.
