mend_default_goal := $(.DEFAULT_GOAL)

# Release 1.7 mends two faults of the handed-off RTL in both grades and lays each grade's top out
# again. A grade's copy is the copy that its handed-off top was laid out from (ECO 2's at 140 MHz,
# the grade's at g160), with the patches of eco/mend/ and then those of eco/mend/GRADE/ applied
# in the order of their names. The grade's patches set the new base-layer revision of ID.
MEND_GRADES := 140 g160
MEND_DIR := $(CURDIR)/build/mend
MEND_PATCHES := $(sort $(wildcard $(CURDIR)/eco/mend/*.patch))
mend_base = $(if $(filter 140,$(1)),$(ECO2_SOURCE),$(G160_SOURCE))
mend_base_sums = $(if $(filter 140,$(1)),$(ECO2_DIR)/source.sha256,$(G160_DIR)/source.sha256)
mend_patches = $(MEND_PATCHES) $(sort $(wildcard $(CURDIR)/eco/mend/$(1)/*.patch))

.PHONY: mend-source check-mend-case

define mend_copy_rule
# patched copy of grade $(1), rebuilt when its base copy, a patch or the cases rule changes
$(MEND_DIR)/$(1)/source.sha256: $(call mend_base,$(1))/ready FORCE
	$$(call hash_inputs,$(call mend_base_sums,$(1)) $(call mend_patches,$(1)) eco/eco2/cases.sh,)

$(MEND_DIR)/$(1)/source/ready: $(MEND_DIR)/$(1)/source.sha256
	rm -rf $(MEND_DIR)/$(1)/source
	mkdir -p $(MEND_DIR)/$(1)/source/tests
	cp -r $(call mend_base,$(1))/rtl $(call mend_base,$(1))/tb $(call mend_base,$(1))/model $(MEND_DIR)/$(1)/source/
	cp -r $(call mend_base,$(1))/tests/cases $(MEND_DIR)/$(1)/source/tests/cases
	for patch in $(call mend_patches,$(1)); do \
	  echo "applying $$$$(basename $$$$patch)"; \
	  patch -s -p1 -d $(MEND_DIR)/$(1)/source --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	bash eco/eco2/cases.sh $(MEND_DIR)/$(1)/source $(call mend_base,$(1))
	touch $$@

mend-source: $(MEND_DIR)/$(1)/source/ready
endef

$(foreach grade,$(MEND_GRADES),$(eval $(call mend_copy_rule,$(grade))))

.DEFAULT_GOAL := $(mend_default_goal)
