source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set ::clock_tree_built 1
open_stage 4_cts
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set reports $build_dir/reports

# GLOBAL ROUTE
# Nets between the bands west of the logic column go around the macros through it, so every layer
# keeps its full capacity there, and Metal2 keeps a little room for cell pins.
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set route_setup_margin 0.10
set route_hold_margin 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 10
route_around_macros crossing_route
detailed_placement
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/5_route.congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
if {[info procs after_setup_repair] ne ""} {
    after_setup_repair global_routing $route_setup_margin
}
if {[info procs before_hold_repair] ne ""} {
    before_hold_repair $route_hold_margin $route_setup_margin hold_route
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_timing.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 > $reports/5_route.global.setup.rpt
report_corners 5_route_global
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
save_stage 5_global

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route.drc.rpt \
    -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/5_route.antenna.rpt]} {incr round} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc $reports/5_route.drc.rpt \
        -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_route.antenna.rpt
global_connect

save_stage 5_route
write_def $build_dir/5_route.def

# REPORTS
# The database and DEF are written first, since extraction drops the router's patches.
extract_corners $build_dir/5_route
report_stage 5_route
report_corners 5_route
