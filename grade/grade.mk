# 125 MHZ GRADE
# Descriptions of both grade levels on the grade's copy of the sources. Their paths are fixed
# rather than taken from PART and TOP, so that they build whatever GRADE is.
GRADE_125_PERIOD := 8.0
GRADE_125_PERIOD_PS := 8000
GRADE_125_DESIGNS := build/pcc_part_125/design.json build/pcc_top_125/design.json
GRADE_125_COPY := build/grade_125
GRADE_125_SOURCE := $(GRADE_125_COPY)/source

.PHONY: grade-125-source grade-125-designs

grade-125-source: $(GRADE_125_COPY)/cases.txt
grade-125-designs: $(GRADE_125_DESIGNS)

# SOURCES
# The lane mask's patched copy with the grade's model patch, and its cases generated at the
# grade's period for the locked benches at +period_ns=8.0. The RTL stays the lane mask's, so
# the grade's synthesis still reads the lane mask's copy.
$(GRADE_125_COPY)/source.hash: $(LANE_MASK)/source.hash grade/model.patch FORCE
	$(update_hash)
$(GRADE_125_COPY)/cases.txt: $(GRADE_125_COPY)/source.hash $(LANE_MASK)/design.json
	rm -rf $(GRADE_125_SOURCE)
	cp -r $(LANE_MASK_SOURCE) $(GRADE_125_SOURCE)
	patch -s -p1 -d $(GRADE_125_SOURCE) < grade/model.patch
	cd $(GRADE_125_SOURCE) && CORE_PERIOD_PS=$(GRADE_125_PERIOD_PS) $(PYTHON) model/cases.py > $(CURDIR)/$@.new
	mv $@.new $@

# DESCRIPTIONS
build/pcc_part_125/design.json: $(GRADE_125_COPY)/cases.txt designs/pcc_part.json eco/lane_mask/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/lane_mask/design.py $(GRADE_125_SOURCE) --design designs/pcc_part.json \
	    --core-period $(GRADE_125_PERIOD) > $@.new
	mv $@.new $@

build/pcc_top_125/design.json: $(GRADE_125_COPY)/cases.txt eco/lane_mask/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/lane_mask/design.py $(GRADE_125_SOURCE) $(LANE_MASK_RUNS) --core-period $(GRADE_125_PERIOD) > $@.new
	mv $@.new $@
