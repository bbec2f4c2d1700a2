# Bank partition, flow constraints
# scan_en and test_mode stay free here, so that repair sees shift paths as well.

set clock_period 900
source [file join [file dirname [info script]] ecmp_bank_clock.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_bank_ports.sdc]

# Neither scan_en nor test_mode has to meet the 900 ps clock. scan_en is 0 in
# functional operation and switches only while test_mode is 1, at the 10 ns
# shift clock, where the shift mode's sign-off constraints time its setup and
# hold. test_mode is static (0 in functional operation, 1 through a test) and
# has no path in either sign-off mode. Here both stay free for hold repair of
# the shift paths and of the scan enable.
set_false_path -setup -from [get_ports {scan_en test_mode}]
