# Top pins
# Request and result lanes stand on the hub's west edge, facing the pipeline,
# one stretch of 62 um per lane with lane 0 southmost. AXI, APB, clocks,
# resets and test ports stand on the hub's south edge. The north and east
# edges, the notch edges, the west edge of the north-west tile and the south
# edge under the banks get no pins. The core clock enters where the south
# strip begins, at the hub's east side.
#
# The pins are part of the block's interface and stay where Release 1.1 put
# them (its routed top, whose pins are also Release 1.0's). Then they were
# placed by placement inside the stretches above; since a new netlist or
# placement would move them, every signal pin is now placed at its released
# centre, layer and size from flow/top/pin_places.tcl, which
# scripts/pin_places.py wrote from that layout. The stage that places cells
# runs this file again, which changes nothing.
source $level_dir/pin_places.tcl
