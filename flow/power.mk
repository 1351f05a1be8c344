# STAGE POWER
# Included from the Makefile after its level rules, whose PART, TOP, GRADE and block names it uses.
# Each rule judges the stage's database as it stands and never builds it, so that a trial layout is
# measured without rebuilding its stages. STAGE names the database and RUN the bench run.
STAGE ?= 4_cts
POWER_THREADS ?= 4
POWER_ESTIMATE = $(PYTHON) scripts/stage_power.py --threads $(POWER_THREADS)
PART_DESIGN ?= $(if $(GRADE),build/$(PART_BLOCK)/design.json,designs/pcc_part.json)
TOP_DESIGN ?= $(if $(GRADE),build/$(TOP_BLOCK)/design.json,design.json)

.PHONY: power-part power-top power-lane-mask

# The partition's power run in sign-off is its bench's first run.
power-part:
	$(POWER_ESTIMATE) --block $(PART_BLOCK) --odb $(PART)/$(STAGE).odb --design $(PART_DESIGN) \
	    --run $(or $(RUN),test=hazards) --report $(PART)/reports/power_$(STAGE).txt

power-top:
	$(POWER_ESTIMATE) --block $(TOP_BLOCK) --odb $(TOP)/$(STAGE).odb --design $(TOP_DESIGN) \
	    --run $(or $(RUN),test=workload) --report $(TOP)/reports/power_$(STAGE).txt

# Release 1.2's top is the lane mask ECO's final layout, laid out with the top's setup.
power-lane-mask:
	$(POWER_ESTIMATE) --block pcc_top --odb $(LANE_MASK_LAYOUT)/6_final.odb --design $(LANE_MASK)/design.json \
	    --run $(or $(RUN),test=workload) --report $(LANE_MASK_LAYOUT)/reports/power_6_final.txt
