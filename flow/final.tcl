source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set ::clock_tree_built 1

# TIMING VIEWS
# With VIEW_CORNER set, the session writes that corner's Liberty view of the final layout, and the
# abstract with the slow one. Each corner needs a session of its own: with several loaded, every view
# gets the slow corner's clock-to-output. The views leave out the port drivers, since
# write_timing_model would add the clock port's driver to every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set ::timing_model_view 1
    read_db [stage_path 6_final.odb]
    read_timing $macros $blocks [list $corner]
    read_constraints
    set_parasitics
    set view_dir $build_dir/views
    file mkdir $view_dir
    extract_corners $view_dir/$design [list $corner]
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    }
    exit
}

open_stage 5_eco2
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# A level's own repairs to the routed layout come before fill.
if {[file exists flow/$design/final.tcl]} {
    source flow/$design/final.tcl
}

# FILL
# Plain fill only, since decap cells break the kit's Metal1 spacing next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# FINAL DATABASE
save_stage 6_final
write_def $build_dir/6_final.def

# GDS
# KLayout reads the DEF with the LEFs that its technology file names relative to the DEF's folder.
# A hardened block joins with its LEF and the GDS of its own final stage.
set sram_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$sram.gds
set layout_lefs [list $tech_lef $cell_lef [sram_lef $sram]]
set layout_gds [list $platform_dir/gds/sg13g2_stdcell.gds $sram_gds]
foreach block $blocks {
    set name [lindex $block 0]
    lappend layout_lefs [file normalize [lindex $block 1]]
    set gds [expr {[info exists partition_layout] ? "$partition_layout/6_final.gds" : "build/$name/6_final.gds"}]
    if {![file exists $gds]} {
        error "no layout of $name at $gds"
    }
    lappend layout_gds [file normalize $gds]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
    --output $build_dir/klayout.lyt --lef-files {*}$layout_lefs \
    --reference-dir $build_dir --map-files $platform_dir/sg13g2.map
# The macro's GDS leaves some of its bit-cell views empty, as the platform expects.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
    -rd in_files=$layout_gds -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map=$platform_dir/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py \
    > $build_dir/logs/6_final_gds.log 2>@1

# REPORTS
check_antennas -report_file $build_dir/reports/6_final.antenna.rpt
extract_corners $build_dir/6_final
report_stage 6_final
report_corners 6_final
