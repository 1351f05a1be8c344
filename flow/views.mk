# HAND-OFF VIEWS
# Included at the end of the Makefile. Views of VIEW_BLOCK go to build/views/VIEW_BLOCK, from the
# final stage's database and GDS unless VIEW_DB and VIEW_GDS name another final layout of it. The
# top's views come from the lane mask ECO's layout, which is the one handed off.
VIEW_BLOCK ?= $(TOP_BLOCK)
VIEW_THREADS ?= 4
VIEW_DIR := build/views/$(VIEW_BLOCK)

# SPEED GRADES
# A grade's level, such as pcc_top_125, keeps release 1.2's module names in its flow and sign-off.
# Its views carry the grade in their file, library and cell names, and the grade's top is read
# back with the grade's partition views from VIEW_PARTITION_DIR. The level, not GRADE, sets the
# partition and the period: a grade's sessions get its period, and release 1.2's never see the
# one that GRADE exports. PARTITION_VIEWS and PARTITION_NETLIST on the command line name another
# layout of the partition.
VIEW_GRADE := $(if $(filter pcc_part pcc_top,$(VIEW_BLOCK)),,$(lastword $(subst _, ,$(VIEW_BLOCK))))
VIEW_DESIGN := $(patsubst %_$(VIEW_GRADE),%,$(VIEW_BLOCK))
ifeq ($(filter pcc_part pcc_top,$(VIEW_DESIGN)),)
$(error VIEW_BLOCK=$(VIEW_BLOCK) is no level of pcc_part or pcc_top)
endif
VIEW_PERIOD = $(if $(VIEW_GRADE),CORE_PERIOD=$(or $(GRADE_$(VIEW_GRADE)_PERIOD),$(error no GRADE_$(VIEW_GRADE)_PERIOD for $(VIEW_BLOCK))),-u CORE_PERIOD)
VIEW_PART_BLOCK := pcc_part$(if $(VIEW_GRADE),_$(VIEW_GRADE))
VIEW_PARTITION_VIEWS := $(if $(filter file,$(origin PARTITION_VIEWS)),build/$(VIEW_PART_BLOCK)/views,$(PARTITION_VIEWS))
VIEW_PARTITION_DIR ?= build/views/$(VIEW_PART_BLOCK)

ifeq ($(VIEW_BLOCK),pcc_top)
VIEW_GDS ?= build/pcc_top_lane_mask/6_final.gds
else
VIEW_GDS ?= build/$(VIEW_BLOCK)/6_final.gds
endif
VIEW_DB ?= $(VIEW_GDS:.gds=.odb)
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
PARTITION_NETLIST ?= build/$(VIEW_PART_BLOCK)/6_final.v
VIEW_ENV = $(VIEW_PERIOD) BLOCK=$(VIEW_BLOCK) VIEW_DB=$(VIEW_DB) VIEW_GDS=$(VIEW_GDS) VIEW_DIR=$(VIEW_DIR) PARTITION_VIEWS=$(VIEW_PARTITION_VIEWS) \
    PARTITION_NETLIST=$(PARTITION_NETLIST) $(if $(VIEW_GRADE),VIEW_PARTITION_DIR=$(VIEW_PARTITION_DIR))
VIEW_OPENROAD := openroad -threads $(VIEW_THREADS) -no_init -exit
VIEW_SETUP := flow/views.tcl flow/lib/platform.tcl flow/lib/stage.tcl flow/$(VIEW_DESIGN)/setup.tcl \
    $(if $(VIEW_GRADE),flow/$(VIEW_BLOCK)/setup.tcl flow/views_gds.py)

VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_BLOCK)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(VIEW_BLOCK)_$(mode).sdc)

.PHONY: views

views: $(VIEW_DIR)/check.txt

# Runs a session into its log, and fails on its exit status or on an error line in the log.
define view_session
mkdir -p $(VIEW_DIR)/logs
$(1) > $(VIEW_DIR)/logs/$(2).log 2>&1; status=$$?; grep -E "^VIEW " $(VIEW_DIR)/logs/$(2).log; \
    if [ $$status -ne 0 ] || grep -qE "^(Error|\[ERROR)" $(VIEW_DIR)/logs/$(2).log; then \
        echo "VIEW FAIL $(2), see $(VIEW_DIR)/logs/$(2).log"; exit 1; fi
endef

# LAYOUT VIEWS
# One session writes the LEF, both netlists, the parasitics of every corner and the GDS.
$(VIEW_DIR)/$(VIEW_BLOCK).lef: $(VIEW_GDS) $(VIEW_SETUP)
	$(call view_session,env $(VIEW_ENV) $(VIEW_OPENROAD) flow/views.tcl,layout)
	touch $(VIEW_DIR)/$(VIEW_BLOCK).gds $@

# CONSTRAINTS
$(VIEW_DIR)/$(VIEW_BLOCK)_%.sdc: $(VIEW_DIR)/$(VIEW_BLOCK).lef constraints/$(VIEW_DESIGN).sdc $(VIEW_SETUP)
	$(call view_session,env $(VIEW_ENV) VIEW_MODE=$* $(VIEW_OPENROAD) flow/views.tcl,sdc_$*)

# TIMING MODELS
# The stem is MODE_CORNER. The top is timed flat in sta, which keeps the hierarchy that the
# partition's parasitics name on each copy.
ifeq ($(VIEW_DESIGN),pcc_top)
VIEW_MODEL_TOOL := sta -threads $(VIEW_THREADS) -no_init -exit
VIEW_MODEL_INPUTS := scripts/lib/levels.tcl $(PARTITION_NETLIST)
else
VIEW_MODEL_TOOL := $(VIEW_OPENROAD)
VIEW_MODEL_INPUTS :=
endif
$(VIEW_DIR)/$(VIEW_BLOCK)_%.lib: $(VIEW_DIR)/$(VIEW_BLOCK).lef constraints/$(VIEW_DESIGN).sdc $(VIEW_SETUP) $(VIEW_MODEL_INPUTS)
	$(call view_session,env $(VIEW_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(VIEW_MODEL_TOOL) flow/views.tcl,lib_$*)

# READ-BACK
# Each view is read once by the tool that takes it in. Every check runs, and the target fails
# after them if one failed.
VIEW_CHECKS := lef physical logic $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),timing/$(mode)/$(corner) liberty/$(mode)/$(corner)))
VIEW_CHECK_INPUTS :=
ifeq ($(VIEW_DESIGN),pcc_top)
ifneq ($(VIEW_GRADE),)
VIEW_CHECK_INPUTS := $(VIEW_PARTITION_DIR)/check.txt
$(VIEW_PARTITION_DIR)/check.txt:
	@echo "VIEWS FAIL $(VIEW_BLOCK) is read back with the views of $(VIEW_PART_BLOCK) in $(@D): make views VIEW_BLOCK=$(VIEW_PART_BLOCK) first"; exit 1
endif
endif

$(VIEW_DIR)/check.txt: $(VIEW_CHECK_INPUTS) $(VIEW_DIR)/$(VIEW_BLOCK).lef $(VIEW_SDCS) $(VIEW_LIBS) flow/check_views.tcl flow/check_gds.py
	@mkdir -p $(VIEW_DIR)/logs
	@failed=0; \
	$(PYTHON_EXE) flow/check_gds.py $(VIEW_DIR)/$(VIEW_BLOCK).gds $(VIEW_DIR)/$(VIEW_BLOCK).lef \
	    $(VIEW_DIR)/$(VIEW_BLOCK)_physical.v $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(VIEW_DIR)/logs/check_gds.log 2>&1 || { echo "GDS FAIL see $(VIEW_DIR)/logs/check_gds.log"; failed=1; }; \
	for check in $(VIEW_CHECKS); do \
	    IFS=/ read -r kind mode corner <<< "$$check"; \
	    case $$kind in lef|physical) tool="$(VIEW_OPENROAD)";; *) tool="sta -no_init -exit";; esac; \
	    log=$(VIEW_DIR)/logs/check_$$(echo $$check | tr / _).log; \
	    env $(VIEW_ENV) VIEW_CHECK=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner $$tool flow/check_views.tcl > $$log 2>&1 || failed=1; \
	    if grep -qE "^(Error|\[ERROR)" $$log; then echo "VIEWS FAIL $$check: error lines in $$log"; failed=1; fi; \
	done; \
	grep -hE "^(VIEWS|GDS) " $(VIEW_DIR)/logs/check_*.log | tee $@.new; \
	if [ $$failed -ne 0 ]; then echo "VIEWS FAIL $(VIEW_BLOCK)"; exit 1; fi; \
	mv $@.new $@; echo "VIEWS PASS $(VIEW_BLOCK)"
