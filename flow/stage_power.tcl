source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

# TYPICAL CORNER
# Sign-off reports power at the typical corner, which the flow's stages never load.
set corners typical
if {[llength $blocks]} {
    set blocks [list [list pcc_part $partition_views/pcc_part.lef [list typical $partition_views/pcc_part_typical.lib]]]
}
set odb $::env(POWER_ODB)
read_db $odb
read_timing $macros $blocks

# NETLIST
# Fill and decap cells have no signal pin and no function, so the simulation leaves them out.
if {$::env(POWER_STEP) eq "netlist"} {
    set physical {}
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            set signals 0
            foreach mterm [$cell getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL"} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$cell getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    puts "POWER netlist $::env(POWER_NETLIST) from $odb"
    exit
}

# CONSTRAINTS AND PARASITICS
# Clocks propagate from the tree stage on, as in the flow's own stages.
set ::clock_tree_built [expr {![regexp {^[123]_} [file tail $odb]]}]
read_constraints func
set_parasitics
estimate_parasitics -placement

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
        puts "POWER pins $origin $count"
    }
}

# GROUPS
# The partitions are hardened blocks whose Liberty carries no power. Sign-off adds each copy at
# its own run's figure, so the top's own cells are the design less its blocks.
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
foreach name {total sequential combinational clock macro} {
    puts "POWER group $name [lrange $groups 0 3]"
    set groups [lrange $groups 4 end]
}
set blocks_power {0.0 0.0 0.0 0.0}
set block_count 0
foreach inst [get_cells -filter "ref_name == pcc_part"] {
    set blocks_power [lmap sum $blocks_power value [sta::instance_power $inst $scene] {expr {$sum + $value}}]
    incr block_count
}
puts "POWER group blocks $blocks_power $block_count"

# CLOCK GATES
foreach gate [get_cells -hierarchical -filter "ref_name =~ *lgcp*"] {
    set name [get_full_name $gate]
    set clock [lindex [get_property [get_pins $name/CLK] activity] 0]
    set gated [lindex [get_property [get_pins $name/GCLK] activity] 0]
    set enable [lindex [get_property [get_pins $name/GATE] activity] 1]
    set test [lindex [get_property [get_pins $name/SCE] activity] 1]
    puts "POWER gate $name $clock $gated $enable $test"
}
