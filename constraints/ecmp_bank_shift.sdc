# Bank partition, scan shift mode

set clock_period 10000
source [file join [file dirname [info script]] ecmp_bank_clock.sdc]

# test_mode at 1 opens every clock gate, whose test enable (scan_en |
# test_mode) is then 1. scan_en stays free, so that its paths from the port to
# the scan enable of every scan flop get setup and hold checks at the 10 ns
# shift clock, and the flops' functional inputs are timed at it as well.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_bank_ports.sdc]
