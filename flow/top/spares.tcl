# Top spare-cell settings

# The top's registers lie in the hub tile, the south strip, the channel
# between the rows and the strip above the upper row. Tiles of 48 um over
# their bounding box give a cluster to each tile that holds ten registers or
# more; the nearest cluster is then at most about one tile away, within the
# 60 um of the specification.
set spare_pitch {48 48}
set spare_min_registers 10

# A cluster's point keeps 2 um from the ends of its row and from the banks,
# and 5 um from the blocked zones, so that its cells, which reach about 3 um
# either side of it, stay out of them.
set spare_clearance 2.0
set spare_macro_clearance 2.0
# The banks' pin edges keep 8 um, so that a cluster in the south strip
# stands in its lower half, away from the pins of the lower row, where the
# strip's wires turn up to the banks and its global route is fullest. In the
# channel between the rows, whose 12 um face the upper row's pins, that
# leaves a cluster the 2 um over the lower row.
set spare_pin_clearance 8.0
set spare_zone_clearance 5.0

# Blocked zones, in um: the mouths of the south strip and of the channel
# between the rows. Every wire from the hub to the lower row and to the banks
# of the north-middle tile passes there, and the global route is already
# about full at the south strip's mouth. Both lie in front of bank 4's west
# edge, from 14 um west of it to 2 um east, the strip's from the core's
# south edge to the lower row's foot, the channel's between the rows.
set spare_mouth_west 14.0
set spare_mouth_east 2.0

proc spare_blocked_zones {block} {
    set dbu [$block getDbUnitsPerMicron]
    set bank4 [[$block findInst u_bank4] getBBox]
    set bank2 [[$block findInst u_bank2] getBBox]
    set core [$block getCoreArea]
    set west [expr {double([$bank4 xMin]) / $dbu - $::spare_mouth_west}]
    set east [expr {double([$bank4 xMin]) / $dbu + $::spare_mouth_east}]
    return [list \
        [list south_strip_mouth $west [expr {double([$core yMin]) / $dbu}] $east [expr {double([$bank4 yMin]) / $dbu}]] \
        [list channel_mouth $west [expr {double([$bank4 yMax]) / $dbu}] $east [expr {double([$bank2 yMin]) / $dbu}]]]
}
