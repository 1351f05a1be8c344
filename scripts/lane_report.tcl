source [file dirname [info script]]/lib/levels.tcl

set lanes {0 1 2 3}
set lane_word_bits 13
set spread_limit 0.5
set rows {}

# Worst slack and the endpoints of the paths from the lane ports.
proc lane_paths {ports delay} {
    set worst ""
    set endpoints {}
    foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        lappend endpoints [get_property $path endpoint]
    }
    return [list $worst $endpoints]
}

proc lane_report {} {
    set corner [levels::corner]
    levels::load_design $corner
    levels::read_sdc func
    set failures 0
    foreach lane $::lanes {
        set clock rx_clk$lane
        set ports [get_ports "lane${lane}_valid lane${lane}_data[*]"]
        if {[llength $ports] != $::lane_word_bits} {
            error "lane $lane has [llength $ports] ports, not $::lane_word_bits"
        }

        # CAPTURE FLOPS
        # Each lane port drives its capture flop's data pin with no logic between them.
        lassign [lane_paths $ports max] setup endpoints
        lassign [lane_paths $ports min] hold
        if {$setup eq "" || $hold eq ""} {
            error "lane $lane: no constrained path from the lane ports"
        }
        set flops {}
        set clock_pins {}
        foreach pin $endpoints {
            set cell [get_cells -of_objects $pin]
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
            if {![llength $clock_pin]} {
                error "lane $lane: [get_full_name $pin] is no flop's data pin"
            }
            lappend flops [get_full_name $cell]
            lappend clock_pins {*}$clock_pin
        }
        set flops [lsort -unique $flops]
        if {[llength $flops] != $::lane_word_bits} {
            puts "LANE FAIL lane $lane reaches [llength $flops] capture flops, not $::lane_word_bits"
            incr failures
        }

        # ARRIVAL SPREAD
        set late {}
        set early {}
        foreach pin $clock_pins {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        set late [lsort -real $late]
        set early [lsort -real $early]
        set spread [expr {max([lindex $late end] - [lindex $late 0], [lindex $early end] - [lindex $early 0])}]
        set port_arrival [levels::port_arrival $clock]
        set insertion [expr {[lindex $late end] - $port_arrival}]

        set row [format "LANE ROW %d %s %d %.3f %.3f %.3f %.3f" $lane $corner [llength $flops] $setup $hold $spread $insertion]
        puts $row
        lappend ::rows $row
        if {$setup < 0} {
            puts [format "LANE FAIL lane %d setup %.3f ns at %s" $lane $setup $corner]
            incr failures
        }
        if {$hold < 0} {
            puts [format "LANE FAIL lane %d hold %.3f ns at %s" $lane $hold $corner]
            incr failures
        }
        if {$spread > $::spread_limit} {
            puts [format "LANE FAIL lane %d spread %.3f ns over %.1f ns at %s" $lane $spread $::spread_limit $corner]
            incr failures
        }
    }
    return $failures
}

# TABLES
# One table a lane, with a row for each corner, from the rows that the corners' sessions print.
proc print_tables {lines corners} {
    set rows {}
    foreach line $lines {
        if {[regexp {^LANE ROW (\d+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> lane corner flops setup hold spread insertion]} {
            dict set rows $lane $corner [list $flops $setup $hold $spread $insertion]
        }
    }
    set missing 0
    foreach lane $::lanes {
        puts [format "LANE %d in func, capture flops on rx_clk%d, spread limit %.1f ns" $lane $lane $::spread_limit]
        puts [format "LANE %d   %-8s %6s %10s %10s %10s %13s" $lane corner flops setup_ns hold_ns spread_ns insertion_ns]
        foreach corner $corners {
            if {![dict exists $rows $lane $corner]} {
                puts "LANE FAIL lane $lane has no result at $corner"
                incr missing
                continue
            }
            lassign [dict get $rows $lane $corner] flops setup hold spread insertion
            puts [format "LANE %d   %-8s %6d %10.3f %10.3f %10.3f %13.3f" $lane $corner $flops $setup $hold $spread $insertion]
        }
    }
    return $missing
}

# Without CORNER, each corner runs in a session of its own.
if {[levels::env CORNER] eq ""} {
    set failed 0
    set lines {}
    foreach result [levels::each_session {{CORNER slow} {CORNER fast}}] {
        lassign $result setting status output
        foreach line [split $output "\n"] {
            if {[string match "LANE ROW *" $line]} {
                lappend lines $line
            } elseif {[string match "LANE FAIL*" $line]} {
                puts $line
            }
        }
        if {$status} {
            set failed 1
        }
    }
    if {[print_tables $lines {slow fast}]} {
        set failed 1
    }
    puts [expr {$failed ? "LANE FAIL" : "LANE PASS"}]
    exit $failed
}
set failed [catch {lane_report} failures]
if {!$failed && [print_tables $rows [list [levels::env CORNER]]]} {
    incr failures
}
if {$failed} {
    puts "LANE FAIL: $failures"
    exit 1
}
if {$failures} {
    puts "LANE FAIL ($failures)"
    exit 1
}
puts "LANE PASS"
exit 0
