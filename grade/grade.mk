# 125 MHZ GRADE
# Descriptions of both grade levels on the lane mask's patched copy of the sources. Their paths
# are fixed rather than taken from PART and TOP, so that they build whatever GRADE is.
GRADE_125_PERIOD := 8.0
GRADE_125_DESIGNS := build/pcc_part_125/design.json build/pcc_top_125/design.json

.PHONY: grade-125-designs

grade-125-designs: $(GRADE_125_DESIGNS)

build/pcc_part_125/design.json: $(LANE_MASK)/design.json designs/pcc_part.json eco/lane_mask/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/lane_mask/design.py $(LANE_MASK_SOURCE) --design designs/pcc_part.json \
	    --core-period $(GRADE_125_PERIOD) > $@.new
	mv $@.new $@

build/pcc_top_125/design.json: $(LANE_MASK)/design.json eco/lane_mask/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/lane_mask/design.py $(LANE_MASK_SOURCE) $(LANE_MASK_RUNS) --core-period $(GRADE_125_PERIOD) > $@.new
	mv $@.new $@
