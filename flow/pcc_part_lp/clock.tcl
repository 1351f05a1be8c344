source flow/pcc_part/clock.tcl
source flow/grade/repair.tcl

# SRAM CLOCKS
set sram_read_pins {A_DOUT}
source flow/grade/sram_clock.tcl

# CLOCK TREE
# The stock tree builder balances the gated branches against the free registers with chains of
# delay buffers, and its branches cross the macro column, so the trim then delayed most leaves.
# The revision builds its tree level by level from the sinks up instead. Leaves hold at most 8
# sinks of one band between the macros, parents at most 8 children, and each clock gate's branch
# hangs as many levels up as it is deep, so that every sink sees the same number of levels. The
# sizes then balance the branches. flow/cts.tcl calls clock_tree_synthesis, which is therefore
# replaced here, and its options are not used.
set tree_fanout 8
set tree_branch_buffer sg13g2_buf_8
set tree_trunk_buffer sg13g2_buf_16
set tree_segment_um 500.0

proc clock_tree_synthesis {args} {
    set block [ord::get_db_block]
    set ::tree_count 0
    set ::tree_column_x [macro_column_x]
    set ::tree_macro_tops [macro_tops]
    set ::tree_sram_groups [sram_groups]
    set port_net [[$block findBTerm $::clock_port] getNet]
    lassign [tree_domain $port_net] tops level
    lassign [tree_point $tops] x y
    set root [tree_buffer $::tree_trunk_buffer clktree_root $x $y [node_inputs $tops]]
    [trunk $root] connect $port_net
    puts [format "CLOCK_TREE %d cells, %d levels below the root" $::tree_count [expr {$level + 1}]]
    set_propagated_clock [all_clocks]
    size_leaves $port_net
    balance_tree $port_net
    check_sram_clocks
}

# TRUNK
# The root stands amid its loads, and the clock pin reaches it through buffers on a path east along
# the pin's edge and then north or south, at most tree_segment_um apart, the first beside the pin.
# Returns the first buffer's input.
proc trunk {root} {
    lassign [port_center $::clock_port] x0 y0
    lassign [$root getLocation] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {int(ceil($length / ($::tree_segment_um * [[ord::get_db_block] getDbUnitsPerMicron])))}]
    set input [$root findITerm A]
    for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
        set along [expr {double($length) * $index / $segments}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        set buffer [tree_buffer $::tree_trunk_buffer clktree_trunk_$index $x $y [list $input]]
        set input [$buffer findITerm A]
    }
    return $input
}

# Returns {tops level}: the nodes that net must drive and their level, 1 for leaf buffers. A node
# is {inputs x y}, where inputs holds one or two input pins that go onto the same net.
proc tree_domain {net} {
    set pending {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lassign [tree_gate $inst] node level
            dict lappend pending $level $node
        } elseif {![dict exists $::tree_sram_captures [$inst getName]]} {
            dict lappend pending 0 [list $iterm {*}[iterm_center $iterm]]
        }
    }
    foreach group $::tree_sram_groups {
        if {[lindex $group 1] eq [$net getName]} {
            dict lappend pending 2 [sram_subtree {*}$group]
        }
    }
    set level 0
    set nodes {}
    while {1} {
        if {[dict exists $pending $level]} {
            lappend nodes {*}[dict get $pending $level]
            dict unset pending $level
        }
        if {[node_weight $nodes] <= $::tree_fanout && ![dict size $pending]} break
        incr level
        if {[llength $nodes]} {
            set nodes [tree_level $nodes $level [clock_domain_name $net]]
        }
    }
    return [list $nodes $level]
}

proc clock_domain_name {net} {
    return [string map {\\ "" [ "" ] "" . _} [$net getName]]
}

# Since sg13g2_slgcp_1 is the only size, a gate drives a strong buffer beside it, which drives the
# branch's top level, and a buffer beside it drives its clock pin, so that the pin sees a short
# wire. The three take the place of three buffer levels.
proc tree_gate {gate} {
    set out [[$gate findITerm GCLK] getNet]
    lassign [tree_domain $out] tops level
    lassign [tree_point $tops] x y
    set name [clock_domain_name $out]
    set head [tree_buffer $::tree_trunk_buffer clktree_head_$name $x $y [node_inputs $tops]]
    [$head findITerm A] connect $out
    $gate setLocation {*}[$head getLocation]
    $gate setPlacementStatus PLACED
    set feed [tree_buffer $::tree_branch_buffer clktree_feed_$name $x $y [list [$gate findITerm CLK]]]
    return [list [list [$feed findITerm A] $x $y] [expr {$level + 3}]]
}

# One level of buffers over nodes, at most tree_fanout nodes to a buffer.
proc tree_level {nodes level name} {
    if {$level == 1} {
        set groups [leaf_groups $nodes]
    } else {
        set groups [bisect $nodes [node_parts $nodes]]
    }
    set parents {}
    foreach group $groups {
        lassign [tree_point $group] x y
        set inst [tree_buffer $::tree_branch_buffer clktree_${name}_${level}_[llength $parents] $x $y [node_inputs $group]]
        lappend parents [list [$inst findITerm A] $x $y]
    }
    return $parents
}

# Leaves hold sinks of one band, and the widest leaf is cut in two while it spans more than
# tree_leaf_span_um, half its box's perimeter, and there may be more leaves than most.
set tree_leaf_span_um 150.0

proc leaf_groups {nodes {most 0}} {
    set bands {}
    foreach node $nodes {
        dict lappend bands [macro_band {*}[lrange $node 1 2] $::tree_macro_tops $::tree_column_x] $node
    }
    set groups {}
    dict for {band members} $bands {
        lappend groups {*}[bisect $members [node_parts $members]]
    }
    set span [expr {$::tree_leaf_span_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    while {!$most || [llength $groups] < $most} {
        set spans [lmap group $groups {node_span $group}]
        set widest [lsearch -exact $spans [tcl::mathfunc::max {*}$spans]]
        if {[lindex $spans $widest] <= $span} break
        set groups [lreplace $groups $widest $widest {*}[bisect [lindex $groups $widest] 2]]
    }
    return $groups
}

proc node_span {nodes} {
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# LEAF SIZES
# Routed clock nets carry more load than the tree stage estimates, so each leaf gets the smallest
# buffer whose slew at its flops stays within 80% of sign-off's 150 ps at typical, about 0.18 ns at
# slow for these buffers. That also keeps capture leaves within 0.2 ns at slow, and the macros'
# leaves keep their size. All leaves take each size in turn, smallest first, and keep the first
# whose slew passes. A gate's clock pin hangs on a buffer beside it, whose slew stays small.
set tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_leaf_slew 0.18

proc size_leaves {net} {
    set ::tree_floors {}
    set pending {}
    foreach tree_net [clock_tree_nets $net] {
        set driver [net_driver $tree_net]
        if {$driver eq "" || [[$driver getMTerm] getName] ne "X" || [string match *_macro_leaf [[$driver getInst] getName]]} continue
        foreach iterm [$tree_net getITerms] {
            if {![$iterm isOutputSignal] && [tree_output $iterm] eq "NULL"} {
                lappend pending [$driver getInst]
                break
            }
        }
    }
    set counts {}
    foreach master $::tree_sizes {
        foreach leaf $pending {
            $leaf swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -placement
        set over {}
        foreach leaf $pending {
            if {[load_slew $leaf] > $::tree_leaf_slew} {
                lappend over $leaf
            }
        }
        dict set counts $master [expr {[llength $pending] - [llength $over]}]
        foreach leaf $pending {
            dict set ::tree_floors $leaf [lsearch -exact $::tree_sizes $master]
        }
        set pending $over
    }
    puts "CLOCK_TREE leaf sizes $counts, [llength $pending] over [format %.2f $::tree_leaf_slew] ns at slow"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_slew {cell} {
    set slew 0.0
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# Nodes cut into parts of nearly equal weight, each time across the longer side of their box.
proc bisect {nodes parts} {
    if {$parts <= 1} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set nodes [lsort -real -index [expr {$wide ? 1 : 2}] $nodes]
    set first [expr {$parts / 2}]
    set total [node_weight $nodes]
    set least [expr {$total - $::tree_fanout * ($parts - $first)}]
    set most [expr {$::tree_fanout * $first}]
    set target [expr {min(max(round(double($total) * $first / $parts), $least), $most)}]
    set cut 0
    set weight 0
    foreach node $nodes {
        set next [expr {$weight + [llength [lindex $node 0]]}]
        if {$next > $target && ($weight >= $least || $next > $most)} break
        set weight $next
        incr cut
    }
    return [concat [bisect [lrange $nodes 0 $cut-1] $first] [bisect [lrange $nodes $cut end] [expr {$parts - $first}]]]
}

proc node_inputs {nodes} {
    return [concat {*}[lmap node $nodes {lindex $node 0}]]
}

proc node_weight {nodes} {
    return [llength [node_inputs $nodes]]
}

proc node_parts {nodes} {
    return [expr {([node_weight $nodes] + $::tree_fanout - 1) / $::tree_fanout}]
}

# Centroid of the nodes. A buffer whose loads lie in more than one band west of the logic column,
# or whose centroid falls on a macro, goes to the column's edge, where its net can reach every band
# around the macros.
proc tree_point {nodes} {
    set x 0
    set y 0
    set bands {}
    foreach node $nodes {
        lassign $node - node_x node_y
        set x [expr {$x + $node_x}]
        set y [expr {$y + $node_y}]
        dict set bands [macro_band $node_x $node_y $::tree_macro_tops $::tree_column_x] 1
    }
    set x [expr {$x / [llength $nodes]}]
    set y [expr {$y / [llength $nodes]}]
    if {([dict size $bands] > 1 || [inside_macro $x $y]) && $x < $::tree_column_x} {
        set x $::tree_column_x
    }
    return [list $x $y]
}

proc tree_buffer {master name x y loads} {
    if {[llength $loads] > $::tree_fanout} {
        error "tree_buffer: $name would drive [llength $loads] pins"
    }
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm X] connect $out
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $out
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr ::tree_count
    return $inst
}

# BALANCE
# Sibling subtrees should arrive together. In rounds, each cell whose sinks arrive later on average
# than its siblings' by more than tree_balance_step grows by one size, and each earlier one shrinks,
# or for a gate the buffer that it drives. A change that leaves a cell further from its siblings, or
# its loads with more slew than tree_branch_slew at slow, is undone and not tried again. Leaves
# shrink no further than their slew allows, and the SRAM subtrees below their parents keep their
# sizes. An early cell at its smallest size passes the step on to the cells below it.
set tree_balance_rounds 16
set tree_balance_step 0.02
set tree_branch_slew 0.35

proc balance_tree {net} {
    set changed {}
    set frozen {}
    for {set round 1} {$round <= $::tree_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set ::tree_deviations {}
        subtree_arrival $net
        set undone 0
        dict for {cell change} $changed {
            lassign $change master judge deviation
            set limit [expr {[dict exists $::tree_floors $cell] ? $::tree_leaf_slew : $::tree_branch_slew}]
            if {abs([dict get $::tree_deviations $judge]) > abs($deviation) || [load_slew $cell] > $limit} {
                $cell swapMaster [[ord::get_db] findMaster $master]
                dict set frozen $cell 1
                incr undone
            }
        }
        set changed {}
        dict for {judge deviation} $::tree_deviations {
            if {abs($deviation) <= $::tree_balance_step} continue
            foreach cell [step_cells $judge [expr {$deviation > 0 ? 1 : -1}] $frozen 2] {
                if {[dict exists $changed $cell]} continue
                set master [[$cell getMaster] getName]
                set index [expr {[lsearch -exact $::tree_sizes $master] + ($deviation > 0 ? 1 : -1)}]
                $cell swapMaster [[ord::get_db] findMaster [lindex $::tree_sizes $index]]
                dict set changed $cell [list $master $judge $deviation]
            }
        }
        puts [format "CLOCK_TREE balance round %d: %d cells resized, %d undone" $round [dict size $changed] $undone]
        if {![dict size $changed]} break
    }
}

# The cell if it can take one more size step, else for a step down the cells of the level below
# that can, down to depth levels. Steps up stop at the cell, since larger buffers cost power.
proc step_cells {cell step frozen depth} {
    set index [expr {[lsearch -exact $::tree_sizes [[$cell getMaster] getName]] + $step}]
    if {![dict exists $frozen $cell] && $index >= [tree_size_floor $cell] && $index < [llength $::tree_sizes]} {
        return [list $cell]
    }
    if {!$depth || $step > 0} {
        return {}
    }
    set cells {}
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
        set out [tree_output $iterm]
        if {[$iterm isOutputSignal] || $out eq "NULL"} continue
        set child [tunable_cell [$iterm getInst] $out]
        if {$child ne ""} {
            lappend cells {*}[step_cells $child $step $frozen [expr {$depth - 1}]]
        }
    }
    return $cells
}

# Returns {sum count} of the sinks' late arrivals below net, and records in tree_deviations how
# far each child's mean lies from the mean of its siblings.
proc subtree_arrival {net} {
    set sum 0.0
    set count 0
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set out [tree_output $iterm]
        if {$out eq "NULL"} {
            set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
            continue
        }
        lassign [subtree_arrival $out] child_sum child_count
        if {!$child_count} continue
        set sum [expr {$sum + $child_sum}]
        incr count $child_count
        set cell [tunable_cell [$iterm getInst] $out]
        if {$cell ne ""} {
            lappend children [list $cell [expr {$child_sum / $child_count}]]
        }
    }
    if {[llength $children] > 1} {
        set mean [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / [llength $children]}]
        foreach child $children {
            dict set ::tree_deviations [lindex $child 0] [expr {[lindex $child 1] - $mean}]
        }
    }
    return [list $sum $count]
}

proc is_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc tunable_cell {inst out} {
    set master [[$inst getMaster] getName]
    if {[is_gate $inst]} {
        set loads [lmap iterm [$out getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
        return [expr {[llength $loads] == 1 ? [tunable_cell [lindex $loads 0] NULL] : ""}]
    }
    if {[lsearch -exact $::tree_sizes $master] < 0 || [string match sram_tree_*leaf* [$inst getName]]} {
        return ""
    }
    return $inst
}

proc tree_size_floor {cell} {
    if {[dict exists $::tree_floors $cell]} {
        return [dict get $::tree_floors $cell]
    }
    return 0
}

# MACRO GEOMETRY
proc macro_boxes {} {
    set boxes {}
    set halo [expr {round($::macro_halo_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

proc macro_column_x {} {
    return [tcl::mathfunc::max {*}[lmap box [macro_boxes] {lindex $box 2}]]
}

proc macro_tops {} {
    set halo [expr {round($::macro_halo_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [lsort -integer [lmap box [macro_boxes] {expr {[lindex $box 3] - $halo}}]]
}

proc inside_macro {x y} {
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    return [list $x $y]
}

# SRAM SUBTREES
# Each macro keeps the subtree of flow/grade/sram_clock.tcl: its read capture flops on leaves of
# one parent, and its clock pins on a leaf of their own, the strongest buffer with the lightest
# load. The parent stands at the level of the other leaves' parents. Capture flops that the placer
# put outside the band of the macro's clock pins get leaves beside them, behind a buffer beside the
# parent that hangs from the parent's net, since a wire from the parent itself would load and delay
# its other leaves. Their clock path then leaves the macro's at the same point and comes later.
proc sram_groups {} {
    set groups {}
    set ::tree_sram_captures {}
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} continue
        set captures [read_capture_flops $inst]
        set nets [lsort -unique [lmap flop $captures {[[$flop findITerm CLK] getNet] getName}]]
        if {[llength $nets] != 1} {
            error "sram_groups: the read capture flops of [$inst getName] are on [llength $nets] clock nets"
        }
        foreach flop $captures {
            dict set ::tree_sram_captures [$flop getName] 1
        }
        lappend groups [list $inst [lindex $nets 0] $captures [incr index]]
    }
    return $groups
}

proc sram_subtree {inst net captures index} {
    set prefix sram_tree_$index
    set pins [lmap pin $::sram_clock_pins {$inst findITerm $pin}]
    lassign [iterm_center [lindex $pins 0]] x y
    set macro [tree_buffer $::sram_macro_buffer ${prefix}_macro_leaf $x $y $pins]
    set band [macro_band $x $y $::tree_macro_tops $::tree_column_x]
    set near {}
    set far {}
    foreach flop $captures {
        set pin [$flop findITerm CLK]
        lassign [iterm_center $pin] x y
        if {[macro_band $x $y $::tree_macro_tops $::tree_column_x] eq $band} {
            lappend near [list $pin $x $y]
        } else {
            lappend far [list $pin $x $y]
        }
    }
    set near [sram_leaves $near [node_parts $near] ${prefix}_leaf]
    lappend near [list [$macro findITerm A] {*}[iterm_center [lindex $pins 0]]]
    lassign [tree_point $near] x y
    set parent [tree_buffer $::sram_branch_buffer ${prefix}_parent $x $y [node_inputs $near]]
    set inputs [$parent findITerm A]
    if {[llength $far]} {
        set far [sram_leaves $far $::tree_fanout ${prefix}_far_leaf]
        set reach [tree_buffer $::sram_branch_buffer ${prefix}_reach $x $y [node_inputs $far]]
        lappend inputs [$reach findITerm A]
    }
    return [list $inputs $x $y]
}

proc sram_leaves {nodes most prefix} {
    set groups [leaf_groups $nodes $most]
    if {[llength $groups] > $::tree_fanout - 1} {
        error "sram_leaves: $prefix needs [llength $groups] leaves"
    }
    set leaves {}
    foreach group $groups {
        lassign [tree_point $group] x y
        set leaf [tree_buffer $::sram_capture_buffer ${prefix}_[llength $leaves] $x $y [node_inputs $group]]
        lappend leaves [list [$leaf findITerm A] $x $y]
    }
    return $leaves
}

# Each macro's clock pins must come no later than any of its read capture flops' at each corner,
# with the late derate on the macro's own part of the path, the early one on the flop's, and their
# common part credited as the timer's pessimism removal does.
proc check_sram_clocks {} {
    sta::worst_slack -max
    foreach group $::tree_sram_groups {
        lassign $group inst net captures
        foreach corner $::corners {
            set worst ""
            foreach pin $::sram_clock_pins {
                set macro_pin [$inst findITerm $pin]
                foreach flop $captures {
                    set flop_pin [$flop findITerm CLK]
                    set common [clock_pin_arrivals [common_clock_driver $macro_pin $flop_pin] $corner]
                    set credit [expr {[dict get $common max] - [dict get $common min]}]
                    set offset [expr {[dict get [clock_pin_arrivals $macro_pin $corner] max] - [dict get [clock_pin_arrivals $flop_pin $corner] min] - $credit}]
                    if {$worst eq "" || $offset > $worst} {
                        set worst $offset
                        set latest [$flop getName]
                    }
                }
            }
            puts [format "SRAM_CLOCK %s at %s %.3f ns after %s" [$inst getName] $corner $worst $latest]
            if {$worst > 0} {
                error "check_sram_clocks: [$inst getName] clocks after its read capture flop $latest at $corner"
            }
        }
    }
}

# The output pin of the last tree cell that both clock pins' paths pass.
proc common_clock_driver {first second} {
    set drivers [clock_drivers $second]
    foreach driver [clock_drivers $first] {
        if {[lsearch -exact $drivers $driver] >= 0} {
            return $driver
        }
    }
    error "common_clock_driver: [[$first getInst] getName] and [[$second getInst] getName] share no clock driver"
}

proc clock_drivers {iterm} {
    set drivers {}
    set driver [net_driver [$iterm getNet]]
    while {$driver ne ""} {
        lappend drivers $driver
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        set driver [net_driver [$input getNet]]
    }
    return $drivers
}

# Late and early rising clock arrival at a pin at one corner, in ns, as {max late min early}.
proc clock_pin_arrivals {iterm corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals {}
    foreach side {max min} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner " [$path tag]]} {
                dict set arrivals $side [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    return $arrivals
}

# The tree above takes the macros' clock pins onto their leaves, so this only checks them.
proc hang_sram_clocks {detached} {
    foreach {iterm net} $detached {
        set leaf [$iterm getNet]
        if {$leaf eq "NULL" || ![string match sram_tree_*_macro_leaf_net [$leaf getName]]} {
            error "hang_sram_clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a macro leaf"
        }
    }
    puts "SRAM_CLOCK [expr {[llength $detached] / 2}] macro clock pins on their macro leaves"
}
