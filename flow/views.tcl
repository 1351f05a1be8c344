source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set ::clock_tree_built 1

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# VIEW NAMES
# A speed grade's level, such as pcc_top_125, keeps release 1.2's module names in its flow and
# sign-off. Its views carry the level's name as file, library and cell name instead, and the
# grade's top instantiates the grade's partition by its own. BLOCK is the level.
set view $::env(BLOCK)
if {![string match $design* $view]} {
    error "level $view is no grade of $design"
}
set grade [string range $view [string length $design] end]
set renames {}
if {$grade ne ""} {
    dict set renames $design $view
    foreach block $blocks {
        dict set renames [lindex $block 0] [lindex $block 0]$grade
    }
}

proc read_text {path} {
    set file [open $path]
    fconfigure $file -translation binary
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    fconfigure $file -translation binary
    puts -nonewline $file $text
    close $file
}

# Renames cells on the lines of a text file that begin with the prefix, a regular expression.
# The list holds old name, new name and how often the old one must be found, or an empty count
# for any number. The old name may not remain anywhere.
proc rename_cells {source target prefix renames} {
    set text [read_text $source]
    foreach {old new count} $renames {
        set found [regsub -all -line "^($prefix)$old\\M" $text "\\1$new" text]
        if {$found == 0 || ($count ne "" && $found != $count)} {
            error "$source names $old $found times, not [expr {$count eq "" ? "at least once" : $count}]"
        }
        if {[regexp "\\m$old\\M" $text]} {
            error "$source names $old where it is not renamed"
        }
    }
    write_text $target $text
}

# Gives a grade's view its names in place; counts holds how often each old name stands in it.
proc rename_view {path prefix counts} {
    if {![dict size $::renames]} {
        return
    }
    set renames {}
    dict for {old count} $counts {
        lappend renames $old [dict get $::renames $old] $count
    }
    rename_cells $path $path $prefix $renames
    puts "VIEW $path names [join [lmap {old new count} $renames { string cat $new }] { and }]"
}

# VIEW_DB and VIEW_GDS may name another final layout of the block, and VIEW_DIR another folder.
set final_db [env_or VIEW_DB [stage_path 6_final.odb]]
set final_gds [env_or VIEW_GDS $build_dir/6_final.gds]
set view_dir [env_or VIEW_DIR build/views/$view]
file mkdir $view_dir
foreach path [list $final_db $final_gds] {
    if {![file exists $path]} {
        error "no final layout of $design at $path"
    }
}

# Hardened blocks with a Liberty view for each corner. The flow names only the slow and fast
# views, and the typical one lies beside them.
proc view_blocks {corners} {
    set result {}
    foreach block $::blocks {
        lassign $block name lef libs
        foreach corner $corners {
            if {![dict exists $libs $corner]} {
                dict set libs $corner [file dirname $lef]/${name}_$corner.lib
            }
        }
        lappend result [list $name $lef $libs]
    }
    return $result
}

set view_corners {slow typical fast}

# write_timing_model orders the arcs of a pin that refer to a clock by the address in memory of
# each clock edge, so core_rst_n, which reaches every clock of the func mode, lists its checks in
# an order that changes from run to run. Sort those groups of each pin by related pin and timing
# type, in the places that they hold; combinational and clock tree path groups keep theirs.
proc sort_clocked_arcs {path} {
    set text [read_text $path]
    set total [regexp -all -line {^ *timing\(\) \{$} $text]
    set lines [split $text "\n"]
    set sorted {}
    set groups {}
    set slots {}
    set clocked {}
    set end ""
    set count 0
    foreach line $lines {
        if {$end ne ""} {
            lappend group $line
            if {$line ne $end} {
                continue
            }
            set body [join $group "\n"]
            if {[regexp -all {\{} $body] != [regexp -all {\}} $body]} {
                error "$path: unbalanced timing group before line \"$line\""
            }
            set key {}
            foreach attribute {related_pin timing_type} {
                set values [regexp -all -inline -line "^$indent  $attribute : \"?(\[^\";\]+)\"?;$" $body]
                if {[llength $values] > 2} {
                    error "$path: a timing group with [expr {[llength $values] / 2}] ${attribute}s"
                }
                lappend key [lindex $values 1]
            }
            if {[regexp {^(setup|hold|recovery|removal)_|_edge$} [lindex $key 1]]} {
                if {[lindex $key 0] eq ""} {
                    error "$path: a [lindex $key 1] group without a related pin"
                }
                lappend slots [llength $groups]
                lappend clocked [list $key $group]
            }
            lappend groups $group
            set end ""
            incr count
            continue
        }
        if {[regexp {^( *)timing\(\) \{$} $line -> indent]} {
            set group [list $line]
            set end "$indent\}"
            continue
        }
        foreach slot $slots item [lsort -index 0 $clocked] {
            lset groups $slot [lindex $item 1]
        }
        foreach group $groups {
            lappend sorted {*}$group
        }
        set groups {}
        set slots {}
        set clocked {}
        lappend sorted $line
    }
    if {$end ne "" || [llength $groups]} {
        error "$path ends inside a timing group"
    }
    if {$count == 0 || $count != $total} {
        error "$path: $count timing groups read of $total"
    }
    if {[lsort $sorted] ne [lsort $lines]} {
        error "$path: sorting the timing groups changed their lines"
    }
    write_text $path [join $sorted "\n"]
}

# TIMING MODEL
# One session for each corner and mode: with several corners loaded, every view gets the slow
# corner's clock-to-output. The SDC leaves out the port drivers for a view, since
# write_timing_model would add the clock port's driver to every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set ::timing_model_view 1
    if {[llength $blocks]} {
        # Time a level with a hardened block flat, in sta, with the block's final netlist and
        # parasitics on every copy. Read as a black box, the block's clock pin would count as a
        # sink of the tree and set the model's clock insertion.
        if {[llength $blocks] != 1} {
            error "a flat model takes one hardened block, not [llength $blocks]"
        }
        lassign [lindex $blocks 0] block block_lef
        # levels links pcc_top with pcc_part, so a grade's model reads a copy of its netlist
        # under those names.
        set ::env(TOP_NETLIST) $view_dir/${view}_physical.v
        if {$grade ne ""} {
            set ::env(TOP_NETLIST) $view_dir/logs/lib_${mode}_$corner.v
            rename_cells $view_dir/${view}_physical.v $::env(TOP_NETLIST) {module | +} \
                [list $view $design 1 $block$grade $block [llength $partitions]]
        }
        set ::env(TOP_SPEF) $view_dir/${view}_$corner.spef
        set ::env(PART_NETLIST) [env_or PARTITION_NETLIST build/$block/6_final.v]
        set ::env(PART_SPEF) [file dirname $block_lef]/${block}_$corner.spef
        unset -nocomplain ::env(ODB)
        source scripts/lib/levels.tcl
        if {$design ne "pcc_top" || $block ne $levels::partition_master || $partitions ne $levels::partition_instances} {
            error "levels loads pcc_top with $levels::partition_master at $levels::partition_instances, not $design with $block at $partitions"
        }
        levels::load_design $corner
        if {$grade ne ""} {
            file delete $::env(TOP_NETLIST)
        }
        read_constraints $mode
    } else {
        read_db $final_db
        read_timing $macros [view_blocks [list $corner]] [list $corner]
        read_constraints $mode
        read_spef $view_dir/${view}_$corner.spef
    }
    write_timing_model -library_name ${view}_${mode}_$corner -cell_name $view $view_dir/${view}_${mode}_$corner.lib
    sort_clocked_arcs $view_dir/${view}_${mode}_$corner.lib
    puts "VIEW $view_dir/${view}_${mode}_$corner.lib"
    exit
}

# CONSTRAINTS
# The port budgets refer to the register nearest the mean clock arrival, which at_mean_arrival
# picks with every corner's parasitics loaded, so the one SDC of a mode holds at each corner.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_db $final_db
    read_timing $macros [view_blocks $view_corners] $view_corners
    foreach corner $view_corners {
        read_spef -corner $corner $view_dir/${view}_$corner.spef
    }
    read_constraints $mode
    write_sdc -no_timestamp $view_dir/${view}_$mode.sdc
    rename_view $view_dir/${view}_$mode.sdc {current_design } [dict create $design 1]
    puts "VIEW $view_dir/${view}_$mode.sdc"
    exit
}

# LAYOUT VIEWS
read_db $final_db
read_timing $macros [view_blocks $view_corners] $view_corners

# Each corner's parasitics are the one extraction with that corner's capacitance scale, and the
# nominal file is the typical corner's. They name the design, and the cell of each pin.
extract_corners $view_dir/$view $view_corners
file delete $view_dir/$view.spef
set spef_names [dict create $design 1]
foreach block $blocks {
    dict set spef_names [lindex $block 0] ""
}
# write_spef puts the time of the run in the header, which the views leave empty so that the
# same layout gives the same files.
foreach corner $view_corners {
    set path $view_dir/${view}_$corner.spef
    set text [read_text $path]
    if {![regsub -line {^\*DATE "[^"]*"$} $text {*DATE ""} text]} {
        error "$path has no *DATE line"
    }
    write_text $path $text
    rename_view $path {\*DESIGN "|\*I \S+ [IOB] \*D } $spef_names
}
puts "VIEW $view_dir/${view}_{[join $view_corners ,]}.spef"

write_abstract_lef -bloat_occupied_layers $view_dir/$view.lef
rename_view $view_dir/$view.lef {MACRO | +FOREIGN |END } [dict create $design 3]
puts "VIEW $view_dir/$view.lef"

# Fill, decap, tap and antenna cells carry no logic, so the logical netlist leaves them out.
set counts {}
set modules [dict create $design 1]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        dict incr counts [$master getName]
    }
    if {[dict exists $renames [$master getName]]} {
        dict incr modules [$master getName]
    }
}
set physical [lsort [dict keys $counts]]
write_verilog $view_dir/${view}_physical.v
write_verilog -remove_cells $physical $view_dir/$view.v
rename_view $view_dir/${view}_physical.v {module | +} $modules
rename_view $view_dir/$view.v {module | +} $modules
puts "VIEW $view_dir/$view.v without [tcl::mathop::+ 0 {*}[dict values $counts]] physical-only cells of [llength $physical] masters"
puts "VIEW $view_dir/${view}_physical.v"

# The final stage streams the layout with every macro and hardened block merged in. A grade's
# copy renames the level and its blocks where they are defined and placed.
if {$grade eq ""} {
    # Copy the stream itself, since file copy would copy a link to it as a link, which make then
    # touches through.
    file delete $view_dir/$view.gds
    exec cp --dereference $final_gds $view_dir/$view.gds
} else {
    exec python3 flow/views_gds.py $final_gds $view_dir/$view.gds {*}[lmap {old new} $renames { string cat $old = $new }] >@ stdout
}
puts "VIEW $view_dir/$view.gds from $final_gds"
