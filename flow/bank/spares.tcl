# Bank spare-cell settings

# The bank's registers fill the core between the two memory columns and the
# interface rows under the slice column, about 70 x 150 um. Tiles of at most
# 36 x 16 um give two columns of ten clusters, whose centres stand about
# 9 um from either column's pin edge. The nearest cluster is then at most
# about half a tile away, some 25 um, within the 40 um of the specification.
set spare_pitch {36 16}
set spare_min_registers 10

# A cluster's point keeps 2 um from the ends of its row and 5 um from every
# memory, beyond the 2.16 um band at the pins that is kept for hold buffers.
set spare_clearance 2.0
set spare_macro_clearance 5.0
# The memories' pin edges keep 8 um, beyond the 2.16 um band at the pins
# that is held for hold buffers.
set spare_pin_clearance 8.0
set spare_zone_clearance 0.0

# The bank has no zone closed to spares beyond its memories.
proc spare_blocked_zones {block} {
    return {}
}
