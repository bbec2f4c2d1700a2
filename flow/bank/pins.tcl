# Bank pins
# Every pin stands on the south edge, on M5, which the top reaches from the
# channel below the bank; two tracks apart for access from both sides.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:*
