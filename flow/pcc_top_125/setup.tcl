# The grade's routed partition views once they exist, else its placed partition's abstract.
if {![info exists ::env(PARTITION_VIEWS)] || $::env(PARTITION_VIEWS) eq ""} {
    set ::env(PARTITION_VIEWS) [expr {[file exists build/pcc_part_125/views/pcc_part_fast.lib] ?
        "build/pcc_part_125/views" : "build/pcc_part_125/abstract"}]
}
source flow/pcc_top/setup.tcl
set build_dir build/pcc_top_125
set partition_layout build/pcc_part_125
set ::CORE_PERIOD 8.0
