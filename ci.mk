PYTHON ?= python3
SIGNOFF_JOBS ?= 8
CI := build/ci

.PHONY: ci ci-xcheck ci-model ci-function-part ci-function-top ci-function-lane-mask ci-early-part ci-early-top ci-floorplan-top \
        ci-synth-125 ci-model-125 ci-function-part-125 ci-function-top-125 ci-place-part-125 ci-early-part-125 ci-early-top-125 \
        ci-synth-lp ci-function-part-lp ci-function-top-lp ci-place-part-lp ci-early-part-lp ci-early-top-lp

ci: ci-model ci-xcheck ci-function-part ci-function-top ci-function-lane-mask ci-part ci-early-part ci-early-top ci-floorplan-top \
    ci-synth-125 ci-model-125 ci-function-part-125 ci-function-top-125 ci-early-part-125 ci-early-top-125 \
    ci-synth-lp ci-function-part-lp ci-function-top-lp ci-early-part-lp ci-early-top-lp low-power-xcheck low-power-mutants

# MODEL AND CASES
# The cases are generated files, so regenerating them must leave the checkout unchanged.
ci-model:
	$(PYTHON) tests/test_model.py
	$(PYTHON) model/cases.py
	git diff --exit-code --stat -- tests/cases

# FOUR-STATE RUN
ci-xcheck:
	scripts/xcheck rtl

# BENCH AND MUTANTS
ci-function-part:
	signoff run signoff/pcc_part.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pcc_part.function

ci-function-top:
	signoff run signoff/pcc_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pcc_top.function

# LANE MASK ECO
# Depend on the phony target, since $(LANE_MASK) is set only in the lane mask's rules, which
# the Makefile includes after this file.
ci-function-lane-mask: lane-mask-source
	cd $(LANE_MASK_SOURCE) && $(PYTHON) tests/test_model.py
	signoff run signoff/pcc_top_lane_mask.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pcc_top_lane_mask.function
	$(PYTHON) eco/lane_mask/mutants/run.py --design $(LANE_MASK)/design.json --source $(LANE_MASK_SOURCE) \
	    --jobs $(SIGNOFF_JOBS) --out $(CI)/lane_mask_mutants

# CONSTRAINTS BEFORE ROUTING
ci-early-part: $(PART)/3_place.odb
	signoff run signoff/pcc_part.toml --early $(PART)/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/pcc_part.early

ci-early-top: $(TOP)/1_synth.v $(PART)/abstract/pcc_part.lef
	signoff run signoff/pcc_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI)/pcc_top.early

# TOP FLOORPLAN
# The placed partition's abstract has the routed partition's outline, so the top's floorplan and
# its channels come out as in the full flow.
ci-floorplan-top: $(TOP)/1_synth.v $(PART)/abstract/pcc_part.lef
	$(MAKE) PARTITION_VIEWS=$(PART)/abstract check-floorplan-top

# 125 MHZ GRADE
# The grade runs the lane mask's RTL, whose mutants ci-function-lane-mask already draws, so its
# benches and coverage run here without them. Its levels are built by a make of their own, since
# PART and TOP follow GRADE.
ci-synth-125: lane-mask-source
	$(MAKE) GRADE=125 synth-part synth-top

ci-model-125: grade-125-source
	cd $(GRADE_125_SOURCE) && $(PYTHON) tests/test_model.py
	cd $(GRADE_125_SOURCE) && CORE_PERIOD_PS=$(GRADE_125_PERIOD_PS) $(PYTHON) tests/test_model.py

ci-function-part-125: grade-125-designs
	signoff run signoff/pcc_part_125.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pcc_part_125.function

ci-function-top-125: grade-125-designs
	signoff run signoff/pcc_top_125.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pcc_top_125.function

# The grade's partition is placed for its stitched scan ports, which its early run judges, and
# for the view that the top's early run reads.
ci-place-part-125: ci-synth-125
	$(MAKE) GRADE=125 place-part check-floorplan-part check-timing-part abstract-part

ci-early-part-125: ci-place-part-125 grade-125-designs
	signoff run signoff/pcc_part_125.toml --early build/pcc_part_125/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/pcc_part_125.early

ci-early-top-125: ci-place-part-125 grade-125-designs
	signoff run signoff/pcc_top_125.toml --early build/pcc_top_125/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI)/pcc_top_125.early \
	    -D partition_views=build/pcc_part_125/abstract -D partition_typical=build/pcc_part_125/abstract/pcc_part_typical.lib

# LOW-POWER REVISION
# The revision's RTL differs from the lane mask's by its clock gates, so its benches, mutants and
# coverage run here with its synthesis, its partition's placement and both levels' early runs.
ci-synth-lp: low-power-source
	$(MAKE) GRADE=lp synth-part synth-top

ci-function-part-lp: low-power-designs
	signoff run signoff/pcc_part_lp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pcc_part_lp.function

ci-function-top-lp: low-power-designs
	signoff run signoff/pcc_top_lp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pcc_top_lp.function

ci-place-part-lp: ci-synth-lp
	$(MAKE) GRADE=lp place-part check-floorplan-part check-timing-part abstract-part

ci-early-part-lp: ci-place-part-lp low-power-designs
	signoff run signoff/pcc_part_lp.toml --early build/pcc_part_lp/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/pcc_part_lp.early

ci-early-top-lp: ci-place-part-lp low-power-designs
	signoff run signoff/pcc_top_lp.toml --early build/pcc_top_lp/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI)/pcc_top_lp.early \
	    -D partition_views=build/pcc_part_lp/abstract -D partition_typical=build/pcc_part_lp/abstract/pcc_part_typical.lib
