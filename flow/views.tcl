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

# VIEW_DB and VIEW_GDS may name another final layout of the block, and VIEW_DIR another folder.
set final_db [env_or VIEW_DB [stage_path 6_final.odb]]
set final_gds [env_or VIEW_GDS $build_dir/6_final.gds]
set view_dir [env_or VIEW_DIR build/views/$design]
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
        set ::env(TOP_NETLIST) $view_dir/${design}_physical.v
        set ::env(TOP_SPEF) $view_dir/${design}_$corner.spef
        set ::env(PART_NETLIST) [env_or PARTITION_NETLIST build/$block/6_final.v]
        set ::env(PART_SPEF) [file dirname $block_lef]/${block}_$corner.spef
        unset -nocomplain ::env(ODB)
        source scripts/lib/levels.tcl
        if {$design ne "pcc_top" || $block ne $levels::partition_master || $partitions ne $levels::partition_instances} {
            error "levels loads pcc_top with $levels::partition_master at $levels::partition_instances, not $design with $block at $partitions"
        }
        levels::load_design $corner
        read_constraints $mode
    } else {
        read_db $final_db
        read_timing $macros [view_blocks [list $corner]] [list $corner]
        read_constraints $mode
        read_spef $view_dir/${design}_$corner.spef
    }
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $view_dir/${design}_${mode}_$corner.lib
    puts "VIEW $view_dir/${design}_${mode}_$corner.lib"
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
        read_spef -corner $corner $view_dir/${design}_$corner.spef
    }
    read_constraints $mode
    write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
    puts "VIEW $view_dir/${design}_$mode.sdc"
    exit
}

# LAYOUT VIEWS
read_db $final_db
read_timing $macros [view_blocks $view_corners] $view_corners

# Each corner's parasitics are the one extraction with that corner's capacitance scale, and the
# nominal file is the typical corner's.
extract_corners $view_dir/$design $view_corners
file delete $view_dir/$design.spef
puts "VIEW $view_dir/${design}_{[join $view_corners ,]}.spef"

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "VIEW $view_dir/$design.lef"

# Fill, decap, tap and antenna cells carry no logic, so the logical netlist leaves them out.
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        dict incr counts [$master getName]
    }
}
set physical [lsort [dict keys $counts]]
write_verilog $view_dir/${design}_physical.v
write_verilog -remove_cells $physical $view_dir/$design.v
puts "VIEW $view_dir/$design.v without [tcl::mathop::+ 0 {*}[dict values $counts]] physical-only cells of [llength $physical] masters"
puts "VIEW $view_dir/${design}_physical.v"

# The final stage streams the layout with every macro and hardened block merged in.
file copy -force $final_gds $view_dir/$design.gds
puts "VIEW $view_dir/$design.gds from $final_gds"
