source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
open_stage 2_floorplan

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_exclude

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design {*}$place_repair_options
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffering
detailed_placement
check_placement -verbose

global_connect
save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
