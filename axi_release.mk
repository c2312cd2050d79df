axi_release_default_goal := $(.DEFAULT_GOAL)

# Release 1.8 mends the release of the AXI reset in both grades and lays each grade's top out
# again. A grade's copy is its mended copy of release 1.7 (mend.mk) with the patches of
# eco/axi_release/ and then those of eco/axi_release/GRADE/ applied in the order of their names.
# The grade's patches set the new base-layer revision of ID.
AXI_RELEASE_DIR := $(CURDIR)/build/axi_release
AXI_RELEASE_PATCHES := $(sort $(wildcard $(CURDIR)/eco/axi_release/*.patch))
axi_release_patches = $(AXI_RELEASE_PATCHES) $(sort $(wildcard $(CURDIR)/eco/axi_release/$(1)/*.patch))

.PHONY: axi-release-source check-axi-release-case check-axi-release-id-case

define axi_release_copy_rule
# patched copy of grade $(1), rebuilt when its base copy, a patch or the cases rule changes
$(AXI_RELEASE_DIR)/$(1)/source.sha256: $(MEND_DIR)/$(1)/source/ready FORCE
	$$(call hash_inputs,$(MEND_DIR)/$(1)/source.sha256 $(call axi_release_patches,$(1)) eco/eco2/cases.sh,)

$(AXI_RELEASE_DIR)/$(1)/source/ready: $(AXI_RELEASE_DIR)/$(1)/source.sha256
	rm -rf $(AXI_RELEASE_DIR)/$(1)/source
	mkdir -p $(AXI_RELEASE_DIR)/$(1)/source/tests
	cp -r $(MEND_DIR)/$(1)/source/rtl $(MEND_DIR)/$(1)/source/tb $(MEND_DIR)/$(1)/source/model $(AXI_RELEASE_DIR)/$(1)/source/
	cp -r $(MEND_DIR)/$(1)/source/tests/cases $(AXI_RELEASE_DIR)/$(1)/source/tests/cases
	for patch in $(call axi_release_patches,$(1)); do \
	  echo "applying $$$$(basename $$$$patch)"; \
	  patch -s -p1 -d $(AXI_RELEASE_DIR)/$(1)/source --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	bash eco/eco2/cases.sh $(AXI_RELEASE_DIR)/$(1)/source $(MEND_DIR)/$(1)/source
	touch $$@

axi-release-source: $(AXI_RELEASE_DIR)/$(1)/source/ready
endef

$(foreach grade,$(MEND_GRADES),$(eval $(call axi_release_copy_rule,$(grade))))

# The release case fails on each copy of release 1.7 with the case patch alone and passes on the
# copy of this release, at the grade's clock.
AXI_RELEASE_CASE_PATCH := $(CURDIR)/eco/axi_release/3_axi_release_case.patch

check-axi-release-case: $(foreach grade,$(MEND_GRADES),$(AXI_RELEASE_DIR)/$(grade)/source/ready)
	RELEASE_CASE_OUT=$(CHECK_OUT)/axi_release_case_140 RELEASE_CASE_THREADS=$(CHECK_THREADS) RELEASE_CASE_NAME="axi release 140 case" \
	  bash checks/release_case.sh $(AXI_RELEASE_CASE_PATCH) $(MEND_DIR)/140/source $(AXI_RELEASE_DIR)/140/source 7.142
	RELEASE_CASE_OUT=$(CHECK_OUT)/axi_release_case_g160 RELEASE_CASE_THREADS=$(CHECK_THREADS) RELEASE_CASE_NAME="axi release g160 case" \
	  bash checks/release_case.sh $(AXI_RELEASE_CASE_PATCH) $(MEND_DIR)/g160/source $(AXI_RELEASE_DIR)/g160/source $(G160_PERIOD_NS)

# The new ID reads must stop the registers run on each copy of release 1.7 with the ID case
# patch alone, and pass on the copy of this release, at the grade's clock.
check-axi-release-id-case: $(foreach grade,$(MEND_GRADES),$(AXI_RELEASE_DIR)/$(grade)/source/ready)
	ECO_CASE_OUT=$(CHECK_OUT)/axi_release_id_case_140 ECO_CASE_THREADS=$(CHECK_THREADS) ECO_CASE_NAME="axi release 140 ID case" \
	  bash checks/eco2_case.sh eco/axi_release/140/2_base_revision_case.patch $(MEND_DIR)/140/source $(AXI_RELEASE_DIR)/140/source
	ECO_CASE_OUT=$(CHECK_OUT)/axi_release_id_case_g160 ECO_CASE_THREADS=$(CHECK_THREADS) ECO_CASE_NAME="axi release g160 ID case" \
	  ECO_CASE_PERIOD_NS=$(G160_PERIOD_NS) bash checks/eco2_case.sh eco/axi_release/g160/2_base_revision_case.patch $(MEND_DIR)/g160/source $(AXI_RELEASE_DIR)/g160/source

.DEFAULT_GOAL := $(axi_release_default_goal)
