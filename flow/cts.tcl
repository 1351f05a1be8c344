source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
open_stage 3_place

# CLOCK TREE
set detached [detach_sram_clocks]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
hang_sram_clocks $detached
pull_clock_gates
route_around_macros crossing_cts
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, so that clocks propagate and port delays count from
# the registers' mean arrival. scan_en and test_mode are left free, so that the chains get hold
# repair along with the functional paths.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# SKEW
# The port delays count from the register nearest the mean arrival, which the trim moves, so the
# constraints are read once more.
trim_clock_skew
detailed_placement
read_constraints
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
report_clock_sinks

# REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
if {[info procs after_setup_repair] ne ""} {
    after_setup_repair placement $cts_setup_margin
}
if {[info procs before_hold_repair] ne ""} {
    before_hold_repair $cts_hold_margin $cts_setup_margin hold_cts
}
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

save_stage 4_cts
estimate_parasitics -placement
report_stage 4_cts
report_corners 4_cts
