# WHOLE SIGN-OFF
# Rebuilds every level to GDS from a clean checkout: release 1.2, which is release 1.1's two levels
# with the lane mask ECO on the top's final layout, and beside it the 125 MHz grade. It runs the
# sign-off command on each, then the project's own checks on each grade's layout that is handed
# off. It takes hours and runs outside CI.
SIGNOFF_OUT := build/signoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv from each sign-off run.
SIGNOFF_ARGS ?=
PART_FINAL := $(SIGNOFF_OUT)/$(PART_BLOCK)/layout/final.v

# Release 1.2's own checks judge the ECO's layout, which is the product. CHECK_LAYOUT=release
# judges release 1.1's own top instead. The grade has no ECO.
CHECK_LAYOUT ?= lane_mask
ifneq ($(GRADE),)
CHECK_SIGNOFF := $(SIGNOFF_OUT)/$(TOP_BLOCK)
CHECK_TOP := $(TOP)
CHECK_CHAINS := $(TOP)/scan.chains
else ifeq ($(CHECK_LAYOUT),release)
CHECK_SIGNOFF := $(SIGNOFF_OUT)/pcc_top
CHECK_TOP := build/pcc_top
CHECK_CHAINS := build/scan.chains
else
CHECK_SIGNOFF := $(SIGNOFF_OUT)/pcc_top_lane_mask
CHECK_TOP := build/pcc_top_lane_mask
CHECK_CHAINS := build/pcc_top_lane_mask/scan.chains
endif
TOP_FINAL := $(CHECK_SIGNOFF)/layout/final.v
SCAN_CHAINS := $(if $(GRADE),$(TOP)/scan.chains,build/scan.chains)

.PHONY: signoff signoff-1.2 signoff-125 signoff-lp signoff-grade signoff-part signoff-top own-checks scan-chains

# Both grades and the low-power revision build side by side, the grade and the revision each in a
# make of its own. With -j4 each partition's sign-off runs beside its top's flow. The own checks
# read the sign-off runs' outputs, so they start after them, and -k lets every one of them run.
signoff: signoff-1.2 signoff-125 signoff-lp

signoff-1.2: signoff-lane-mask
	$(MAKE) -k own-checks

# The grade's make reads the lane mask's patched sources and the grade's descriptions, which this
# make builds first and the grade's leaves alone.
signoff-125: lane-mask-source grade-125-designs
	$(MAKE) GRADE=125 signoff-grade

# The revision's make reads the lane mask's patched sources with its own patch and its own
# descriptions, which this make builds first.
signoff-lp: low-power-source low-power-designs
	$(MAKE) GRADE=lp signoff-grade

signoff-grade: signoff-top
	$(MAKE) -k own-checks

signoff-part: final-part views-part
	signoff run signoff/$(PART_BLOCK).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(PART_BLOCK)

signoff-top: signoff-part final-top
	signoff run signoff/$(TOP_BLOCK).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_BLOCK) \
	    -D partition_views=$(PART)/views -D partition_typical=$(PART)/views/pcc_part_typical.lib

# Chain numbers and lengths, from the stitching lines of both placement logs. The partitions'
# chains keep their numbers in partition 0 and move up by two for each further partition.
scan-chains: $(SCAN_CHAINS)
$(SCAN_CHAINS): $(PART)/3_place.odb $(TOP)/3_place.odb
	( for q in 0 1 2 3; do \
	    sed -n 's/^SCAN chain scan_in\[\([0-9]*\)\]: \([0-9]*\) flops.*/\1 \2/p' $(PART)/logs/3_place.log | \
	        awk -v q=$$q '{ print $$1 + 2 * q, $$2 }'; \
	  done; \
	  sed -n 's/^SCAN chain scan_in\[\([0-9]*\)\]: \([0-9]*\) flops.*/\1 \2/p' $(TOP)/logs/3_place.log ) > $@.new
	test $$(wc -l < $@.new) -eq 14
	mv $@.new $@

# OWN CHECKS
# One target a check, so that make -k runs every one of them when one fails.
# The checks' own bad inputs run once, with release 1.2's make.
OWN_CHECKS := check-xcheck check-scan check-scan-members check-clock check-clock-slew check-flat check-lanes check-tm2 check-antenna check-channels \
    $(if $(GRADE),,check-bad-inputs)
FLAT_ENV = TOP_NETLIST=$(TOP_FINAL) PART_NETLIST=$(PART_FINAL) PART_DIR=$(PART) \
    TOP_SPEF='$(CHECK_SIGNOFF)/parasitics/{corner}_*.spef' PART_SPEF='$(SIGNOFF_OUT)/$(PART_BLOCK)/parasitics/{corner}_*.spef'
.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

check-xcheck:
	scripts/xcheck netlist $(TOP_FINAL) $(PART_FINAL) final$(if $(GRADE),_$(GRADE))
check-scan: $(CHECK_CHAINS)
	scripts/scan_check --name scan$(if $(GRADE),_$(GRADE)) $(CHECK_CHAINS) pcc_top $(TOP_FINAL) $(PART_FINAL)
check-scan-members: $(CHECK_CHAINS)
	scripts/scan_members $(CHECK_CHAINS) pcc_top $(TOP_FINAL) $(PART_FINAL)
# The grade holds every macro clock to no later than its read capture flops. Release 1.2 was laid
# out before that rule, and its macro clocks come up to 0.235 ns after their capture flops, which
# its read budget of about 1.0 ns at 8.51 ns covers in sign-off's setup check. Its report holds
# them to 0.25 ns, so that a layout that moves them further still fails.
SRAM_OFFSET_LIMIT_NS := $(if $(GRADE),0.0,0.25)
check-clock:
	$(FLAT_ENV) SRAM_OFFSET_LIMIT_NS=$(SRAM_OFFSET_LIMIT_NS) sta -no_init -exit scripts/clock_report.tcl
check-clock-slew:
	$(FLAT_ENV) sta -no_init -exit scripts/clock_slew.tcl
check-flat:
	$(FLAT_ENV) REPORT_DIR=build/checks/flat_timing$(if $(GRADE),_$(GRADE)) sta -no_init -exit scripts/flat_timing.tcl
check-lanes:
	PART_DIR=$(PART) ODB=$(CHECK_TOP)/6_final.odb SPEF='$(CHECK_SIGNOFF)/parasitics/{corner}_*.spef' openroad -no_init -exit scripts/lane_report.tcl
# The partition draws no TopMetal2, so the top's GDS, which holds it, is the one to measure.
check-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_TOP)/6_final.gds pcc_top
# The strict antenna deck reads the whole top with its partitions and SRAMs, which takes over half
# an hour at four threads.
check-antenna:
	$(PYTHON_EXE) scripts/antenna_strict.py $(CHECK_TOP)/6_final.gds pcc_top --out build/checks/antenna$(if $(GRADE),_$(GRADE)) \
	    --threads 4 --odb $(CHECK_TOP)/6_final.odb
check-channels:
	openroad -python -no_init flow/check_floorplan.py --block $(TOP_BLOCK) --floorplan $(CHECK_TOP)/6_final.odb
check-bad-inputs: $(SCAN_CHAINS)
	tests/checks/bad_inputs.sh
