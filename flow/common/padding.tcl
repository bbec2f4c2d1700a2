# Placement padding
# Every cell with five or more signal pins, and every scan flop and clock gate
# whatever its count, keeps one free site on each side. The masters are found
# from the libraries, and the padding must be set again before each legalization.

set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        set cell [get_lib_cells -quiet */[$master getName]]
        set gate [expr {$cell ne "" && [get_property [lindex $cell 0] is_clock_gate]}]
        set scan [expr {[$master findMTerm SI] ne "NULL"}]
        if {$signal_pins >= 5 || $gate || $scan} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: [llength $padded] masters"
