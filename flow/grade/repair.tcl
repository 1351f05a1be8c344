# REBUFFER CHAINS
# At 8.0 ns the setup repair after the partition's tree strung 41 of its 45 rebuffer cells into two
# chains of buf_1 on side paths, which left one path at -1.16 ns. The chains go, and the paths are
# repaired again by sizing, as after placement.
proc after_setup_repair {parasitics margin} {
    remove_rebuffer_chains
    estimate_parasitics -$parasitics
    repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal
}

# HOLD AT THE LOADS
# The stock hold repair puts its delay cell on the driver's net when every load there misses hold,
# so a setup-critical path through the same driver pays for it too. Each hold miss here gets its
# delay cell in front of the latest pin of its shortest path whose setup slack pays for the cell:
# the endpoint itself where it can, else the branch of the short path that no setup-critical path
# shares. Misses that no pin can pay for are left to repair_timing -hold, which keeps the setup margin.
set hold_cells {
    sg13g2_buf_1 0.04 0.12
    sg13g2_dlygate4sd1_1 0.13 0.32
    sg13g2_dlygate4sd2_1 0.17 0.42
    sg13g2_dlygate4sd3_1 0.26 0.66
}

# The first cell of hold_cells whose fast delay covers need, as {master fast slow}, or empty.
proc hold_cell_for {need} {
    foreach {master fast slow} $::hold_cells {
        if {$fast >= $need} {
            return [list $master $fast $slow]
        }
    }
    return {}
}

# Path ends die with the first search after them, so their pins are read before any slack query,
# and every target is chosen before any cell goes in.
proc repair_hold_at_loads {margin setup_margin prefix} {
    sta::worst_slack -min
    set misses {}
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pins {}
        foreach point [lreverse [get_property $end points]] {
            set name [get_full_name [get_property $point pin]]
            if {[string match */* $name]} {
                lappend pins $name
            }
        }
        lappend misses [list [get_property $end slack] $pins]
    }
    sta::worst_slack -max
    set skipped 0
    set targets {}
    foreach miss $misses {
        lassign $miss slack pins
        set cell [hold_cell_for [expr {$margin - $slack}]]
        if {$cell eq ""} {
            set cell [lrange $::hold_cells end-2 end]
        }
        lassign $cell master fast slow
        set target ""
        foreach name $pins {
            if {[dict exists $targets $name]} {
                set target $name
                break
            }
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "input"} continue
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup - $slow >= $setup_margin} {
                set target $name
                dict set targets $name $master
                break
            }
        }
        if {$target eq ""} {
            incr skipped
        }
    }
    set count 0
    dict for {name master} $targets {
        incr count
        insert_buffer -buffer_cell $master -load_pins [get_pins $name] -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    }
    puts "HOLD $count delay cells at load pins, $skipped misses left to the hold repair"
}

proc before_hold_repair {margin setup_margin prefix} {
    repair_hold_at_loads $margin $setup_margin $prefix
}
