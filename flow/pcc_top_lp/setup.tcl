# The revision's routed partition views once they exist, else its placed partition's abstract.
if {![info exists ::env(PARTITION_VIEWS)] || $::env(PARTITION_VIEWS) eq ""} {
    set ::env(PARTITION_VIEWS) [expr {[file exists build/pcc_part_lp/views/pcc_part_fast.lib] ?
        "build/pcc_part_lp/views" : "build/pcc_part_lp/abstract"}]
}
source flow/pcc_top/setup.tcl
set build_dir build/pcc_top_lp
set partition_layout build/pcc_part_lp
