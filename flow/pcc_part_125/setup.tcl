source flow/pcc_part/setup.tcl
set build_dir build/pcc_part_125
set ::CORE_PERIOD 8.0

# FLOORPLAN
# Release 1.2's core, which the top's outline, channels and grid follow.
set core_size_um {1012.80 1379.70}
