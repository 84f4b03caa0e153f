# vpu_cluster, functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1017.253 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Hold the cluster in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets on core_clk
set core_outside [at_mean_arrival core_clk]
set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] \
  axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid \
  axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] \
  axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$core_outside -max 460 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 460 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -max 410 $cmd_inputs
set_input_delay {*}$core_outside -min 0 $cmd_inputs
set_output_delay {*}$core_outside -max 410 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

set_input_delay {*}$core_outside -max 510 [get_ports cmp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cmp_ready]
set_output_delay {*}$core_outside -max 510 [get_ports {cmp_valid cmp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cmp_valid cmp_data[*]}]

# Bits 0 to 15 of the scan ports serve the lanes and 16 to 18 the top, all on core_clk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] \
  scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] \
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 510 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 510 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# Port budgets on ring_clk; bit 19 of the scan ports is the ring chain
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

set_input_delay {*}$ring_outside -max 510 [get_ports scan_in[19]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[19]]
set_output_delay {*}$ring_outside -max 510 [get_ports scan_out[19]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[19]]

# Crossings between ring_clk and core_clk pass through two-flop synchronizers, or carry data held stable until
# a synchronized request has passed. Bound each to one core_clk period, so held data settles before the request
# that qualifies it, and drop hold, which has no meaning between asynchronous clocks.
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# core_rst_n and ring_rst_n are asserted asynchronously and released through two-flop reset synchronizers
# (Nottoway-VPU interface, Reset behaviour), ring_rst_n on both clocks, so they are asynchronous inputs. Their
# budgets count from the clock's edge at its port rather than from the registers' mean arrival, since the bounds
# below leave clock latency out, and a budget from the mean arrival would carry that latency into the arrival.
# Each keeps a bound of one period of its clock from the port, and has no hold or removal check, which has no
# meaning for an input that the clock does not launch.
set_input_delay -clock core_clk -max 510 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk -max 510 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The AXI valid and ready outputs fall through the reset synchronizer's asynchronous clear, without a clock
# edge. OpenSTA leaves clear arcs untimed by default, so they are enabled for this path to exist. Bound the
# path from core_rst_n at two core_clk periods, of which the two port budgets take 970 ps; the bound leaves out
# clock latency, so the output's budget counts from the clock's edge at the port, like the reset's.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 2034.506 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {axi_awvalid axi_wvalid \
  axi_bready axi_arvalid axi_rready}]
