eco2_default_goal := $(.DEFAULT_GOAL)

# ECO 2 of the top, its first metal revision: the ID register reads the new metal revision.
# The change is made on strip-7's routed database from spare cells, so the copy starts from
# ECO 1's patched copy, which is the RTL that strip-7 is laid out from.
ECO2_NAME := nbt_top_eco2
ECO2_DIR := $(CURDIR)/build/$(ECO2_NAME)
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCHES := $(sort $(wildcard $(CURDIR)/eco/eco2/*.patch))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

.PHONY: eco2-source eco2-synth check-eco2-case

# patched copy, rebuilt when ECO 1's copy, a patch or the cases rule changes
$(ECO2_DIR)/source.sha256: $(ECO_SOURCE)/ready FORCE
	$(call hash_inputs,$(ECO_DIR)/source.sha256 $(ECO2_PATCHES) eco/eco2/cases.sh,)

$(ECO2_SOURCE)/ready: $(ECO2_DIR)/source.sha256
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)/tests
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO2_SOURCE)/
	cp -r $(ECO_SOURCE)/tests/cases $(ECO2_SOURCE)/tests/cases
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(ECO2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	bash eco/eco2/cases.sh $(ECO2_SOURCE) $(ECO_SOURCE)
	touch $@

eco2-source: $(ECO2_SOURCE)/ready

# The bench patch's ID reads must stop the registers run on ECO 1's copy with the bench patch
# alone, and pass on ECO 2's copy.
ECO2_CASE_PATCH := $(CURDIR)/eco/eco2/2_metal_revision_case.patch

check-eco2-case: $(ECO2_SOURCE)/ready
	ECO_CASE_OUT=$(CHECK_OUT)/eco2_case ECO_CASE_THREADS=$(CHECK_THREADS) \
	  bash checks/eco2_case.sh $(ECO2_CASE_PATCH) $(ECO_SOURCE) $(ECO2_SOURCE)

# synthesis of the patched copy, with the frozen top's constraints and settings
ECO2_RTL_FILES = $(sort $(wildcard $(ECO2_SOURCE)/rtl/*.v))

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_SOURCE)/ready $(SYNTH_DIR)/flow.sdc FORCE
	$(call hash_inputs,$(ECO2_RTL_FILES) $(SYNTH_DIR)/inputs.sha256 tools/eco.mk,)

$(ECO2_SYNTH_DIR)/netlist.v: $(ECO2_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO2_SYNTH_DIR)/stages $@
	VERILOG_FILES="$(ECO2_RTL_FILES)" SDC_FILE=$(SYNTH_DIR)/flow.sdc SYNTH_DIR=$(ECO2_SYNTH_DIR) \
	  $(ECO2_SYNTHESIZE) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO2_SYNTH_DIR)/synth.log

eco2-synth: $(ECO2_SYNTH_DIR)/netlist.v

.DEFAULT_GOAL := $(eco2_default_goal)
