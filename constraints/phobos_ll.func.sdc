# Phobos-LL functional mode (ps, fF)

# link clock
create_clock -name link_clk -period 888.8 [get_ports link_clk]
set_clock_uncertainty -setup 25 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]

# AHB clock, asynchronous to link_clk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Functional mode holds the test controls low: both clock muxes pass their functional
# clock and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 3 [get_ports phy_tx_data*]
set_load 10 [get_ports {tl_rx_data* tl_rx_valid* tl_rx_sop* tl_rx_eop* tl_tx_ready}]
set_load 5 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out*}]

# derates, wider on the macros, which have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# PHY interface
set outside [at_mean_arrival link_clk]
set phy_inputs [get_ports {phy_rx_data* phy_rx_valid phy_tx_ready}]
set_input_delay {*}$outside -max 315 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 315 [get_ports phy_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_data*]

# transaction layer interface
set tl_inputs [get_ports {tl_tx_data* tl_tx_valid* tl_tx_sop* tl_tx_eop* tl_rx_ready}]
set tl_outputs [get_ports {tl_rx_data* tl_rx_valid* tl_rx_sop* tl_rx_eop* tl_tx_ready}]
set_input_delay {*}$outside -max 445 $tl_inputs
set_input_delay {*}$outside -min 0 $tl_inputs
set_output_delay {*}$outside -max 445 $tl_outputs
set_output_delay {*}$outside -min 0 $tl_outputs

# Scan ports idle in this mode. Chains 0 to 14 hold link_clk registers and chain 15
# the hclk registers, so each pair is timed against its chain's clock at 40% of it.
set link_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set link_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 355 $link_scan_inputs
set_input_delay {*}$outside -min 0 $link_scan_inputs
set_output_delay {*}$outside -max 355 $link_scan_outputs
set_output_delay {*}$outside -min 0 $link_scan_outputs

# scan_clk is idle in this mode and stops at the clock muxes. It gets the scan ports'
# budget only so that no input stands untimed.
set_input_delay {*}$outside -max 355 [get_ports scan_clk]
set_input_delay {*}$outside -min 0 [get_ports scan_clk]

# AHB interface, hresetn included
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
set_input_delay {*}$outside -max 800 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# link reset
# link_rst_n is asynchronous. Its zero input delay only gives the path a start, and the
# bound below sets its length: one link_clk period into the first stage of the reset
# synchronizer, which resolves any hold miss.
set_input_delay 0 -clock link_clk [get_ports link_rst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports link_rst_n] -to [get_cells u_link_reset_sync.stage1_q]
set_false_path -hold -from [get_ports link_rst_n] -to [get_cells u_link_reset_sync.stage1_q]

# hclk to link_clk
# The configuration shadow holds while the link side loads it, which happens only once
# the synchronized acknowledge is up, so its paths need only a bound and no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_cells u_ahb_regs.cfg_shadow_q*] -to [get_clocks link_clk]
set_false_path -hold -from [get_cells u_ahb_regs.cfg_shadow_q*] -to [get_clocks link_clk]
# The acknowledges enter the link domain through two-flop synchronizers.
set_max_delay 888.8 -ignore_clock_latency -from [get_cells {u_ahb_regs.cfg_ack_q u_ahb_regs.status_ack_q}] -to [get_cells {u_ahb_regs.u_cfg_ack_sync.stage1_q u_ahb_regs.u_status_ack_sync.stage1_q}]
set_false_path -hold -from [get_cells {u_ahb_regs.cfg_ack_q u_ahb_regs.status_ack_q}] -to [get_cells {u_ahb_regs.u_cfg_ack_sync.stage1_q u_ahb_regs.u_status_ack_sync.stage1_q}]

# link_clk to hclk
# The status snapshot holds while the hclk side captures it on its synchronized request.
# Its event bits take the name of the net that reads them (snapshot_events).
set_max_delay 888.8 -ignore_clock_latency -from [get_cells {u_ahb_regs.snapshot_q* u_ahb_regs.snapshot_events*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_ahb_regs.snapshot_q* u_ahb_regs.snapshot_events*}] -to [get_clocks hclk]
# The requests enter the hclk domain through two-flop synchronizers.
set_max_delay 888.8 -ignore_clock_latency -from [get_cells {u_ahb_regs.cfg_req_q u_ahb_regs.status_req_q}] -to [get_cells {u_ahb_regs.u_cfg_req_sync.stage1_q u_ahb_regs.u_status_req_sync.stage1_q}]
set_false_path -hold -from [get_cells {u_ahb_regs.cfg_req_q u_ahb_regs.status_req_q}] -to [get_cells {u_ahb_regs.u_cfg_req_sync.stage1_q u_ahb_regs.u_status_req_sync.stage1_q}]
# The link reset enters the hclk domain through a two-flop synchronizer. Its register
# takes the name of the net it drives, so the bound names the synchronizer alone.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks link_clk] -to [get_cells u_ahb_regs.u_link_reset_sync.stage1_q]
set_false_path -hold -from [get_clocks link_clk] -to [get_cells u_ahb_regs.u_link_reset_sync.stage1_q]
# The link-up state enters the same way, for the LINK_DOWN that a link reset raises.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks link_clk] -to [get_cells u_ahb_regs.u_link_up_sync.stage1_q]
set_false_path -hold -from [get_clocks link_clk] -to [get_cells u_ahb_regs.u_link_up_sync.stage1_q]
