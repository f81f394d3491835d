set constraints_dir [file dirname [info script]]

# CORE PERIOD
# One period of clk_core in ps, which also bounds the resets and the crossings below. A speed grade
# sets it before it reads this file; release 1.0 runs at 1.125 GHz.
if {![info exists clk_core_period]} {
    set clk_core_period 888.8
}

# CLOCKS
# The tester drives both clock pins at 100 MHz while shifting.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

source [file join $constraints_dir common.tcl]

# SCAN ENABLE
# scan_en is free in this mode so that shift paths through the clock gates and its own tree are
# timed. It reaches registers of both domains, so it carries a delay for each clock.
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]
set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_clock -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports scan_en]

# SCAN CHAINS
# Chains 0 to 6 are in the core domain and chain 7 in the fabric domain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# HIT AND SEGMENT STREAMS
set stream_inputs [get_ports {hit_valid hit_last hit_data[*] seg_ready}]
set stream_outputs [get_ports {hit_ready seg_valid seg_last seg_data[*] seg_trigger[*]}]
set_input_delay {*}$core_clock -max 2000 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 2000 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 2000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 2000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# RESETS
# Both reset pins are asynchronous and reach only the reset synchronisers, which assert at once and
# release on the second clock edge. They get a bound of one core period in place of a budget, and no
# hold check.
set reset_ports [get_ports {rst_core_n rst_fabric_n}]
set_max_delay $clk_core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# The two domains stay asynchronous while shifting, and no chain crosses between them. Functional
# crossings keep the bound of one core period without latency, and no hold check. The bounds start
# at the registers, because scan_en carries a delay for each clock and its 2.0 ns budget could never
# fit inside the crossing bound; its paths into either domain are timed against that domain's clock.
set core_registers [all_registers -clock clk_core -clock_pins]
set fabric_registers [all_registers -clock clk_fabric -clock_pins]
set_max_delay $clk_core_period -ignore_clock_latency -from $core_registers -to [get_clocks clk_fabric]
set_max_delay $clk_core_period -ignore_clock_latency -from $fabric_registers -to [get_clocks clk_core]
set_false_path -hold -from $core_registers -to [get_clocks clk_fabric]
set_false_path -hold -from $fabric_registers -to [get_clocks clk_core]
