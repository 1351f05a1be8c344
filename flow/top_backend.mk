# TOP BACK END
# Included from the Makefile after its top rules, whose update_hash, TOP, PART and LIB_TCL it uses.
# Its stage targets take the place of the Makefile's own cts-top rule.
TOP_THREADS ?= 6
TOP_OPENROAD ?= openroad -threads $(TOP_THREADS) -no_init -exit
TOP_STAGE_LINES := grep -E "^(GRID|PARTITION|CLOCK|SKEW|SRAM_CLOCK|ANTENNA|GDS|clock_|lane|wns|tns|hold|delay_cells|instances|cell_area|ECO)|Error|GRT-0096|DRT-0199|ANT-0002"

TOP_CLOCK_TCL := $(TOP_SETUP) flow/pcc_top/clock.tcl $(if $(GRADE),flow/$(TOP_BLOCK)/clock.tcl $(GRADE_TCL)) constraints/pcc_top.sdc $(LIB_TCL)
TOP_RUN := PARTITION_VIEWS=$(PARTITION_VIEWS) BLOCK=$(TOP_BLOCK) $(TOP_OPENROAD)

.PHONY: cts-top route-top eco-top final-top

cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco2.odb
final-top: $(TOP)/6_final.gds

$(TOP)/cts.hash: flow/cts.tcl $(TOP_CLOCK_TCL) $(TOP_VIEWS) FORCE
	$(update_hash)
$(TOP)/4_cts.odb: $(TOP)/cts.hash $(TOP)/3_place.odb
	$(TOP_RUN) flow/cts.tcl 2>&1 | tee $(TOP)/logs/4_cts.log | $(TOP_STAGE_LINES)

$(TOP)/route.hash: flow/route.tcl $(TOP_CLOCK_TCL) FORCE
	$(update_hash)
$(TOP)/5_route.odb: $(TOP)/route.hash $(TOP)/4_cts.odb
	$(TOP_RUN) flow/route.tcl 2>&1 | tee $(TOP)/logs/5_route.log | $(TOP_STAGE_LINES)

$(TOP)/eco.hash: flow/eco.tcl $(TOP_CLOCK_TCL) FORCE
	$(update_hash)
$(TOP)/5_eco.odb: $(TOP)/eco.hash $(TOP)/5_route.odb
	ECO_SOURCE=5_route ECO_STAGE=5_eco $(TOP_RUN) flow/eco.tcl 2>&1 | tee $(TOP)/logs/5_eco.log | $(TOP_STAGE_LINES)
$(TOP)/5_eco2.odb: $(TOP)/eco.hash $(TOP)/5_eco.odb
	ECO_SOURCE=5_eco ECO_STAGE=5_eco2 $(TOP_RUN) flow/eco.tcl 2>&1 | tee $(TOP)/logs/5_eco2.log | $(TOP_STAGE_LINES)

# The GDS is streamed inside the final stage, so it stands for the database, DEF and netlist too.
# It also holds the partition's layout, which it therefore needs.
$(TOP)/final.hash: flow/final.tcl $(wildcard flow/pcc_top/final.tcl) $(TOP_CLOCK_TCL) $(PART)/6_final.gds FORCE
	$(update_hash)
$(TOP)/6_final.gds: $(TOP)/final.hash $(TOP)/5_eco2.odb
	$(TOP_RUN) flow/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log | $(TOP_STAGE_LINES)
