# prach_detector scan shift mode (ps, fF)

# Clocks
# Both clocks shift at 10 ns from one tester edge, so they are created with
# the same waveform and timed as one synchronous pair.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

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
# Shifting holds scan_en high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high throughout test, so both resets come straight from
# their pins.
set_case_analysis 1 [get_ports test_mode]

# Board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan chains
set_input_delay {*}$clk_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester
set clk_in [get_ports {s_axis_tone_tdata[*] s_axis_tone_tuser[*] s_axis_tone_tlast s_axis_tone_tvalid m_axis_result_tready}]
set clk_out [get_ports {s_axis_tone_tready m_axis_result_tdata[*] m_axis_result_tlast m_axis_result_tvalid}]
set_input_delay {*}$clk_outside -max 4000 $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max 4000 $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi_outside -max 4000 $axil_in
set_input_delay {*}$axi_outside -min 0 $axil_in
set_output_delay {*}$axi_outside -max 4000 $axil_out
set_output_delay {*}$axi_outside -min 0 $axil_out

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# With test_mode high the reset pins reach the registers without
# synchronizers, and the tester holds them still while shifting. They stay
# asynchronous: bounded by one shift period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n as rst_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
