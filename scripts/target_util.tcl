# Shared by the layout target scripts

set failures 0
proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}
proc pass {rule text} {
    puts "PASS $rule: $text"
}
proc finish {name} {
    if {$::failures} {
        puts "$name: $::failures failures"
        exit 1
    }
    puts "$name: passed"
    exit 0
}

# Every named input must be readable, or the run stops with a failure.
proc require_files {name files} {
    set missing 0
    foreach file $files {
        if {$file eq "" || ![file readable $file]} {
            fail inputs "$file cannot be read"
            incr missing
        }
    }
    if {$missing} {
        finish $name
    }
}

proc read_layout {def} {
    foreach lef $::env(TARGETS_LEFS) {
        read_lef $lef
    }
    read_def $def
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# physical-only cells: fill and decap, which may stand anywhere, and taps
proc is_spacer {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}
proc is_tap {master} {
    return [expr {[$master getType] eq "CORE_WELLTAP"}]
}
