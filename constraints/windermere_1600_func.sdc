# Windermere-RVP at the 1.6 GHz speed grade, functional mode (ps, fF)
# The two-lane block's constraints with every figure that follows the core period at
# 625 ps: the clock, the core-reset bound and the crossing bounds (one core period each),
# and the fabric-reset bound (the AHB-Lite budget of 1,250 ps plus one core period).

# Clocks
create_clock -name clk -period 625 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {spec_in_tready spec_out_tdata* spec_out_tvalid spec_out_tlast spec_out_tuser}]
set_load 4 [get_ports {ks_in_tready ks_out_tdata* ks_out_tvalid ks_out_tlast ks_out_tuser}]
set_load 5 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_load 4 [get_ports scan_out*]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl

# Streams on clk
set core_side [at_mean_arrival clk]
set stream_inputs [get_ports {
    spec_in_tdata* spec_in_tvalid spec_in_tlast spec_in_tuser spec_out_tready
    ks_in_tdata* ks_in_tvalid ks_in_tlast ks_in_tuser ks_out_tready
}]
set stream_outputs [get_ports {
    spec_in_tready spec_out_tdata* spec_out_tvalid spec_out_tlast spec_out_tuser
    ks_in_tready ks_out_tdata* ks_out_tvalid ks_out_tlast ks_out_tuser
}]
set_input_delay {*}$core_side -min 0 $stream_inputs
set_input_delay {*}$core_side -max 280 $stream_inputs
set_output_delay {*}$core_side -min 0 $stream_outputs
set_output_delay {*}$core_side -max 280 $stream_outputs

# AHB-Lite and interrupt on hclk
# hresetn is timed as an ordinary input because AHB-Lite releases it on an hclk edge.
set fabric_side [at_mean_arrival hclk]
set ahb_inputs [get_ports {
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn
}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$fabric_side -min 0 $ahb_inputs
set_input_delay {*}$fabric_side -max 1250 $ahb_inputs
set_output_delay {*}$fabric_side -min 0 $ahb_outputs
set_output_delay {*}$fabric_side -max 1250 $ahb_outputs

# Core reset
# rst_n asserts at any time and only clears reset synchronizers (and the partner-reset
# synchronizer in hclk), so it is bounded to one core period and has no hold check. The
# zero input delay only marks the port as constrained; the bound governs its paths.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn also clears the core's partner-reset synchronizer, asynchronously to clk. The
# bound is the AHB budget already spent outside plus one core period.
set_max_delay 1875 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# Scan ports
# With scan_en at 0 the chains carry no functional data and nothing outside samples
# scan_out, so the scan ports get a nominal 100 ps outside the block, counted from the
# mean clock arrival on the clocks of their chains. The shift mode gives them their budgets.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -min 0 $core_scan_in
set_input_delay {*}$core_side -max 100 $core_scan_in
set_output_delay {*}$core_side -min 0 $core_scan_out
set_output_delay {*}$core_side -max 100 $core_scan_out
set_input_delay {*}$fabric_side -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_side -max 100 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_side -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_side -max 100 [get_ports {scan_out[7]}]

# Crossings between clk and hclk
# Every crossing goes through a synchronizer (two flops for levels, three for toggles)
# or carries data that the request and acknowledge handshake holds stable. The delay is bounded to one core period, so the held
# data settles long before the synchronized request samples it.
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 625 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
