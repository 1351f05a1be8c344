# WHOLE SIGN-OFF
# Rebuilds both levels to GDS from a clean checkout, then the lane mask ECO on the top's final
# layout, runs the sign-off command on each, then the project's own checks on the layout that is
# handed off. It takes hours and runs outside CI.
SIGNOFF_OUT := build/signoff
PART_FINAL := $(SIGNOFF_OUT)/pcc_part/layout/final.v

# The own checks judge the ECO's layout, which is the product. CHECK_LAYOUT=release judges
# release 1.1's own top instead.
CHECK_LAYOUT ?= lane_mask
ifeq ($(CHECK_LAYOUT),release)
CHECK_SIGNOFF := $(SIGNOFF_OUT)/pcc_top
CHECK_TOP := build/pcc_top
CHECK_CHAINS := build/scan.chains
else
CHECK_SIGNOFF := $(SIGNOFF_OUT)/pcc_top_lane_mask
CHECK_TOP := build/pcc_top_lane_mask
CHECK_CHAINS := build/pcc_top_lane_mask/scan.chains
endif
TOP_FINAL := $(CHECK_SIGNOFF)/layout/final.v

.PHONY: signoff signoff-part signoff-top own-checks scan-chains

# With -j2 the partition's sign-off runs beside the top's flow. The own checks read both sign-off
# runs' outputs, so they start after them, and -k lets every one of them run.
signoff: signoff-lane-mask
	$(MAKE) -k own-checks

signoff-part: final-part views-part
	signoff run signoff/pcc_part.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pcc_part

signoff-top: signoff-part final-top
	signoff run signoff/pcc_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pcc_top \
	    -D partition_views=$(PART)/views -D partition_typical=$(PART)/views/pcc_part_typical.lib

# Chain numbers and lengths, from the stitching lines of both placement logs. The partitions'
# chains keep their numbers in partition 0 and move up by two for each further partition.
scan-chains: build/scan.chains
build/scan.chains: $(PART)/3_place.odb $(TOP)/3_place.odb
	( for q in 0 1 2 3; do \
	    sed -n 's/^SCAN chain scan_in\[\([0-9]*\)\]: \([0-9]*\) flops.*/\1 \2/p' $(PART)/logs/3_place.log | \
	        awk -v q=$$q '{ print $$1 + 2 * q, $$2 }'; \
	  done; \
	  sed -n 's/^SCAN chain scan_in\[\([0-9]*\)\]: \([0-9]*\) flops.*/\1 \2/p' $(TOP)/logs/3_place.log ) > $@.new
	test $$(wc -l < $@.new) -eq 14
	mv $@.new $@

# OWN CHECKS
# One target a check, so that make -k runs every one of them when one fails.
OWN_CHECKS := check-xcheck check-scan check-scan-members check-clock check-flat check-lanes check-tm2 check-bad-inputs
FLAT_ENV = TOP_NETLIST=$(TOP_FINAL) PART_NETLIST=$(PART_FINAL) \
    TOP_SPEF='$(CHECK_SIGNOFF)/parasitics/{corner}_*.spef' PART_SPEF='$(SIGNOFF_OUT)/pcc_part/parasitics/{corner}_*.spef'
.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

check-xcheck:
	scripts/xcheck netlist $(TOP_FINAL) $(PART_FINAL) final
check-scan: $(CHECK_CHAINS)
	scripts/scan_check $(CHECK_CHAINS) pcc_top $(TOP_FINAL) $(PART_FINAL)
check-scan-members: $(CHECK_CHAINS)
	scripts/scan_members $(CHECK_CHAINS) pcc_top $(TOP_FINAL) $(PART_FINAL)
check-clock:
	$(FLAT_ENV) sta -no_init -exit scripts/clock_report.tcl
check-flat:
	$(FLAT_ENV) sta -no_init -exit scripts/flat_timing.tcl
check-lanes:
	ODB=$(CHECK_TOP)/6_final.odb SPEF='$(CHECK_SIGNOFF)/parasitics/{corner}_*.spef' openroad -no_init -exit scripts/lane_report.tcl
# The partition draws no TopMetal2, so the top's GDS, which holds it, is the one to measure.
check-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_TOP)/6_final.gds pcc_top
check-bad-inputs:
	tests/checks/bad_inputs.sh
