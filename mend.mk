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

.PHONY: mend-source check-mend-case check-mend-id-case check-mend-round-trip check-mend-g160-round-trip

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

# The stream case fails on each copy handed off before the mend, with the case patch alone, and
# passes on the mended copy, at the grade's clock.
MEND_CASE_PATCH := $(CURDIR)/eco/mend/3_stream_release_case.patch

check-mend-case: $(foreach grade,$(MEND_GRADES),$(MEND_DIR)/$(grade)/source/ready)
	MEND_CASE_OUT=$(CHECK_OUT)/mend_case_140 MEND_CASE_THREADS=$(CHECK_THREADS) MEND_CASE_NAME="mend 140 case" \
	  bash checks/mend_case.sh $(MEND_CASE_PATCH) $(ECO2_SOURCE) $(MEND_DIR)/140/source 7.142
	MEND_CASE_OUT=$(CHECK_OUT)/mend_case_g160 MEND_CASE_THREADS=$(CHECK_THREADS) MEND_CASE_NAME="mend g160 case" \
	  bash checks/mend_case.sh $(MEND_CASE_PATCH) $(G160_SOURCE) $(MEND_DIR)/g160/source $(G160_PERIOD_NS)

# loop round trip on each copy handed off (release 1.8, axi_release.mk), with the broadcast
# delays of check-round-trip
check-mend-round-trip check-mend-g160-round-trip: check-mend-%round-trip:
	$(eval round_trip_grade := $(if $(filter g160-,$*),g160,140))
	ROUND_TRIP_OUT=$(CHECK_OUT)/mend_round_trip_$(round_trip_grade) ROUND_TRIP_THREADS=$(CHECK_THREADS) \
	  ROUND_TRIP_NAME="mend $(round_trip_grade) round trip" ROUND_TRIP_SOURCE=$(AXI_RELEASE_DIR)/$(round_trip_grade)/source \
	  ROUND_TRIP_PERIOD_NS=$(if $(filter g160,$(round_trip_grade)),$(G160_PERIOD_NS),7.142) \
	  bash checks/round_trip.sh $(ROUND_TRIP_EXPECT)

check-mend-round-trip check-mend-g160-round-trip: $(foreach grade,$(MEND_GRADES),$(CURDIR)/build/axi_release/$(grade)/source/ready)

# The new ID reads must stop the registers run on each base copy with the ID case patch alone,
# and pass on the mended copy, at the grade's clock.
check-mend-id-case: $(foreach grade,$(MEND_GRADES),$(MEND_DIR)/$(grade)/source/ready)
	ECO_CASE_OUT=$(CHECK_OUT)/mend_id_case_140 ECO_CASE_THREADS=$(CHECK_THREADS) ECO_CASE_NAME="mend 140 ID case" \
	  bash checks/eco2_case.sh eco/mend/140/2_base_revision_case.patch $(ECO2_SOURCE) $(MEND_DIR)/140/source
	ECO_CASE_OUT=$(CHECK_OUT)/mend_id_case_g160 ECO_CASE_THREADS=$(CHECK_THREADS) ECO_CASE_NAME="mend g160 ID case" \
	  ECO_CASE_PERIOD_NS=$(G160_PERIOD_NS) bash checks/eco2_case.sh eco/mend/g160/2_base_revision_case.patch $(G160_SOURCE) $(MEND_DIR)/g160/source

# Clears into registers that the other clock domain reads, or into their clock gates' enables,
# from registers that their own domain's reset clears asynchronously. The synthesized tops laid
# out before the mend must fail and those handed off now (release 1.8, axi_release.mk) pass.
CLEARS_CELL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
clears_run = mkdir -p $(CHECK_OUT)/reset_clears/$(1) && CLEARS_NETLIST=$(CURDIR)/build/nbt_top-$(1)/synth/netlist.v \
	CLEARS_LIBS="$(CLEARS_CELL_LIBS) $(CURDIR)/build/nbt_coil_group-$(2)/nbt_coil_group_slow.lib" \
	CLEARS_SDC=$(CURDIR)/constraints/$(3)_func.sdc CLEARS_REPORT=$(CHECK_OUT)/reset_clears/$(1)/reset_clears.rpt \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CURDIR)/checks/reset_clears.tcl > $(CHECK_OUT)/reset_clears/$(1)/reset_clears.log 2>&1

.PHONY: check-reset-clears check-reset-clears-140 check-reset-clears-g160

check-reset-clears: check-reset-clears-140 check-reset-clears-g160

check-reset-clears-140 check-reset-clears-g160: check-reset-clears-%:
	$(eval clears_before := $(if $(filter g160,$*),g160,strip-7))
	$(eval clears_after := $(if $(filter g160,$*),g160-strip-9,strip-9))
	$(eval clears_group := $(if $(filter g160,$*),g160,outline-4))
	$(eval clears_sdc := $(if $(filter g160,$*),nbt_top_g160,nbt_top))
	$(LEVEL_MAKE) synth LEVEL=nbt_top LAYOUT=$(clears_before)
	$(LEVEL_MAKE) synth LEVEL=nbt_top LAYOUT=$(clears_after)
	@if $(call clears_run,$(clears_before),$(clears_group),$(clears_sdc)); then \
	  echo "reset clears $*: FAIL, $(clears_before) from before the mend passed"; exit 1; fi
	@grep -q "^reset clears: FAIL, [0-9]* paths" $(CHECK_OUT)/reset_clears/$(clears_before)/reset_clears.log \
	  || { echo "reset clears $*: FAIL, $(clears_before) did not fail on its paths"; tail -n 5 $(CHECK_OUT)/reset_clears/$(clears_before)/reset_clears.log; exit 1; }
	@echo "$(clears_before): $$(grep -m 1 "^reset clears:" $(CHECK_OUT)/reset_clears/$(clears_before)/reset_clears.log), as expected"
	@grep "^group:" $(CHECK_OUT)/reset_clears/$(clears_before)/reset_clears.log
	@$(call clears_run,$(clears_after),$(clears_group),$(clears_sdc)) \
	  || { echo "reset clears $*: FAIL on $(clears_after)"; grep -e "^unclassified" -e "^violation" -e "^failure" -e "^reset clears" \
	       $(CHECK_OUT)/reset_clears/$(clears_after)/reset_clears.log | head -n 20; exit 1; }
	@grep -e "^registers" -e "^clock gates" $(CHECK_OUT)/reset_clears/$(clears_after)/reset_clears.log
	@echo "$(clears_after): $$(tail -n 1 $(CHECK_OUT)/reset_clears/$(clears_after)/reset_clears.log)"
	@echo "reset clears $*: PASS"

.DEFAULT_GOAL := $(mend_default_goal)
