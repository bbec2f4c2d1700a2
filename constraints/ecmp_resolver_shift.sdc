# Top, scan shift mode

set clk_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] ecmp_resolver_clock.sdc]

# Shift holds the scan enable and opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Every port gets 4 ns of the 10 ns shift period.
set lane_budget 4000
set axi_budget 4000
set apb_budget 4000
set test_budget 4000
set apb_test_budget 4000

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_resolver_ports.sdc]
