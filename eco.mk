eco_default_goal := $(.DEFAULT_GOAL)

# Functional ECO 1 of the top on the routed strip-5. The frozen RTL, bench and layout scripts
# stay as they are. The patches in eco/ are applied to a copy of the RTL, bench, model and
# cases, the copy is synthesized, and the changed logic is carried into the frozen top's routed
# database step by step, each step saving a database of its own.
ECO_NAME := nbt_top_eco1
ECO_DIR := $(CURDIR)/build/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_STEPS_DIR := $(ECO_DIR)/steps
ECO_START_RESULTS := $(CURDIR)/build/nbt_top/orfs/results/ihp-sg13g2/nbt_top/base

.PHONY: eco eco-source eco-synth eco-layout eco-final eco-views check-eco-case

# patched copy, rebuilt when a patch or a copied file changes
ECO_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null))

$(ECO_DIR)/source.sha256: FORCE
	$(call hash_inputs,$(ECO_COPIED) $(ECO_PATCHES) eco/cases.sh,)

$(ECO_SOURCE)/ready: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/cases
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	bash eco/cases.sh $(ECO_SOURCE)
	touch $@

eco-source: $(ECO_SOURCE)/ready

# The write that meets a release in the phasor run's release-write trials must stop the frozen
# RTL with the case patch alone, by the frame sequencer's assertion and, without assertions,
# by the trials' residuals, and must pass on the patched copy.
ECO_CASE_PATCH := $(CURDIR)/eco/2_release_write_case.patch

check-eco-case: $(ECO_SOURCE)/ready
	ECO_CASE_OUT=$(CHECK_OUT)/eco_case ECO_CASE_THREADS=$(CHECK_THREADS) \
	  bash checks/eco_case.sh $(ECO_CASE_PATCH) $(ECO_SOURCE)

# synthesis of the patched copy, with the frozen top's constraints and settings
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v))

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/ready $(SYNTH_DIR)/flow.sdc FORCE
	$(call hash_inputs,$(ECO_DIR)/source.sha256 $(SYNTH_DIR)/inputs.sha256 tools/eco.mk,)

$(ECO_SYNTH_DIR)/netlist.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages $@
	VERILOG_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(SYNTH_DIR)/flow.sdc SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  $(ECO_SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH_DIR)/netlist.v

.DEFAULT_GOAL := $(eco_default_goal)
