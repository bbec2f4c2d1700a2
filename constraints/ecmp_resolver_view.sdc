# Top, timing views
# The views are written without a driving cell on the inputs, which would
# otherwise count into every arc, the clock's included.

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
source [file join [file dirname [info script]] ecmp_resolver_ports.sdc]

# test_mode is static (0 in functional operation, 1 through a test), so it has
# no setup requirement. scan_en keeps its setup and hold arcs, which a shift
# mode at the chip checks at 10 ns.
set_false_path -setup -from [get_ports test_mode]
