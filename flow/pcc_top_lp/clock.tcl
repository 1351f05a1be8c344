source flow/pcc_top/clock.tcl
source flow/grade/repair.tcl

# SRAM CLOCKS
set sram_read_pins {A_DOUT}
source flow/grade/sram_clock.tcl
set sram_branch_buffer sg13g2_buf_16
set sram_capture_buffer sg13g2_buf_8

# LEAF SIZES
# The tree builder drives every leaf with a buf_16, whose slew at slow is about 45 ps into eight
# flops. Each leaf of the own tree gets the smallest buffer whose slew at slow stays within 80% of
# the 150 ps clock-pin limit, since routed nets carry more load than the tree stage estimates. The
# SRAM subtrees keep their sizes for the macros' 0.2 ns clock slew, and the trunks stay strong.
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_slew_limit 0.120

proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc size_clock_leaves {} {
    update_arrivals
    set sizes {}
    foreach group [own_sink_groups slow] {
        lassign $group net driver inner sinks
        if {$inner || $driver eq "" || [string match clock_* [$driver getName]]} continue
        set original [$driver getMaster]
        if {[lsearch -exact $::leaf_buffers [$original getName]] < 0} continue
        set chosen $original
        foreach name $::leaf_buffers {
            set master [[ord::get_db] findMaster $name]
            $driver swapMaster $master
            if {[worst_sink_slew $net] <= $::leaf_slew_limit} {
                set chosen $master
                break
            }
            $driver swapMaster $original
        }
        dict incr sizes [$chosen getName]
    }
    puts "CLOCK leaves sized: $sizes"
}

rename trim_clock_skew trim_clock_skew_sized_alone
proc trim_clock_skew {} {
    size_clock_leaves
    trim_clock_skew_sized_alone
}
