# Top interfaces, crossings and derates

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# request lanes
set lane_inputs [get_ports {req_valid* req_group* req_size* req_hash* req_tag*}]
set_input_delay {*}$core_side -max $lane_budget $lane_inputs
set_input_delay {*}$core_side -min 0 $lane_inputs
set_output_delay {*}$core_side -max $lane_budget [get_ports req_credit*]
set_output_delay {*}$core_side -min 0 [get_ports req_credit*]

# result lanes
set_output_delay {*}$core_side -max $lane_budget [get_ports {res_valid* res_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {res_valid* res_data*}]
set_input_delay {*}$core_side -max $lane_budget [get_ports res_ready*]
set_input_delay {*}$core_side -min 0 [get_ports res_ready*]

# AXI read address and data
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$core_side -max $axi_budget $axi_inputs
set_input_delay {*}$core_side -min 0 $axi_inputs
set_output_delay {*}$core_side -max $axi_budget $axi_outputs
set_output_delay {*}$core_side -min 0 $axi_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max $apb_budget $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $apb_budget $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# test
# Chains 0 to 18 shift on clk and chain 19 on pclk. scan_en and test_mode are
# timed against clk here, and their paths into the pclk domain fall under the
# crossing bound below; the shift mode adds a delay of scan_en against pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -max $test_budget [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_side -max $apb_test_budget [get_ports {scan_in[19]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_side -max $apb_test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[19]}]

# resets
# rst_n and presetn are asynchronous at the pins and each meets a two-flop
# synchronizer, so they get a bound instead of a budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the reset pin at any time, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]
# As for rst_n, in the pclk domain.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# presetn gets no hold check either, for the same reason.
set_false_path -hold -from [get_ports presetn]

# clock crossing
# clk and pclk meet only at two-flop synchronizers and at command registers
# that a synchronized request qualifies. Each crossing is bounded by one clk
# period, which keeps its wires short, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers take crossing data at any time, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same from the APB side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks' views are written one corner at a time from the routed bank,
# whose memory delays already carry their own derate, so they get none here.
