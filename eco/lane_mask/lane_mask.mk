# LANE MASK ECO
# Included at the end of the Makefile. The released sources stay as they are: the patches here
# apply to a copy in the build folder, whose synthesis is the reference netlist of the ECO.
LANE_MASK := build/lane_mask
LANE_MASK_SOURCE := $(LANE_MASK)/source
LANE_MASK_PATCHES := eco/lane_mask/rtl.patch $(wildcard eco/lane_mask/model.patch eco/lane_mask/bench.patch)
LANE_MASK_RUNS := $(shell cat eco/lane_mask/runs 2>/dev/null)

.PHONY: lane-mask-source lane-mask-synth

lane-mask-source: $(LANE_MASK)/design.json
lane-mask-synth: $(LANE_MASK)/1_synth.v

$(LANE_MASK)/source.hash: $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv) design.json $(LANE_MASK_PATCHES) \
        eco/lane_mask/design.py $(wildcard eco/lane_mask/runs) FORCE
	$(update_hash)
# The cases are regenerated from the patched model, as the release's are from its own.
$(LANE_MASK)/design.json: $(LANE_MASK)/source.hash
	rm -rf $(LANE_MASK_SOURCE)
	mkdir -p $(LANE_MASK_SOURCE)
	cp -r rtl model tb tests design.json $(LANE_MASK_SOURCE)/
	for patch in $(LANE_MASK_PATCHES); do patch -s -p1 -d $(LANE_MASK_SOURCE) < $$patch || exit 1; done
	cd $(LANE_MASK_SOURCE) && $(PYTHON) model/cases.py > /dev/null
	$(PYTHON) eco/lane_mask/design.py $(LANE_MASK_SOURCE) $(LANE_MASK_RUNS) > $@.new
	mv $@.new $@

$(LANE_MASK)/1_synth.v: $(LANE_MASK)/design.json flow/synth.tcl flow/lib/platform.tcl
	@mkdir -p $(LANE_MASK)/logs
	SYNTH_TOP=pcc_top SYNTH_OUT=$@ SYNTH_PERIOD_PS=8510 SYNTH_MACROS="$(TOP_SRAM) $(PART_SRAM)" SYNTH_BLACKBOXES=pcc_part \
	    SYNTH_FILES="$(addprefix $(LANE_MASK_SOURCE)/,$(RTL))" $(YOSYS) -q -l $(LANE_MASK)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(LANE_MASK)/1_synth.stat.rpt

# ECO ON THE ROUTED TOP
# One scripted stage from the top's final database to the ECO's own final database and GDS.
LANE_MASK_LAYOUT := build/pcc_top_lane_mask
LANE_MASK_LINES := grep -E "^(ECO|GDS|wns|tns|hold|instances|cell_area)|Error|GRT-0096|DRT-0199|ANT-0002"

.PHONY: lane-mask-layout signoff-lane-mask lane-mask-image

lane-mask-layout: $(LANE_MASK_LAYOUT)/6_final.gds

$(LANE_MASK_LAYOUT)/eco.hash: eco/lane_mask/eco.tcl $(TOP_CLOCK_TCL) FORCE
	$(update_hash)
$(LANE_MASK_LAYOUT)/6_final.gds: $(LANE_MASK_LAYOUT)/eco.hash $(TOP)/6_final.gds
	@mkdir -p $(LANE_MASK_LAYOUT)/logs
	ECO_DIR=$(LANE_MASK_LAYOUT) $(TOP_RUN) eco/lane_mask/eco.tcl 2>&1 | tee $(LANE_MASK_LAYOUT)/logs/6_eco.log | $(LANE_MASK_LINES)

# The release's chain list with the flops that the ECO stitched into chains 8 and 9.
$(LANE_MASK_LAYOUT)/scan.chains: build/scan.chains $(LANE_MASK_LAYOUT)/6_final.gds
	awk 'NR == FNR { added[$$1] = $$2; next } { print $$1, $$2 + added[$$1] }' $(LANE_MASK_LAYOUT)/scan.chains.add build/scan.chains > $@.new
	test $$(wc -l < $@.new) -eq 14
	mv $@.new $@

signoff-lane-mask: signoff-top $(LANE_MASK_LAYOUT)/6_final.gds $(LANE_MASK)/1_synth.v
	signoff run signoff/pcc_top_lane_mask.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pcc_top_lane_mask \
	    -D partition_views=$(PART)/views -D partition_typical=$(PART)/views/pcc_part_typical.lib

# PICTURE
# The ECO's cells and the wires of their nets in red.
lane-mask-image: $(LANE_MASK_LAYOUT)/6_final.png
$(LANE_MASK_LAYOUT)/6_final.png: $(LANE_MASK_LAYOUT)/6_final.gds flow/image.py
	ODB=$(LANE_MASK_LAYOUT)/6_final.odb PNG=$@ HIGHLIGHT=lane_mask openroad -python -no_init flow/image.py 2>&1 | grep ^IMAGE
