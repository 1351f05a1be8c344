# PARTITION BACK END
# Included from the Makefile after its partition rules, whose update_hash, PART and LIB_TCL it uses.
BACKEND_THREADS ?= 6
BACKEND_OPENROAD ?= openroad -threads $(BACKEND_THREADS) -no_init -exit
PART_CLOCK_TCL := $(PART_SETUP) flow/pcc_part/clock.tcl $(if $(GRADE),flow/$(PART_BLOCK)/clock.tcl $(GRADE_TCL)) constraints/pcc_part.sdc $(LIB_TCL)
STAGE_LINES := grep -E "^(SKEW|SRAM_CLOCK|clock_|wns|tns|hold|delay_cells|instances|cell_area|ECO)|Error|GRT-0096|DRT-0199|ANT-0002"

.PHONY: cts-part route-part eco-part final-part views-part

cts-part: $(PART)/4_cts.odb
route-part: $(PART)/5_route.odb
eco-part: $(PART)/5_eco2.odb
final-part: $(PART)/6_final.gds
views-part: $(PART)/views/pcc_part.lef

$(PART)/cts.hash: flow/cts.tcl $(PART_CLOCK_TCL) FORCE
	$(update_hash)
$(PART)/4_cts.odb: $(PART)/cts.hash $(PART)/3_place.odb
	BLOCK=$(PART_BLOCK) $(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(PART)/logs/4_cts.log | $(STAGE_LINES)

$(PART)/route.hash: flow/route.tcl $(PART_CLOCK_TCL) FORCE
	$(update_hash)
$(PART)/5_route.odb: $(PART)/route.hash $(PART)/4_cts.odb
	BLOCK=$(PART_BLOCK) $(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(PART)/logs/5_route.log | $(STAGE_LINES)

$(PART)/eco.hash: flow/eco.tcl $(PART_CLOCK_TCL) FORCE
	$(update_hash)
$(PART)/5_eco.odb: $(PART)/eco.hash $(PART)/5_route.odb
	ECO_SOURCE=5_route ECO_STAGE=5_eco BLOCK=$(PART_BLOCK) $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(PART)/logs/5_eco.log | $(STAGE_LINES)
$(PART)/5_eco2.odb: $(PART)/eco.hash $(PART)/5_eco.odb
	ECO_SOURCE=5_eco ECO_STAGE=5_eco2 BLOCK=$(PART_BLOCK) $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(PART)/logs/5_eco2.log | $(STAGE_LINES)

# The GDS is streamed inside the final stage, so it stands for the database, DEF and netlist too.
$(PART)/final.hash: flow/final.tcl $(PART_CLOCK_TCL) FORCE
	$(update_hash)
$(PART)/6_final.gds: $(PART)/final.hash $(PART)/5_eco2.odb
	BLOCK=$(PART_BLOCK) $(BACKEND_OPENROAD) flow/final.tcl 2>&1 | tee $(PART)/logs/6_final.log | $(STAGE_LINES)

# One session for each corner: with several loaded, every view would get the slow clock-to-output.
# The Liberty views come with the LEF.
$(PART)/views/pcc_part_%.lib: $(PART)/views/pcc_part.lef ;
$(PART)/views/pcc_part.lef: $(PART)/final.hash $(PART)/6_final.gds
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	    BLOCK=$(PART_BLOCK) VIEW_CORNER=$$corner $(BACKEND_OPENROAD) flow/final.tcl > $(PART)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
