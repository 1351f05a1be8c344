source [file dirname [info script]]/lib/levels.tcl

set slew_corners {slow typical fast}
set modes {func shift}
set regions {top u_part0 u_part1 u_part2 u_part3}
# Sign-off's clock pin slew at typical, and the slew at which the SRAM clock-to-output figures hold
set clock_pin_limit 0.150
set sram_limit 0.200
# A flat read of both levels holds about 38,000 clock pins in either mode.
set pin_floor 30000

# One line for a rule with its three pins of least headroom, and a FAIL line for the pins over.
# Each item is {slew limit pin}.
proc judge {rule corner mode items} {
    if {![llength $items]} {
        error "no pin for the $rule rule"
    }
    set ranked [lsort -real -decreasing -index 0 [lmap item $items { linsert $item 0 [expr {[lindex $item 0] - [lindex $item 1]}] }]]
    set worst [lmap item [lrange $ranked 0 2] { format "%.3f of %.3f %s" {*}[lrange $item 1 end] }]
    puts "CLOCK_SLEW $corner $mode $rule [llength $items] pins, slew of limit in ns at the least headroom: [join $worst {, }]"
    set over [lmap item $ranked { expr {[lindex $item 0] > 0 ? $item : [break]} }]
    if {[llength $over]} {
        lassign [lindex $over 0] excess slew limit pin
        puts [format "CLOCK_SLEW FAIL %s %s %s at %s: %.3f ns of %.3f ns, %d pins over their limit" \
            $rule $corner $mode $pin $slew $limit [llength $over]]
        return [list $rule]
    }
    return {}
}

proc clock_slew {} {
    lassign [levels::load_flat $::modes $::slew_corners] corner mode

    # CLOCK NETWORK
    # Every pin that a clock passes through its tree, gates and muxes to the register and macro
    # clock pins, in the top and in each partition copy.
    set slews {}
    set counts {}
    foreach region $::regions {
        dict set counts $region 0
    }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set name [get_full_name $pin]
        dict set slews $name [get_property $pin slew_max]
        set region top
        regexp {^(u_part[0-9]+)/} $name -> region
        dict incr counts $region
    }
    puts "CLOCK_SLEW $corner $mode [dict size $slews] clock pins ([join [lmap {region count} $counts { list $region $count }] {, }])"
    dict for {region count} $counts {
        if {!$count} {
            error "no clock pin in $region"
        }
    }
    if {[dict size $slews] < $::pin_floor} {
        error "[dict size $slews] clock pins, fewer than $::pin_floor"
    }

    # REGISTER, CLOCK GATE AND MACRO CLOCK PINS AT TYPICAL
    set failures {}
    if {$corner eq "typical"} {
        set pins [all_registers -clock_pins]
        foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
            lappend pins {*}[get_pins -of_objects $gate -filter "direction == input"]
        }
        set items {}
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $slews $name]} {
                lappend items [list [dict get $slews $name] $::clock_pin_limit $name]
            }
        }
        lappend failures {*}[judge clock_pin $corner $mode $items]
    }

    # SRAM CLOCKS AND THEIR CAPTURE FLOPS AT SLOW
    if {$corner eq "slow"} {
        set names {}
        foreach macro [levels::sram_macros] {
            set captures 0
            foreach pin [get_pins -of_objects $macro -filter "is_register_clock == 1"] {
                if {![sta::is_clock $pin]} continue
                lappend names [get_full_name $pin]
                foreach read [levels::sram_reads $pin] {
                    lappend names [get_full_name [lindex $read 0]]
                    incr captures
                }
            }
            if {!$captures} {
                error "[get_full_name $macro] reads into no register in $mode"
            }
        }
        set items {}
        foreach name [lsort -unique $names] {
            if {![dict exists $slews $name]} {
                error "$name is on no clock path in $mode"
            }
            lappend items [list [dict get $slews $name] $::sram_limit $name]
        }
        lappend failures {*}[judge sram $corner $mode $items]
    }

    # LIBERTY LIMITS
    # The SDCs set no slew limit, so the timer's limit for a pin is its Liberty max_transition.
    set limits {}
    foreach line [split [levels::capture {report_check_types -max_slew -max_count 100000000 -no_line_splits -digits 4}] "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit]} {
            dict set limits $pin $limit
        } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$} $line]} {
            error "unparsed line in the slew report: $line"
        }
    }
    set items {}
    set unlimited {}
    dict for {name slew} $slews {
        if {[dict exists $limits $name]} {
            lappend items [list $slew [dict get $limits $name] $name]
        } else {
            lappend unlimited $name
        }
    }
    if {[llength $unlimited]} {
        error "[llength $unlimited] clock pins without a Liberty max_transition, for example [lrange $unlimited 0 2]"
    }
    lappend failures {*}[judge liberty $corner $mode $items]
    return $failures
}

# Without MODE and CORNER, each pair runs in a session of its own.
if {[levels::env MODE] eq "" && [levels::env CORNER] eq ""} {
    set settings {}
    foreach corner $slew_corners {
        foreach mode $modes {
            lappend settings [list CORNER $corner MODE $mode]
        }
    }
    set failures {}
    foreach result [levels::each_session $settings] {
        lassign $result setting status output
        set reason [lindex [split [string trim $output] "\n"] end]
        foreach line [split $output "\n"] {
            if {[regexp {^CLOCK_SLEW FAIL: (.*)$} $line -> reason]} continue
            if {[string match "CLOCK_SLEW *" $line] && $line ne "CLOCK_SLEW PASS"} {
                puts $line
            }
        }
        if {$status} {
            lappend failures "$reason at [dict values $setting]"
        }
    }
    if {[llength $failures]} {
        puts "CLOCK_SLEW FAIL: [join $failures {; }]"
        exit 1
    }
    puts "CLOCK_SLEW PASS"
    exit 0
}
if {[catch {clock_slew} failures]} {
    puts "CLOCK_SLEW FAIL: $failures"
    exit 1
}
if {[llength $failures]} {
    puts "CLOCK_SLEW FAIL: [join $failures {, }]"
    exit 1
}
puts "CLOCK_SLEW PASS"
exit 0
