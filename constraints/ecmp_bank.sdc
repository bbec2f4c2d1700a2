# Bank partition, flow constraints
# scan_en and test_mode stay free here, so that repair sees shift paths as well.

set clock_period 900
source [file join [file dirname [info script]] ecmp_bank_clock.sdc]
source [file join [file dirname [info script]] ecmp_bank_ports.sdc]
