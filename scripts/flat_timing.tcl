source [file dirname [info script]]/lib/levels.tcl

set modes {func shift}
set report_dir [levels::env REPORT_DIR build/checks/flat_timing]

# Worst slack of the endpoints in each copy of the partition and in the top's own logic.
proc region_slacks {delay} {
    set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
    set worst {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin $property]
        if {$slack eq "" || abs($slack) > 1e20} continue
        set region top
        regexp {^(u_part[0-9]+)/} [get_full_name $pin] -> region
        if {![dict exists $worst $region] || $slack < [dict get $worst $region]} {
            dict set worst $region $slack
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {![dict exists $worst top] || $slack < [dict get $worst top]} {
            dict set worst top $slack
        }
    }
    return $worst
}

proc flat_timing {} {
    lassign [levels::load_flat $::modes] corner mode

    file mkdir $::report_dir
    set report $::report_dir/${mode}_$corner.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

    set failures 0
    foreach delay {max min} check {setup hold} {
        set wns [sta::worst_slack -$delay]
        set tns [sta::total_negative_slack -$delay]
        set regions [region_slacks $delay]
        set text {}
        foreach region [lsort [dict keys $regions]] {
            lappend text [format "%s %.3f" $region [dict get $regions $region]]
        }
        puts [format "FLAT %-5s %-4s %-5s wns %8.3f ns  tns %10.3f ns  (%s)" $mode $corner $check $wns $tns [join $text ", "]]
        if {$wns < 0} {
            puts [format "FLAT FAIL %s %s %s wns %.3f ns, paths in %s" $mode $corner $check $wns $report]
            incr failures
        }
    }
    return $failures
}

# Without MODE and CORNER, each pair runs in a session of its own.
if {[levels::env MODE] eq "" && [levels::env CORNER] eq ""} {
    set settings {}
    foreach mode $modes {
        foreach corner $::corners {
            lappend settings [list MODE $mode CORNER $corner]
        }
    }
    set failed 0
    foreach result [levels::each_session $settings] {
        lassign $result setting status output
        set printed 0
        foreach line [split $output "\n"] {
            if {[string match FLAT* $line] && ![string match "FLAT PASS*" $line]} {
                puts $line
                incr printed
            }
        }
        if {$status} {
            set failed 1
            if {!$printed} {
                puts "FLAT FAIL $setting: [lindex [split [string trim $output] "\n"] end]"
            }
        }
    }
    puts [expr {$failed ? "FLAT FAIL" : "FLAT PASS"}]
    exit $failed
}
if {[catch {flat_timing} failures]} {
    puts "FLAT FAIL: $failures"
    exit 1
}
if {$failures} {
    puts "FLAT FAIL ($failures)"
    exit 1
}
puts "FLAT PASS"
exit 0
