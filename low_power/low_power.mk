# LOW-POWER REVISION
# Release 1.2's product rebuilt for power at 8.51 ns: the lane mask's patched copy of the sources
# with the revision's own RTL patch, built by GRADE=lp into folders of its own. The model and cases
# stay the lane mask's, so the revision is measured on the same case folders as release 1.2.
LOW_POWER := build/low_power
LOW_POWER_SOURCE := $(LOW_POWER)/source
LOW_POWER_PATCHES := $(wildcard low_power/rtl.patch)
LOW_POWER_DESIGNS := build/pcc_part_lp/design.json build/pcc_top_lp/design.json
# The revision's views name it like a grade's, at release 1.2's period.
GRADE_lp_PERIOD := 8.51

.PHONY: low-power-source low-power-designs low-power-mutants low-power-xcheck

low-power-source: $(LOW_POWER)/source.done
low-power-designs: $(LOW_POWER_DESIGNS)

# SOURCES
$(LOW_POWER)/source.hash: $(LANE_MASK)/source.hash $(LOW_POWER_PATCHES) FORCE
	$(update_hash)
$(LOW_POWER)/source.done: $(LOW_POWER)/source.hash $(LANE_MASK)/design.json
	rm -rf $(LOW_POWER_SOURCE)
	cp -r $(LANE_MASK_SOURCE) $(LOW_POWER_SOURCE)
	for patch in $(LOW_POWER_PATCHES); do patch -s -p1 -d $(LOW_POWER_SOURCE) < $$patch || exit 1; done
	touch $@

# DESCRIPTIONS
build/pcc_part_lp/design.json: $(LOW_POWER)/source.done designs/pcc_part.json eco/lane_mask/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/lane_mask/design.py $(LOW_POWER_SOURCE) --design designs/pcc_part.json > $@.new
	mv $@.new $@

build/pcc_top_lp/design.json: $(LOW_POWER)/source.done eco/lane_mask/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/lane_mask/design.py $(LOW_POWER_SOURCE) $(LANE_MASK_RUNS) > $@.new
	mv $@.new $@

# HAND MUTANTS
# Each gate group's mutant runs on the partition's bench and on the top's, but the ring's, which
# only the top holds. The second run of each level leaves out the RTL's assertions, so that it
# shows what the bench's own checks catch. The lane mask's mutants run on the revision's copy.
LOW_POWER_MUTANTS := $(sort $(wildcard low_power/mutants/*.patch))
LOW_POWER_PART_MUTANTS := $(filter-out low_power/mutants/ring_%,$(LOW_POWER_MUTANTS))
LOW_POWER_MUTANT_RUN := $(PYTHON) eco/lane_mask/mutants/run.py --source $(LOW_POWER_SOURCE) --jobs $(SIGNOFF_JOBS)

low-power-mutants: $(LOW_POWER_DESIGNS)
	$(LOW_POWER_MUTANT_RUN) --design build/pcc_part_lp/design.json --out $(LOW_POWER)/mutants/part $(LOW_POWER_PART_MUTANTS)
	$(LOW_POWER_MUTANT_RUN) --design build/pcc_part_lp/design.json --out $(LOW_POWER)/mutants/part_bench \
	    --define SYNTHESIS $(LOW_POWER_PART_MUTANTS)
	$(LOW_POWER_MUTANT_RUN) --design build/pcc_top_lp/design.json --out $(LOW_POWER)/mutants/top $(LOW_POWER_MUTANTS)
	$(LOW_POWER_MUTANT_RUN) --design build/pcc_top_lp/design.json --out $(LOW_POWER)/mutants/top_bench \
	    --define SYNTHESIS $(LOW_POWER_MUTANTS)
	$(LOW_POWER_MUTANT_RUN) --design build/pcc_top_lp/design.json --out $(LOW_POWER)/lane_mask_mutants

# FOUR-STATE RUN
low-power-xcheck: $(LOW_POWER)/source.done
	scripts/xcheck rtl $(LOW_POWER_SOURCE)/rtl low_power
