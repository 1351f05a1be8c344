# LOW-POWER REVISION
# Release 1.2's product rebuilt for power at 8.51 ns: the lane mask's patched copy of the sources
# with the revision's own RTL patch, built by GRADE=lp into folders of its own. The model and cases
# stay the lane mask's, so the revision is measured on the same case folders as release 1.2.
LOW_POWER := build/low_power
LOW_POWER_SOURCE := $(LOW_POWER)/source
LOW_POWER_PATCHES := $(wildcard low_power/rtl.patch)
LOW_POWER_DESIGNS := build/pcc_part_lp/design.json build/pcc_top_lp/design.json

.PHONY: low-power-source low-power-designs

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
