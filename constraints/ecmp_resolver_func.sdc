# Top, functional mode

set clk_period 900
set pclk_period 5000
source [file join [file dirname [info script]] ecmp_resolver_clock.sdc]

# Scan and test are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set lane_budget 405
set axi_budget 495
set apb_budget 2000
# Test ports have no budget of the specification's outside shift mode. They
# get 100 ps here, because scan_en and the chains cross the whole L and only
# have to work at the 10 ns shift period.
set test_budget 100
set apb_test_budget 2500

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_resolver_ports.sdc]
