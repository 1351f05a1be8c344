source flow/pcc_part/setup.tcl
set build_dir build/pcc_part_lp

# FLOORPLAN
# Release 1.2's core, which the top's outline, channels and grid follow.
set core_size_um {1012.80 1379.70}
