source [file dirname [info script]]/lib/levels.tcl

set insertion_limit 5.1
set skew_limit 0.7
set sram_offset_limit [levels::env SRAM_OFFSET_LIMIT_NS 0.0]
set rows {}
set sram_rows {}

if {![string is double -strict $sram_offset_limit]} {
    puts "CLOCK FAIL: SRAM_OFFSET_LIMIT_NS must be a number of ns, not '$sram_offset_limit'"
    exit 1
}

# SRAM READ OFFSET
# Each macro clock pin that launches read data is set against every register that its DOUT pins
# reach through logic. The offset is the clock pin's late arrival less the register's early one,
# with the derate on the clock path that both share given back as the timer's pessimism removal
# does. A positive offset is an SRAM clock later than its capture flop.
proc clock_offset {launch_pin capture_pin launch_steps capture_steps} {
    if {[lsearch -exact $launch_steps $launch_pin] < 0} {
        error "the read path from [get_full_name $launch_pin] does not start at that pin"
    }
    set credit 0.0
    foreach launch_step $launch_steps capture_step $capture_steps {
        if {$launch_step ne $capture_step} break
        set credit [expr {[get_property $launch_step arrival_max_rise] - [get_property $launch_step arrival_min_rise]}]
    }
    return [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_min_rise] - $credit}]
}

proc read_offsets {macro} {
    set offsets {}
    foreach clock_pin [get_pins -of_objects $macro -filter "is_register_clock == 1"] {
        foreach read [levels::sram_reads $clock_pin] {
            lassign $read capture_pin launch_steps capture_steps
            set offset [clock_offset $clock_pin $capture_pin $launch_steps $capture_steps]
            lappend offsets [list $offset [get_property $clock_pin lib_pin_name] [get_full_name [get_cells -of_objects $capture_pin]]]
        }
    }
    return $offsets
}

proc clock_report {} {
    set corner [levels::corner]
    levels::load_design $corner
    levels::read_sdc func
    set pin_arrival [levels::port_arrival core_clk]

    # SINKS
    # Every flop and SRAM clock pin on core_clk, by partition copy, then the level's own flops and
    # SRAMs, with the hardened blocks' pins at a top alone.
    set groups {}
    foreach pin [levels::clock_sinks core_clk] {
        set name [get_full_name $pin]
        set late [expr {[get_property $pin arrival_max_rise] - $pin_arrival}]
        set early [expr {[get_property $pin arrival_min_rise] - $pin_arrival}]
        if {[regexp {^(u_part[0-9]+)/} $name -> instance]} {
            set group $instance
        } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set group $levels::design/SRAMs
        } else {
            set group $levels::design/flops
        }
        dict lappend groups $group [list $late $early $name]
    }
    if {![dict size $groups]} {
        error "no flop or SRAM clock pin on core_clk"
    }
    set hardened [levels::hardened_instances]

    # INSERTION
    set failures 0
    set late {}
    set early {}
    foreach group [lsort [dict keys $groups]] {
        set members [lsort -real -index 0 [dict get $groups $group]]
        foreach member $members {
            lappend late [lindex $member 0]
            lappend early [lindex $member 1]
        }
        lassign [lindex $members end] worst - latest
        set row [format "CLOCK ROW %s %s %d %.3f %.3f %s" $corner $group [llength $members] [lindex $members 0 0] $worst $latest]
        puts $row
        lappend ::rows $row
        if {$worst > $::insertion_limit} {
            puts [format "CLOCK FAIL insertion %s %.3f ns over %.1f ns at %s" $group $worst $::insertion_limit $corner]
            incr failures
        }
    }
    foreach instance $hardened {
        set pin [get_pins $instance/core_clk]
        set arrival [expr {[get_property $pin arrival_max_rise] - $pin_arrival}]
        puts [format "CLOCK %s block pin %.3f ns at %s, insertion inside the block not seen at this level" $instance $arrival $corner]
    }

    # SKEW
    # Skew is the spread of the late arrivals over the whole block, and of the early ones.
    set late [lsort -real $late]
    set early [lsort -real $early]
    set late_skew [expr {[lindex $late end] - [lindex $late 0]}]
    set early_skew [expr {[lindex $early end] - [lindex $early 0]}]
    set skew [expr {max($late_skew, $early_skew)}]
    set row [format "CLOCK ROW %s skew %d %.3f %.3f %.3f" $corner [llength $late] $skew $late_skew $early_skew]
    puts $row
    lappend ::rows $row
    if {$skew > $::skew_limit} {
        puts [format "CLOCK FAIL skew %.3f ns over %.1f ns at %s" $skew $::skew_limit $corner]
        incr failures
    }

    # SRAM CLOCK AGAINST ITS CAPTURE FLOPS
    foreach macro [levels::sram_macros] {
        set name [get_full_name $macro]
        set offsets [lsort -real -index 0 [read_offsets $macro]]
        set flops [lsort -unique [lmap offset $offsets { lindex $offset 2 }]]
        if {![llength $flops]} {
            set row [format "CLOCK SRAM ROW %s %s 0 - - -" $corner $name]
            puts "CLOCK FAIL sram $name reads into no register at $corner"
            incr failures
        } else {
            lassign [lindex $offsets end] worst clock_pin flop
            set row [format "CLOCK SRAM ROW %s %s %d %.3f %s %s" $corner $name [llength $flops] $worst $clock_pin $flop]
            if {$worst > $::sram_offset_limit} {
                puts [format "CLOCK FAIL sram %s %s %.3f ns later than %s, over %.3f ns at %s" \
                    $name $clock_pin $worst $flop $::sram_offset_limit $corner]
                incr failures
            }
        }
        puts $row
        lappend ::sram_rows $row
    }

    if {[llength $hardened]} {
        puts "CLOCK FAIL [llength $hardened] hardened blocks hide their insertion: run flat with both levels"
        incr failures
    }
    return $failures
}

# TABLE
# One row a group with the least and greatest insertion at each corner, from the rows that the
# corners' sessions print, and the skew at each corner.
proc print_table {lines corners} {
    set rows {}
    set skews {}
    foreach line $lines {
        if {[regexp {^CLOCK ROW (\S+) skew (\d+) (\S+) (\S+) (\S+)$} $line -> corner sinks skew late early]} {
            dict set skews $corner [list $sinks $skew $late $early]
        } elseif {[regexp {^CLOCK ROW (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> corner group sinks least greatest latest]} {
            dict set rows $group $corner [list $sinks $least $greatest $latest]
        }
    }
    set missing 0
    puts [format "CLOCK core_clk insertion from the block pin in func, limit %.1f ns" $::insertion_limit]
    set header [format "CLOCK %-16s %6s" group sinks]
    foreach corner $corners {
        append header [format " %9s %9s" ${corner}_min ${corner}_max]
    }
    puts "$header  latest sink at [lindex $corners 0]"
    # Partition copies first, then the level's own flops and SRAMs.
    set order [lsort [lmap group [dict keys $rows] { expr {[string match u_part* $group] ? $group : [continue]} }]]
    lappend order {*}[lsort -dictionary [lmap group [dict keys $rows] { expr {[string match */* $group] ? $group : [continue]} }]]
    foreach group $order {
        set label [string map {/ " "} $group]
        set line ""
        set sinks ""
        set latest ""
        foreach corner $corners {
            if {![dict exists $rows $group $corner]} {
                puts "CLOCK FAIL $group has no result at $corner"
                incr missing
                append line [format " %9s %9s" - -]
                continue
            }
            lassign [dict get $rows $group $corner] sinks least greatest sink
            append line [format " %9.3f %9.3f" $least $greatest]
            if {$latest eq ""} {
                set latest $sink
            }
        }
        puts [format "CLOCK %-16s %6s%s  %s" $label $sinks $line $latest]
    }
    foreach corner $corners {
        if {![dict exists $skews $corner]} {
            puts "CLOCK FAIL no skew at $corner"
            incr missing
            continue
        }
        lassign [dict get $skews $corner] sinks skew late early
        puts [format "CLOCK skew %s %.3f ns over %d sinks (late %.3f, early %.3f), limit %.1f ns" \
            $corner $skew $sinks $late $early $::skew_limit]
    }
    return $missing
}

# One row a macro at each corner, with its worst capture flop.
proc print_sram_table {lines corners} {
    set rows {}
    foreach line $lines {
        if {[regexp {^CLOCK SRAM ROW (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> corner macro flops offset clock_pin flop]} {
            dict set rows $macro $corner [list $flops $offset $clock_pin $flop]
        }
    }
    set missing 0
    puts [format "CLOCK SRAM read clock offset in func, SRAM clock pin late less capture flop early with their common path credited, limit %.3f ns" $::sram_offset_limit]
    puts [format "CLOCK SRAM %-56s %-6s %6s %10s  %s" macro corner flops offset_ns "clock pin and worst capture flop"]
    foreach corner $corners {
        if {![llength [lsearch -all -regexp $lines "^CLOCK SRAM ROW $corner "]]} {
            puts "CLOCK FAIL no SRAM result at $corner"
            incr missing
        }
    }
    foreach macro [lsort -dictionary [dict keys $rows]] {
        foreach corner $corners {
            if {![dict exists $rows $macro $corner]} {
                puts "CLOCK FAIL sram $macro has no result at $corner"
                incr missing
                continue
            }
            lassign [dict get $rows $macro $corner] flops offset clock_pin flop
            if {[string is double -strict $offset]} {
                set offset [format %.3f $offset]
            }
            puts [format "CLOCK SRAM %-56s %-6s %6d %10s  %s %s" $macro $corner $flops $offset $clock_pin $flop]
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
            if {[string match "CLOCK ROW *" $line] || [string match "CLOCK SRAM ROW *" $line]} {
                lappend lines $line
            } elseif {[string match "CLOCK FAIL*" $line] || [string match "CLOCK u_part* block pin *" $line]} {
                puts $line
            }
        }
        if {$status} {
            set failed 1
        }
    }
    if {[print_table $lines {slow fast}]} {
        set failed 1
    }
    if {[print_sram_table $lines {slow fast}]} {
        set failed 1
    }
    puts [expr {$failed ? "CLOCK FAIL" : "CLOCK PASS"}]
    exit $failed
}
set failed [catch {clock_report} failures]
if {!$failed && [print_table $rows [list [levels::env CORNER]]]} {
    incr failures
}
if {!$failed && [print_sram_table $sram_rows [list [levels::env CORNER]]]} {
    incr failures
}
if {$failed} {
    puts "CLOCK FAIL: $failures"
    exit 1
}
if {$failures} {
    puts "CLOCK FAIL ($failures)"
    exit 1
}
puts "CLOCK PASS"
exit 0
