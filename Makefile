SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
OPENROAD ?= openroad -threads $(THREADS) -no_init -exit
YOSYS ?= yosys

RTL ?= rtl/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PART := build/pcc_part
TOP := build/pcc_top
LIB_TCL := $(wildcard flow/lib/*.tcl)

PART_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: all synth-part floorplan-part place-part abstract-part check-floorplan-part check-timing-part cts-part early-part ci-part \
        synth-top floorplan-top place-top check-timing-top cts-top early-top images clean-part clean-top FORCE
.DELETE_ON_ERROR:

all: place-part place-top

# A stage's hash file is rewritten only when the content of its inputs changes, and each stage
# depends on it and on the database of the stage before. A stage therefore reruns when its own
# inputs change in content or when an earlier stage was rebuilt.
define update_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

# PARTITION
synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb
abstract-part: $(PART)/abstract/pcc_part.lef
check-floorplan-part: $(PART)/reports/check_floorplan.txt

$(PART)/synth.hash: $(RTL) flow/synth.tcl flow/lib/platform.tcl FORCE
	$(update_hash)
$(PART)/1_synth.v: $(PART)/synth.hash
	@mkdir -p $(PART)/logs
	SYNTH_TOP=pcc_part SYNTH_OUT=$@ SYNTH_PERIOD_PS=8510 SYNTH_MACROS="$(PART_SRAM)" SYNTH_FILES="$(RTL)" \
	    $(YOSYS) -q -l $(PART)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(PART)/1_synth.stat.rpt

$(PART)/floorplan.hash: flow/floorplan.tcl flow/pcc_part/setup.tcl flow/pcc_part/floorplan.tcl constraints/pcc_part.sdc $(LIB_TCL) FORCE
	$(update_hash)
$(PART)/2_floorplan.odb: $(PART)/floorplan.hash $(PART)/1_synth.v
	BLOCK=pcc_part $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PART)/logs/2_floorplan.log | grep -E "^(FLOORPLAN|MACRO|wns|tns|hold)|Error"

$(PART)/place.hash: flow/place.tcl flow/pcc_part/setup.tcl constraints/pcc_part.sdc $(LIB_TCL) FORCE
	$(update_hash)
$(PART)/3_place.odb: $(PART)/place.hash $(PART)/2_floorplan.odb
	BLOCK=pcc_part $(OPENROAD) flow/place.tcl 2>&1 | tee $(PART)/logs/3_place.log | grep -E "^(wns|tns|hold|instances|cell_area)|Error"

$(PART)/abstract.hash: flow/abstract.tcl constraints/pcc_part.sdc $(LIB_TCL) FORCE
	$(update_hash)
# One session for each corner: with several loaded, every view would get the slow clock-to-output.
# The top reads the slow and fast views, and sign-off the typical one as well.
$(PART)/abstract/pcc_part.lef: $(PART)/abstract.hash $(PART)/3_place.odb
	for corner in slow typical fast; do \
	    BLOCK=pcc_part CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(PART)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

$(PART)/reports/check_floorplan.txt: flow/check_floorplan.py flow/pcc_part/setup.tcl $(PART)/2_floorplan.odb $(PART)/3_place.odb
	@mkdir -p $(@D)
	openroad -python -no_init flow/check_floorplan.py --block pcc_part --floorplan $(PART)/2_floorplan.odb \
	    --placed $(PART)/3_place.odb > $@.new 2>&1; status=$$?; grep -E "^(FAIL|FIGURE|CHECK)" $@.new; \
	    [ $$status -eq 0 ] && mv $@.new $@

early-part: $(PART)/3_place.odb
	signoff run signoff/pcc_part.toml --early $(PART)/3_place.odb

ci-part: place-part check-floorplan-part check-timing-part

# TOP
# The routed partition's views. The top is laid out and timed with them from the floorplan on, so
# a clean build routes the partition first, and new views rebuild every stage of the top.
PARTITION_VIEWS ?= $(PART)/views
TOP_VIEWS := $(addprefix $(PARTITION_VIEWS)/,pcc_part.lef pcc_part_slow.lib pcc_part_fast.lib)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

$(TOP)/synth.hash: $(RTL) flow/synth.tcl flow/lib/platform.tcl FORCE
	$(update_hash)
$(TOP)/1_synth.v: $(TOP)/synth.hash
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=pcc_top SYNTH_OUT=$@ SYNTH_PERIOD_PS=8510 SYNTH_MACROS="$(TOP_SRAM) $(PART_SRAM)" SYNTH_BLACKBOXES=pcc_part \
	    SYNTH_FILES="$(RTL)" $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(TOP)/1_synth.stat.rpt

$(TOP)/floorplan.hash: flow/floorplan.tcl flow/pcc_top/setup.tcl flow/pcc_top/floorplan.tcl constraints/pcc_top.sdc $(LIB_TCL) $(TOP_VIEWS) FORCE
	$(update_hash)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash $(TOP)/1_synth.v
	PARTITION_VIEWS=$(PARTITION_VIEWS) BLOCK=pcc_top $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep -E "^(FLOORPLAN|MACRO|BLOCK|wns|tns|hold)|Error"

$(TOP)/place.hash: flow/place.tcl flow/pcc_top/setup.tcl constraints/pcc_top.sdc $(LIB_TCL) FORCE
	$(update_hash)
$(TOP)/3_place.odb: $(TOP)/place.hash $(TOP)/2_floorplan.odb
	PARTITION_VIEWS=$(PARTITION_VIEWS) BLOCK=pcc_top $(OPENROAD) flow/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log | grep -E "^(wns|tns|hold|instances|cell_area)|Error"

early-top: $(TOP)/3_place.odb
	signoff run signoff/pcc_top.toml --early $(TOP)/3_place.odb

# PICTURES
images: $(PART)/3_place.png $(TOP)/3_place.png $(PART)/6_final.png $(TOP)/6_final.png
%.png: %.odb flow/image.py
	ODB=$< PNG=$@ openroad -python -no_init flow/image.py 2>&1 | grep ^IMAGE

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

# CONSTRAINT CHECKS
check-timing-part: $(PART)/3_place.odb flow/check_timing.tcl
	for mode in func shift; do \
	    BLOCK=pcc_part STAGE=3_place MODE=$$mode $(OPENROAD) flow/check_timing.tcl > $(PART)/logs/check_timing_$$mode.log 2>&1; \
	    status=$$?; grep -E "^CHECK|Error" $(PART)/logs/check_timing_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done
check-timing-top: $(TOP)/3_place.odb flow/check_timing.tcl
	for mode in func shift; do \
	    BLOCK=pcc_top STAGE=3_place MODE=$$mode $(OPENROAD) flow/check_timing.tcl > $(TOP)/logs/check_timing_$$mode.log 2>&1; \
	    status=$$?; grep -E "^CHECK|Error" $(TOP)/logs/check_timing_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

include flow/backend.mk
include flow/top_backend.mk
include ci.mk
include signoff.mk
include flow/views.mk
include eco/lane_mask/lane_mask.mk
