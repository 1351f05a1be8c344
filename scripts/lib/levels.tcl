set project_root [file normalize [file dirname [info script]]/../..]
cd $project_root
source flow/lib/platform.tcl

namespace eval levels {
    variable partition_master pcc_part
    variable partition_instances {u_part0 u_part1 u_part2 u_part3}

    proc env {name {default ""}} {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            return $::env($name)
        }
        return $default
    }

    # A path may hold {corner}, for parasitics written one file a corner, and a * where sign-off
    # names a corner by its voltage and temperature. It must then match one file. Sign-off's
    # names begin with typ for the typical corner.
    proc need_file {variable} {
        set path [env $variable]
        set corner [env CORNER]
        if {[string first * $path] >= 0 && $corner eq "typical"} {
            set corner typ
        }
        set path [string map [list "{corner}" $corner] $path]
        if {$path eq ""} {
            error "$variable is not set"
        }
        if {[string first * $path] >= 0} {
            set matches [glob -nocomplain -- $path]
            if {[llength $matches] != 1} {
                error "$variable: [llength $matches] files match $path"
            }
            set path [lindex $matches 0]
        }
        if {![file exists $path] || [file size $path] == 0} {
            error "$variable: missing or empty file $path"
        }
        return $path
    }

    proc corner {{corners ""}} {
        if {$corners eq ""} {
            set corners $::corners
        }
        set corner [env CORNER]
        if {$corner ni $corners} {
            error "CORNER must be one of $corners, not '$corner'"
        }
        return $corner
    }

    proc capture {script} {
        sta::redirect_string_begin
        set failed [catch {uplevel 1 $script} message]
        set text [sta::redirect_string_end]
        if {$failed} {
            error $message
        }
        return $text
    }

    # DESIGN
    # ODB reads one level's database; TOP_NETLIST, PART_NETLIST, TOP_SPEF and PART_SPEF read
    # both levels flat in sta, with the partition's parasitics on each of its copies.
    proc load_design {corner} {
        variable design
        variable flat
        define_corners $corner
        read_liberty -corner $corner $::cell_lib($corner)
        if {[env ODB] ne ""} {
            set flat 0
            if {[info commands read_db] eq ""} {
                error "ODB needs openroad"
            }
            read_db [need_file ODB]
            set design [[ord::get_db_block] getName]
            foreach master [block_masters] {
                read_liberty -corner $corner [master_lib $master $corner]
            }
            if {[env SPEF] ne ""} {
                set spef [need_file SPEF]
                read_spef $spef
                check_annotation
                puts "LEVELS $design from [env ODB], parasitics $spef, corner $corner"
            } else {
                source $::platform_dir/setRC.tcl
                estimate_parasitics -placement
                puts "LEVELS $design from [env ODB], parasitics estimated from placement, corner $corner"
            }
        } else {
            set flat 1
            set top_netlist [need_file TOP_NETLIST]
            set part_netlist [need_file PART_NETLIST]
            set top_spef [need_file TOP_SPEF]
            set part_spef [need_file PART_SPEF]
            foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
                read_liberty -corner $corner [sram_lib $master $corner]
            }
            read_verilog $part_netlist
            read_verilog $top_netlist
            link_design pcc_top
            set design pcc_top
            set copies [get_cells -quiet -filter "ref_name == $levels::partition_master" *]
            if {[llength $copies] != [llength $levels::partition_instances]} {
                error "expected [llength $levels::partition_instances] copies of $levels::partition_master, found [llength $copies]"
            }
            read_spef $top_spef
            foreach instance $levels::partition_instances {
                read_spef -path $instance $part_spef
            }
            check_annotation
            puts "LEVELS flat pcc_top from $top_netlist and $part_netlist, parasitics $top_spef and $part_spef on [llength $copies] copies, corner $corner"
        }
    }

    # One corner and mode of both levels read flat, from CORNER and MODE.
    proc load_flat {modes {corners ""}} {
        set corner [corner $corners]
        set mode [env MODE]
        if {$mode ni $modes} {
            error "MODE must be one of $modes, not '$mode'"
        }
        if {[env ODB] ne ""} {
            error "[file tail [info script]] reads both levels' netlists and SPEF files, not a database"
        }
        load_design $corner
        read_sdc $mode
        return [list $corner $mode]
    }

    proc block_masters {} {
        set masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] && [$master getName] ni $masters} {
                lappend masters [$master getName]
            }
        }
        return $masters
    }

    proc master_lib {master corner} {
        variable partition_master
        if {[string match RM_IHPSG13_* $master]} {
            return [sram_lib $master $corner]
        }
        # PART_LIB may hold {corner}. Without it, the routed partition's views in PART_DIR come
        # before the placed one's abstract.
        if {$master eq $partition_master} {
            set part_dir [env PART_DIR build/pcc_part]
            set views [expr {[file exists $part_dir/views/pcc_part_$corner.lib] ? "views" : "abstract"}]
            set lib [string map [list "{corner}" $corner] [env PART_LIB $part_dir/$views/pcc_part_$corner.lib]]
            if {![file exists $lib]} {
                error "no timing view $lib for $master"
            }
            return $lib
        }
        error "no timing view for block $master"
    }

    # Every loaded net must carry extracted parasitics. A driver whose net has no load, such as
    # an SRAM's unused read port, needs none.
    proc check_annotation {} {
        set text [capture {report_parasitic_annotation -report_unannotated}]
        if {![regexp {Found (\d+) unannotated drivers} $text]} {
            error "unreadable report_parasitic_annotation output"
        }
        set missing {}
        set section ""
        foreach line [split $text "\n"] {
            if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
            set name [string trim $line]
            if {$name eq "" || $section eq ""} continue
            if {[loaded $name]} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            puts "LEVELS [llength $missing] loaded drivers without parasitics, for example [lrange $missing 0 9]"
            error "[llength $missing] loaded drivers without parasitics"
        }
    }

    proc loaded {name} {
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
            if {![llength $object]} {
                return 1
            }
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $object]
        }
        if {![llength $net] || $net eq "NULL"} {
            return 0
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -filter "direction == output" -of_objects $net]
        return [expr {[llength $loads] + [llength $outputs] > 0}]
    }

    # Partition copies that are read as hardened blocks, not as their netlist.
    proc hardened_instances {} {
        variable flat
        variable partition_master
        if {$flat} {
            return {}
        }
        set names {}
        foreach cell [get_cells -quiet -filter "ref_name == $partition_master" *] {
            lappend names [get_full_name $cell]
        }
        return [lsort $names]
    }

    # CONSTRAINTS
    proc read_sdc {mode} {
        variable design
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
        set ::clock_tree_built 1
        switch -- $design {
            pcc_top { set sdc constraints/pcc_top.sdc }
            pcc_part { set sdc constraints/pcc_part.sdc }
            default { error "no constraints for design $design" }
        }
        ::read_sdc $sdc
        set_propagated_clock [all_clocks]
        puts "LEVELS constraints $sdc, mode $mode"
    }

    # ARRIVALS
    # The SDC's port driver puts its delay on the port's net, so a clock is measured from the
    # earliest load of that net. Only the wire from the pin to its first cell is left out.
    proc port_arrival {port} {
        set pins [sta::find_port_pins_matching $port 0 0]
        if {[llength $pins] != 1} {
            error "no port $port"
        }
        set net [get_nets -quiet $port]
        if {[llength $net] != 1} {
            error "no net named after port $port"
        }
        set earliest ""
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$earliest eq ""} {
            error "port $port drives no cell"
        }
        return $earliest
    }

    # Flop and SRAM clock pins of a clock; clock gates are not sinks.
    proc clock_sinks {clock} {
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [[[$pin instance] cell] name]
            if {[string match *lgcp* $cell]} continue
            lappend sinks $pin
        }
        return $sinks
    }

    # SRAM READS
    proc sram_macros {} {
        set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
        if {![llength $macros]} {
            error "no SRAM macro in $levels::design"
        }
        return $macros
    }

    # Each register that a macro clock pin's DOUT pins reach through logic, as its clock pin with
    # the pins of the launch and the capture clock path. An arrival query drops the paths that
    # find_timing_paths gave, so their pins are read here at once.
    proc sram_reads {clock_pin} {
        set outputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"]
        set reads {}
        foreach path [find_timing_paths -from $clock_pin -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            if {![$path is_check]} {
                error "[get_full_name $clock_pin] reads into [get_full_name [$path pin]], which no register check times"
            }
            lappend reads [list [get_property $path endpoint_clock_pin] [lreverse [[$path path] pins]] [lreverse [[$path target_clk_path] pins]]]
        }
        return $reads
    }

    # SESSIONS
    # Run this script again in a session of its own for each setting, since a generated or
    # propagated clock mixes corners in one session. Each setting is a dict of environment values.
    proc each_session {settings} {
        set script [file normalize [info script]]
        set results {}
        foreach setting $settings {
            set assignments {}
            dict for {name value} $setting {
                lappend assignments $name=$value
            }
            set failed [catch {exec env {*}$assignments [info nameofexecutable] -no_init -exit $script 2>@1} output]
            lappend results [list $setting $failed $output]
        }
        return $results
    }
}
