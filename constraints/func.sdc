# prach_detector functional mode (ps, fF)

# Clocks
create_clock -name clk -period 888.9 [get_ports clk]

# axi_clk is clk divided by two at the SoC, rising edges aligned, but it
# arrives on a pin of its own. We create it as a second clock at twice the
# period with the same waveform origin, so every clk/axi_clk path is timed as
# an ordinary synchronous path between related clocks.
create_clock -name axi_clk -period 1777.8 -waveform {0 888.9} [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take 10% each way at every corner.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Test controls
# Functional use holds scan_en low, so the scan muxes and clock gate
# test enables take the functional path.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds test_mode low, so both resets pass through their
# synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Tone stream
set tone_in [get_ports {s_axis_tone_tdata[*] s_axis_tone_tuser[*] s_axis_tone_tlast s_axis_tone_tvalid}]
set_input_delay {*}$clk_outside -max 355 $tone_in
set_input_delay {*}$clk_outside -min 0 $tone_in
set_output_delay {*}$clk_outside -max 355 [get_ports s_axis_tone_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tone_tready]

# Result stream
set result_out [get_ports {m_axis_result_tdata[*] m_axis_result_tlast m_axis_result_tvalid}]
set_output_delay {*}$clk_outside -max 490 $result_out
set_output_delay {*}$clk_outside -min 0 $result_out
set_input_delay {*}$clk_outside -max 490 [get_ports m_axis_result_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_result_tready]

# AXI4-Lite control
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi_outside -max 890 $axil_in
set_input_delay {*}$axi_outside -min 0 $axil_in
set_output_delay {*}$axi_outside -max 890 $axil_out
set_output_delay {*}$axi_outside -min 0 $axil_out

# Scan chain ends
set_input_delay {*}$clk_outside -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# Both reset pins are asynchronous and enter two-flop synchronizers, and the
# pin reaches nothing else. We bound the pin to the first stage by one period
# of its domain's clock, and drop the hold check, which has no meaning for an
# asynchronous edge.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n as rst_n, bounded by one axi_clk period.
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
