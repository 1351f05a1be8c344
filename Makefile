SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
OPENROAD ?= openroad -threads $(THREADS) -no_init -exit
YOSYS ?= yosys

RTL ?= rtl/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SPEED GRADE
# GRADE=125 builds the 125 MHz grade with the same rules into folders of its own. It synthesizes
# the lane mask's patched copy of the RTL, which the lane mask rules build, at 8.0 ns. GRADE=lp
# builds the low-power revision of release 1.2's product in the same way. Release 1.2 leaves GRADE
# empty.
GRADE ?=
PART_BLOCK := pcc_part$(if $(GRADE),_$(GRADE))
TOP_BLOCK := pcc_top$(if $(GRADE),_$(GRADE))
PART := build/$(PART_BLOCK)
TOP := build/$(TOP_BLOCK)
ifeq ($(GRADE),)
SYNTH_PERIOD_PS := 8510
SYNTH_RTL := $(RTL)
SYNTH_INPUTS := $(RTL)
else ifeq ($(GRADE),125)
SYNTH_PERIOD_PS := 8000
SYNTH_RTL := $(addprefix build/lane_mask/source/,$(RTL))
# The patched files have no rule here: make lane-mask-source builds them, and signoff-125 does
# so before it starts the grade's make.
SYNTH_INPUTS := $(RTL) eco/lane_mask/rtl.patch $(SYNTH_RTL)
export CORE_PERIOD := 8.0
else ifeq ($(GRADE),lp)
# The low-power revision is release 1.2's product at its period, from the lane mask's copy with
# the revision's own patch, which make low-power-source builds.
SYNTH_PERIOD_PS := 8510
SYNTH_RTL := $(addprefix build/low_power/source/,$(RTL))
SYNTH_INPUTS := $(RTL) eco/lane_mask/rtl.patch $(wildcard low_power/rtl.patch) $(SYNTH_RTL)
else
$(error GRADE=$(GRADE) is no speed grade or revision of this block)
endif
PART_SETUP := flow/pcc_part/setup.tcl $(if $(GRADE),flow/$(PART_BLOCK)/setup.tcl)
GRADE_TCL := $(wildcard flow/grade/*.tcl)
TOP_SETUP := flow/pcc_top/setup.tcl $(if $(GRADE),flow/$(TOP_BLOCK)/setup.tcl)
LIB_TCL := $(wildcard flow/lib/*.tcl)

PART_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: all synth-part floorplan-part place-part abstract-part check-floorplan-part check-timing-part cts-part early-part ci-part \
        synth-top floorplan-top place-top check-floorplan-top check-timing-top cts-top early-top images clean-part clean-top FORCE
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

$(PART)/synth.hash: $(SYNTH_INPUTS) flow/synth.tcl flow/lib/platform.tcl FORCE
	$(update_hash)
$(PART)/1_synth.v: $(PART)/synth.hash
	@mkdir -p $(PART)/logs
	SYNTH_TOP=pcc_part SYNTH_OUT=$@ SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_MACROS="$(PART_SRAM)" SYNTH_FILES="$(SYNTH_RTL)" \
	    $(YOSYS) -q -l $(PART)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(PART)/1_synth.stat.rpt

$(PART)/floorplan.hash: flow/floorplan.tcl $(PART_SETUP) flow/pcc_part/floorplan.tcl constraints/pcc_part.sdc $(LIB_TCL) FORCE
	$(update_hash)
$(PART)/2_floorplan.odb: $(PART)/floorplan.hash $(PART)/1_synth.v
	BLOCK=$(PART_BLOCK) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PART)/logs/2_floorplan.log | grep -E "^(FLOORPLAN|MACRO|wns|tns|hold)|Error"

$(PART)/place.hash: flow/place.tcl $(PART_SETUP) constraints/pcc_part.sdc $(LIB_TCL) FORCE
	$(update_hash)
$(PART)/3_place.odb: $(PART)/place.hash $(PART)/2_floorplan.odb
	BLOCK=$(PART_BLOCK) $(OPENROAD) flow/place.tcl 2>&1 | tee $(PART)/logs/3_place.log | grep -E "^(wns|tns|hold|instances|cell_area)|Error"

$(PART)/abstract.hash: flow/abstract.tcl constraints/pcc_part.sdc $(LIB_TCL) FORCE
	$(update_hash)
# One session for each corner: with several loaded, every view would get the slow clock-to-output.
# The top reads the slow and fast views, and sign-off the typical one as well.
$(PART)/abstract/pcc_part.lef: $(PART)/abstract.hash $(PART)/3_place.odb
	for corner in slow typical fast; do \
	    BLOCK=$(PART_BLOCK) CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(PART)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

$(PART)/reports/check_floorplan.txt: flow/check_floorplan.py $(PART_SETUP) $(PART)/2_floorplan.odb $(PART)/3_place.odb
	@mkdir -p $(@D)
	openroad -python -no_init flow/check_floorplan.py --block $(PART_BLOCK) --floorplan $(PART)/2_floorplan.odb \
	    --placed $(PART)/3_place.odb > $@.new 2>&1; status=$$?; grep -E "^(FAIL|FIGURE|CHECK)" $@.new; \
	    [ $$status -eq 0 ] && mv $@.new $@

early-part: $(PART)/3_place.odb
	signoff run signoff/$(PART_BLOCK).toml --early $(PART)/3_place.odb

ci-part: place-part check-floorplan-part check-timing-part

# TOP
# The routed partition's views. The top is laid out and timed with them from the floorplan on, so
# a clean build routes the partition first, and new views rebuild every stage of the top.
PARTITION_VIEWS ?= $(PART)/views
TOP_VIEWS := $(addprefix $(PARTITION_VIEWS)/,pcc_part.lef pcc_part_slow.lib pcc_part_fast.lib)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

$(TOP)/synth.hash: $(SYNTH_INPUTS) flow/synth.tcl flow/lib/platform.tcl FORCE
	$(update_hash)
$(TOP)/1_synth.v: $(TOP)/synth.hash
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=pcc_top SYNTH_OUT=$@ SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_MACROS="$(TOP_SRAM) $(PART_SRAM)" SYNTH_BLACKBOXES=pcc_part \
	    SYNTH_FILES="$(SYNTH_RTL)" $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(TOP)/1_synth.stat.rpt

$(TOP)/floorplan.hash: flow/floorplan.tcl $(TOP_SETUP) flow/pcc_top/floorplan.tcl constraints/pcc_top.sdc $(LIB_TCL) $(TOP_VIEWS) FORCE
	$(update_hash)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash $(TOP)/1_synth.v
	PARTITION_VIEWS=$(PARTITION_VIEWS) BLOCK=$(TOP_BLOCK) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep -E "^(FLOORPLAN|MACRO|BLOCK|wns|tns|hold)|Error"

$(TOP)/place.hash: flow/place.tcl $(TOP_SETUP) constraints/pcc_top.sdc $(LIB_TCL) FORCE
	$(update_hash)
$(TOP)/3_place.odb: $(TOP)/place.hash $(TOP)/2_floorplan.odb
	PARTITION_VIEWS=$(PARTITION_VIEWS) BLOCK=$(TOP_BLOCK) $(OPENROAD) flow/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log | grep -E "^(wns|tns|hold|instances|cell_area)|Error"

# The channels between the partitions.
check-floorplan-top: $(TOP)/reports/check_floorplan.txt
$(TOP)/reports/check_floorplan.txt: flow/check_floorplan.py $(TOP)/2_floorplan.odb
	@mkdir -p $(@D)
	openroad -python -no_init flow/check_floorplan.py --block $(TOP_BLOCK) --floorplan $(TOP)/2_floorplan.odb > $@.new 2>&1; \
	    status=$$?; grep -E "^(FAIL|FIGURE|CHECK)" $@.new; [ $$status -eq 0 ] && mv $@.new $@

early-top: $(TOP)/3_place.odb
	signoff run signoff/$(TOP_BLOCK).toml --early $(TOP)/3_place.odb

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
	    BLOCK=$(PART_BLOCK) STAGE=3_place MODE=$$mode $(OPENROAD) flow/check_timing.tcl > $(PART)/logs/check_timing_$$mode.log 2>&1; \
	    status=$$?; grep -E "^CHECK|Error" $(PART)/logs/check_timing_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done
check-timing-top: $(TOP)/3_place.odb flow/check_timing.tcl
	for mode in func shift; do \
	    BLOCK=$(TOP_BLOCK) STAGE=3_place MODE=$$mode $(OPENROAD) flow/check_timing.tcl > $(TOP)/logs/check_timing_$$mode.log 2>&1; \
	    status=$$?; grep -E "^CHECK|Error" $(TOP)/logs/check_timing_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

include flow/backend.mk
include flow/top_backend.mk
include ci.mk
include signoff.mk
include flow/views.mk
include flow/power.mk
include eco/lane_mask/lane_mask.mk
include grade/grade.mk
include low_power/low_power.mk
