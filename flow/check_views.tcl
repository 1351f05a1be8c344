source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

set check $::env(VIEW_CHECK)
# A speed grade's level, such as pcc_top_125, names its views and their cells after itself.
set view $::env(BLOCK)
set grade [string range $view [string length $design] end]
set view_dir [expr {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne "" ? $::env(VIEW_DIR) : "build/views/$view"}]
set check_dir $view_dir/check
file mkdir $check_dir

proc view_file {name} {
    set path $::view_dir/$name
    if {![file exists $path] || [file size $path] == 0} {
        error "missing or empty view $path"
    }
    return $path
}

# Text that a command prints, to count its warnings.
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    return $text
}

proc no_warnings {what text} {
    set count [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $text]
    if {$count} {
        error "$what: $count warnings"
    }
}

# Ports of the netlist's first module, as {direction msb lsb name}; msb and lsb are empty for a bit.
proc netlist_ports {netlist module} {
    set file [open $netlist]
    set text [read $file]
    close $file
    if {![regexp -indices "module $module \\(\[^;\]*\\);" $text header]} {
        error "no module $module in $netlist"
    }
    set ports {}
    foreach line [split [string range $text [lindex $header 1]+1 end] "\n"] {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
            lappend ports [list $direction $msb $lsb $name]
        } elseif {[regexp {^\s*(wire|endmodule|\S+\s+\S+\s*\()} $line]} {
            break
        }
    }
    if {![llength $ports]} {
        error "no ports in module $module of $netlist"
    }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction msb lsb name
        if {$msb eq ""} {
            lappend bits $name
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return $bits
}

# HARDENED BLOCKS
# A grade's top instantiates the grade's partition by its view name, so it is read with the
# partition's hand-off views of each mode. Release 1.2's top reads the flow's own views.
proc block_view_dir {} {
    if {![info exists ::env(VIEW_PARTITION_DIR)] || $::env(VIEW_PARTITION_DIR) eq ""} {
        error "VIEW_PARTITION_DIR names no folder of the partition's views"
    }
    return $::env(VIEW_PARTITION_DIR)
}

proc block_lef {block} {
    lassign $block name lef
    if {$::grade eq ""} {
        return $lef
    }
    return [block_view_dir]/$name$::grade.lef
}

proc block_lib {block mode corner} {
    lassign $block name lef
    if {$::grade eq ""} {
        return [file dirname $lef]/${name}_$corner.lib
    }
    return [block_view_dir]/$name${::grade}_${mode}_$corner.lib
}

proc read_corner_libs {corner {mode func}} {
    read_liberty $::cell_lib($corner)
    foreach master $::macros {
        read_liberty [sram_lib $master $corner]
    }
    foreach block $::blocks {
        read_liberty [block_lib $block $mode $corner]
    }
}

proc check_lef {} {
    set lef [view_file $::view.lef]
    set ports [port_bits [netlist_ports [view_file $::view.v] $::view]]
    read_lef $::tech_lef
    capture {read_lef $lef}
    set master [[ord::get_db] findMaster $::view]
    if {$master eq "NULL"} {
        error "$lef defines no macro $::view"
    }
    if {[$master getType] ne "BLOCK"} {
        error "$::view is of class [$master getType], not BLOCK"
    }

    # PINS
    # Every pin shape lies inside the outline, where the chip's router can reach it without
    # crossing into a neighbour.
    set signals {}
    set supplies {}
    set outside {}
    foreach mterm [$master getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
                    lappend outside [$mterm getName]
                }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
        } else {
            lappend signals [$mterm getName]
            if {![llength $layers]} {
                error "pin [$mterm getName] has no shape"
            }
        }
    }
    set missing [lmap port $ports { expr {$port in $signals ? [continue] : $port} }]
    set extra [lmap pin $signals { expr {$pin in $ports ? [continue] : $pin} }]
    if {[llength $missing] || [llength $extra]} {
        error "LEF pins differ from the netlist's ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    }

    if {[llength $outside]} {
        error "[llength [lsort -unique $outside]] pins reach outside the outline: [lrange [lsort -unique $outside] 0 9]"
    }

    # OBSTRUCTIONS
    set obstructed {}
    foreach box [$master getObstructions] {
        dict incr obstructed [[$box getTechLayer] getName]
    }
    set routing {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing [$layer getName]
        }
    }

    # SUPPLY PINS
    # Supply pins lie on the highest layer that the block occupies, where the grid above meets them.
    set highest ""
    foreach layer $routing {
        if {[dict exists $obstructed $layer]} {
            set highest $layer
        }
    }
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name]} {
            error "no supply pin $name"
        }
        lassign [dict get $supplies $name] type layers
        if {$type ne $use} {
            error "$name is a $type pin, not $use"
        }
        if {$layers ne [list $highest]} {
            error "$name lies on $layers, not on the highest occupied layer $highest"
        }
    }
    puts [format "VIEWS lef %s: %.2f x %.2f um, %d signal pins as in the netlist, VDD and VSS on %s, obstructions on %s" \
        $::view [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength $signals] $highest [join [lmap layer $routing { expr {[dict exists $obstructed $layer] ? $layer : [continue]} }] " "]]
}

# The netlist with physical cells, as a layout tool reads it.
proc check_physical_netlist {} {
    set netlist [view_file ${::view}_physical.v]
    read_corner_libs slow
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macros {
        read_lef [sram_lef $master]
    }
    foreach block $::blocks {
        read_lef [block_lef $block]
    }
    capture {read_verilog $netlist}
    no_warnings "link of $netlist" [capture {link_design $::view}]
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getType]
        dict incr counts [expr {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] ? "physical" : "logic"}]
    }
    if {![dict exists $counts physical]} {
        error "$netlist holds no physical-only cell"
    }
    puts "VIEWS physical netlist $::view: [dict get $counts logic] cells with logic, [dict get $counts physical] physical-only"
}

# The logical netlist, as simulation and equivalence read it, timed without parasitics.
proc check_logic {} {
    set netlist [view_file $::view.v]
    set sdc [view_file ${::view}_func.sdc]
    read_corner_libs slow
    read_verilog $netlist
    no_warnings "link of $netlist" [capture {link_design $::view}]
    no_warnings $sdc [capture {read_sdc $sdc}]
    report_checks -path_delay max
    set setup [sta::worst_slack -max]
    if {abs($setup) > 1e6} {
        error "no constrained path in $netlist"
    }
    puts [format "VIEWS logical netlist %s: %d cells, setup %.3f ns at slow without parasitics" \
        $::view [llength [get_cells *]] $setup]
}

# DRIVERS WITHOUT PARASITICS
# A driver that is the only pin or port on its net has no wire to extract, such as an input port
# that nothing reads or an SRAM output left open. Such drivers are excused and counted by class.
# A driver with a load and no parasitics, or with parasitics that miss a pin, fails the check.
proc unannotated_drivers {} {
    set text [capture {report_parasitic_annotation -report_unannotated}]
    set found {}
    set names {unannotated {} partial {}}
    set missing {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
            dict set found $section $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set found $section $count
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict lappend names $section $name
        } elseif {$section eq "partial" && [llength [dict get $names partial]] && [regexp {^  (\S+)$} $line -> pin]} {
            lappend missing $pin
        } elseif {[string trim $line] ne ""} {
            error "unparsed line of report_parasitic_annotation: $line"
        }
    }
    foreach section {unannotated partial} {
        if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $names $section]]} {
            error "unreadable report_parasitic_annotation output"
        }
    }
    set partial [dict get $names partial]
    if {[llength $partial]} {
        error "[llength $partial] drivers with parasitics that miss [llength $missing] pins, for example [lrange $partial 0 4] missing [lrange $missing 0 4]"
    }

    set classes {}
    set loaded {}
    foreach name [dict get $names unannotated] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
            set class "[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}] of [get_property [get_cells -of_objects $pin] ref_name]"
        } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
            set net [get_nets -quiet $name]
            set class "[get_property $port direction] port [regsub {\[\d+\]$} [get_full_name $port] {}]"
        } else {
            error "driver $name is neither a pin nor a port of the netlist"
        }
        if {[llength $net] != 1} {
            error "driver $name has no net"
        }
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
            continue
        }
        dict incr classes $class
    }
    if {[llength $loaded]} {
        error "[llength $loaded] drivers with a load and no parasitics, for example [lrange $loaded 0 4]"
    }
    return $classes
}

# The whole netlist with a mode's SDC and a corner's parasitics, as a timer reads them. The
# parasitics hold the antenna diodes' pins, so they go with the netlist that keeps them.
proc check_timing {mode corner} {
    set netlist [view_file ${::view}_physical.v]
    set sdc [view_file ${::view}_$mode.sdc]
    set spef [view_file ${::view}_$corner.spef]
    read_corner_libs $corner $mode
    read_verilog $netlist
    no_warnings "link of $netlist" [capture {link_design $::view}]
    no_warnings "$sdc" [capture {read_sdc $sdc}]
    # read_spef leaves the design's name and the cells of its pins unread.
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*DESIGN "([^"]*)"$} $text -> name] || $name ne $::view} {
        error "$spef names no design $::view"
    }
    set masters {}
    foreach {- master} [regexp -all -inline -line {^\*I \S+ [IOB] \*D (\S+)$} $text] {
        dict set masters $master 1
    }
    foreach master [dict keys $masters] {
        if {![llength [get_lib_cells -quiet */$master]]} {
            error "$spef gives pins of cell $master, which no library holds"
        }
    }
    no_warnings "$spef" [capture {read_spef $spef}]
    set excused [unannotated_drivers]
    report_checks -path_delay max
    report_checks -path_delay min
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "no constrained path in $mode at $corner"
    }
    set unloaded [lmap {class count} $excused { format "%d %s" $count $class }]
    puts [format "VIEWS timing %s %s %s: %d cells, %d clocks, %d drivers without parasitics, each without a load (%s), setup %.3f ns, hold %.3f ns" \
        $::view $mode $corner [llength [get_cells *]] [llength [all_clocks]] [tcl::mathop::+ 0 {*}[dict values $excused]] \
        [expr {[llength $unloaded] ? [join $unloaded ", "] : "none"}] $setup $hold]
}

# The timing model as the integrator reads it, in an instance of a wrapper with the block's ports.
proc check_liberty {mode corner} {
    set lib [view_file ${::view}_${mode}_$corner.lib]
    set ports [netlist_ports [view_file $::view.v] $::view]
    no_warnings $lib [capture {read_liberty $lib}]
    set cell [get_lib_cells -quiet */$::view]
    if {[llength $cell] != 1} {
        error "$lib has no cell $::view"
    }

    set harness $::check_dir/${::view}_${mode}_${corner}_harness.v
    set file [open $harness w]
    puts $file "module harness ([join [lmap port $ports { lindex $port 3 }] {, }]);"
    foreach port $ports {
        lassign $port direction msb lsb name
        puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $file "  $::view u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 3] [lindex $port 3] }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $harness
    no_warnings "link of $harness" [capture {link_design harness}]

    # write_timing_model lists the supply pins as plain inputs, which the netlist leaves out.
    set bits [lsort [port_bits $ports]]
    set pins [lsort [lmap pin [get_pins u_block/*] { expr {[get_name $pin] in {VDD VSS} ? [continue] : [get_name $pin]} }]]
    if {$pins ne $bits} {
        error "the model's [llength $pins] pins differ from the [llength $bits] port bits"
    }
    set clocks {}
    foreach pin [get_lib_pins */$::view/*] {
        if {[get_property $pin is_clock]} {
            lappend clocks [get_full_name $pin]
        }
    }
    if {![llength $clocks]} {
        error "the model has no clock pin"
    }

    # CLOCK INSERTION
    # The clock-tree-path arcs of a clock pin give the insertion that the chip's tree balances
    # against, so the least may not exceed the greatest.
    set file [open $lib]
    set text [read $file]
    close $file
    set insertions {}
    foreach clock $clocks {
        set start [string first "pin(\"$clock\")" $text]
        if {$start < 0} {
            error "no pin group for clock $clock"
        }
        set body [string range $text $start [string first "\n    \}" $text $start]]
        set paths {}
        foreach {- side rise fall} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);} $body] {
            dict set paths $side [list $rise $fall]
        }
        if {[dict size $paths] != 2} {
            error "clock $clock has no min and max clock tree path"
        }
        lassign [dict get $paths min] min_rise min_fall
        lassign [dict get $paths max] max_rise max_fall
        lappend insertions [format "%s %.3f to %.3f ns" $clock [expr {min($min_rise, $min_fall)}] [expr {max($max_rise, $max_fall)}]]
        if {$min_rise > $max_rise || $min_fall > $max_fall} {
            error [format "clock %s has a least insertion above its greatest: rise %.3f over %.3f ns, fall %.3f over %.3f ns" \
                $clock $min_rise $max_rise $min_fall $max_fall]
        }
    }

    foreach clock $clocks {
        create_clock -name $clock -period 10.0 [get_ports $clock]
    }
    set reference [lindex $clocks 0]
    set_input_delay 0.0 -clock $reference [lmap port [all_inputs] { expr {[get_full_name $port] in $clocks ? [continue] : $port} }]
    set_output_delay 0.0 -clock $reference [all_outputs]
    report_checks -path_delay min_max
    set setup [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set hold [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $setup] || ![llength $hold]} {
        error "no path through the model"
    }
    # The library is named as its file, which carries the level and so a grade.
    if {![llength [get_libs -quiet [file rootname [file tail $lib]]]]} {
        error "$lib holds no library [file rootname [file tail $lib]]"
    }
    puts [format "VIEWS liberty %s: %d pins, %d arc sets, insertion %s, %d setup and %d hold endpoints timed" \
        [file tail $lib] [llength $pins] [llength [$cell timing_arc_sets]] \
        [join $insertions ", "] [llength $setup] [llength $hold]]
}

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set failed [catch {
    switch -- $check {
        lef { check_lef }
        physical { check_physical_netlist }
        logic { check_logic }
        timing { check_timing $mode $corner }
        liberty { check_liberty $mode $corner }
        default { error "unknown check $check" }
    }
} message]
if {$failed} {
    puts "VIEWS FAIL $check $view $mode $corner: $message"
    exit 1
}
exit 0
