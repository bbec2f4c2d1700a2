# Bank partition, flow constraints
# scan_en and test_mode stay free here, so that repair sees shift paths as well.

set clock_period 900
source [file join [file dirname [info script]] ecmp_bank_clock.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_bank_ports.sdc]

# scan_en and test_mode are constants in functional mode and change only while
# the chains shift at 10 ns, where the shift constraints time them. Here they
# stay free for hold repair of the shift paths, and their setup against the
# 900 ps clock is not a real requirement.
set_false_path -setup -from [get_ports {scan_en test_mode}]
