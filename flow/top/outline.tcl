# Outline and channels of the top

# The L is five square tiles of 192 um: a 576 x 384 um bounding box (3:2)
# without its north-east notch (x 384 to 576, y 192 to 384), which belongs to
# the chip's statistics-counter block.
set tile 192.0
set die_width [expr {3 * $tile}]
set die_height [expr {2 * $tile}]
set notch_x [expr {2 * $tile}]
set notch_y $tile

# channels
set strip 18.0
set channel 12.0
set bank_gap 12.0
