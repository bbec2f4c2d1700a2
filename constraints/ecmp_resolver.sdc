# Top, flow constraints
# scan_en and test_mode stay free here, so that repair sees shift paths as well.

set clk_period 900
set pclk_period 5000
source [file join [file dirname [info script]] ecmp_resolver_clock.sdc]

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

# scan_en and test_mode are constants in functional mode and change only while
# the chains shift at 10 ns, where the shift constraints time them. Here they
# stay free for hold repair of the shift paths, and their setup at 900 ps
# across the whole L is not a real requirement.
set_false_path -setup -from [get_ports {scan_en test_mode}]
