source flow/pcc_part/setup.tcl
set build_dir build/pcc_part_lp

# FLOORPLAN
# Release 1.2's core, which the top's outline, channels and grid follow.
set core_size_um {1012.80 1379.70}

# CAPACITANCE MARGIN
# Sign-off reads the slow corner's capacitance at 1.12 times the nominal extraction, and with the
# revision's placement one register output came to 305.7 fF against the 300 fF limit after routing,
# which the ECO's split, at 95% of the nominal figure, did not see. Placement repairs with a margin.
set place_repair_options {-cap_margin 20}
