signoff_default_goal := $(.DEFAULT_GOAL)
SIGNOFF_THREADS ?= 8

# Two speed grades are handed off, each a top laid out from its grade's copy of release 1.8
# (axi_release.mk) on the grade's coil groups: at 140 MHz, strip-9 on outline-4, and at 160 MHz
# (grade g160), g160-strip-9 on the coil group of layout g160. The ECO steps of ECO 1 and ECO 2
# and the rebuild of the layouts released before release 1.7 run at commit de88e37, and the tops
# of release 1.7 (strip-8 and g160-strip-8) at commit 86738e4.
HANDOFF_GROUP_LAYOUT := outline-4
HANDOFF_TOP_LAYOUT := strip-9
HANDOFF_G160_TOP_LAYOUT := g160-strip-9

SIGNOFF_STEPS_140 := \
	signoff-outline-4 \
	signoff-strip-9 \
	check-flat-strip-9 \
	check-model-strip-9 \
	check-scan-strip-9 \
	check-reset-strip-9 \
	check-reset-clears-140 \
	check-rc-outline-4 \
	check-margins-outline-4 \
	check-rc-strip-9 \
	check-margins-strip-9 \
	check-spares-outline-4 \
	check-spares-strip-9

SIGNOFF_STEPS_G160 := \
	signoff-nbt_coil_group-g160 \
	signoff-g160-strip-9 \
	check-flat-g160-strip-9 \
	check-model-g160-strip-9 \
	check-scan-g160-strip-9 \
	check-reset-g160-strip-9 \
	check-interfaces-g160-strip-9 \
	check-reset-clears-g160 \
	check-rc-nbt_coil_group-g160 \
	check-margins-nbt_coil_group-g160 \
	check-rc-g160-strip-9 \
	check-margins-g160-strip-9 \
	check-spares-nbt_coil_group-g160 \
	check-spares-g160-strip-9

SIGNOFF_STEPS := $(SIGNOFF_STEPS_140) $(SIGNOFF_STEPS_G160)

.PHONY: signoff signoff-140 signoff-g160 $(SIGNOFF_STEPS)

# Every step runs even after a failure, since each failure is work for the next round. A level
# whose run ends SIGNOFF OPEN is shown as OPEN and counts against the total like a failure.
# signoff-140 and signoff-g160 run one grade's steps.
signoff-140: SIGNOFF_STEPS := $(SIGNOFF_STEPS_140)
signoff-g160: SIGNOFF_STEPS := $(SIGNOFF_STEPS_G160)

signoff signoff-140 signoff-g160:
	@mkdir -p build/signoff_steps
	@start=$$(date +%s); passed=0; opened=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		log=build/signoff_steps/$$step.log; \
		if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
			result=PASS; passed=$$((passed + 1)); \
		elif grep -q '^verdict: SIGNOFF OPEN' $$log; then \
			result=OPEN; opened=$$((opened + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "$$result $$step"; \
		tail -n 3 $$log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$opened open, $$failed failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	echo "handed off: nbt_coil_group $(HANDOFF_GROUP_LAYOUT) and nbt_top $(HANDOFF_TOP_LAYOUT) (140 MHz), nbt_coil_group g160 and nbt_top $(HANDOFF_G160_TOP_LAYOUT) (160 MHz)"; \
	test $$opened -eq 0 && test $$failed -eq 0

# A layout's level, build folder and sign-off name: outline-N is a coil group, strip-N a top.
layout_level = $(if $(filter outline-%,$(1)),nbt_coil_group,nbt_top)
layout_dir = build/$(call layout_level,$(1))-$(1)
layout_name = $(call layout_level,$(1))_$(subst -,,$(1))

# Each make of a level starts from a clean environment, since a level's settings are exported
# and would change the other level's stage inputs.
LEVEL_MAKE = env -i PATH="$$PATH" HOME="$$HOME" PYTHON_EXE="$$PYTHON_EXE" $(MAKE) --no-print-directory PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

# each layout to GDS and its views, then a whole sign-off run, whose extraction must be the one
# that the views read. The command exits 0 on an open verdict, so the step passes only on the
# verdict line SIGNOFF PASS.
# The platform folder is compared with the manifest again here, because make regenerates it
# only when an input changes and would not see a file changed in place.
signoff-outline-4 signoff-strip-9 signoff-g160-strip-9: signoff-%:
	python3 flow/platform_manifest.py check $(PLATFORM_DIR) $(PLATFORM_MANIFEST)
	$(LEVEL_MAKE) final extraction views LEVEL=$(call layout_level,$*) LAYOUT=$*
	signoff run signoff/$(call layout_name,$*).toml -j $(SIGNOFF_THREADS) > $(call layout_dir,$*)/signoff_run.log 2>&1 || \
	  { tail -n 40 $(call layout_dir,$*)/signoff_run.log; exit 1; }
	cat $(call layout_dir,$*)/signoff_run.log
	python3 checks/same_extraction.py $(call layout_dir,$*)/extraction/parasitics build/signoff/$(call layout_name,$*)/parasitics \
	  --corners $(foreach entry,$(SIGNOFF_CORNERS),$(lastword $(subst :, ,$(entry))))
	@verdict=$$(grep '^SIGNOFF ' $(call layout_dir,$*)/signoff_run.log | tail -n 1); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac

# The grade's coil group to GDS and its views, then a whole sign-off run whose extraction must
# be the one that the views read.
signoff-nbt_coil_group-g160:
	python3 flow/platform_manifest.py check $(PLATFORM_DIR) $(PLATFORM_MANIFEST)
	$(LEVEL_MAKE) final extraction views LEVEL=nbt_coil_group LAYOUT=g160
	signoff run signoff/nbt_coil_group_g160.toml -j $(SIGNOFF_THREADS) > build/nbt_coil_group-g160/signoff_run.log 2>&1 || \
	  { tail -n 40 build/nbt_coil_group-g160/signoff_run.log; exit 1; }
	cat build/nbt_coil_group-g160/signoff_run.log
	python3 checks/same_extraction.py build/nbt_coil_group-g160/extraction/parasitics build/signoff/nbt_coil_group_g160/parasitics \
	  --corners $(foreach entry,$(SIGNOFF_CORNERS),$(lastword $(subst :, ,$(entry))))
	@verdict=$$(grep '^SIGNOFF ' build/nbt_coil_group-g160/signoff_run.log | tail -n 1); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac

# Flat timing, timing model, scan shift, four-state reset and interface timing on each top
# handed off, with its grade's coil groups.
top_group_layout = $(if $(filter g160-%,$(1)),g160,$(HANDOFF_GROUP_LAYOUT))
top_check_settings = LEVEL=nbt_top LAYOUT=$(1) \
	CHECK_TOP_RESULTS=$(CURDIR)/build/nbt_top-$(1)/orfs/results/ihp-sg13g2/nbt_top/base \
	CHECK_GROUP_RESULTS=$(CURDIR)/build/nbt_coil_group-$(call top_group_layout,$(1))/orfs/results/ihp-sg13g2/nbt_coil_group/base \
	FLAT_TOP_SIGNOFF=$(CURDIR)/build/nbt_top-$(1)/extraction \
	FLAT_GROUP_SIGNOFF=$(CURDIR)/build/nbt_coil_group-$(call top_group_layout,$(1))/extraction \
	MODEL_VIEWS=$(CURDIR)/build/views/$(1) CHECK_OUT=$(CURDIR)/build/own_checks_$(subst -,,$(1))

TOP_CHECKS := flat model scan reset interfaces
TOP_CHECK_STEPS := $(foreach check,$(TOP_CHECKS),$(foreach top,$(HANDOFF_TOP_LAYOUT) $(HANDOFF_G160_TOP_LAYOUT),check-$(check)-$(top)))

$(TOP_CHECK_STEPS):
	$(eval check_top := $(if $(findstring -g160-strip-9,$@),g160-strip-9,strip-9))
	$(eval check_name := $(patsubst check-%-$(check_top),%,$@))
	$(LEVEL_MAKE) final extraction views LEVEL=nbt_coil_group LAYOUT=$(call top_group_layout,$(check_top))
	$(LEVEL_MAKE) final extraction views LEVEL=nbt_top LAYOUT=$(check_top)
	$(LEVEL_MAKE) $(if $(filter interfaces,$(check_name)),top-interfaces,check-$(check_name)) $(call top_check_settings,$(check_top))

# every logic cell within the reach of a spare of each kind, on the routed layouts
check-spares-outline-4 check-spares-strip-9 check-spares-g160-strip-9: check-spares-%:
	$(LEVEL_MAKE) final LEVEL=$(call layout_level,$*) LAYOUT=$*
	$(LEVEL_MAKE) check-spares LEVEL=$(call layout_level,$*) LAYOUT=$*

# Both correlation results bind the routed block at each level. The top's groups are timed by
# their Liberty views, which carry the group's own extracted parasitics.
check-rc-outline-4 check-rc-strip-9 check-rc-g160-strip-9: check-rc-%:
	$(LEVEL_MAKE) final extraction LEVEL=$(call layout_level,$*) LAYOUT=$*
	$(LEVEL_MAKE) check-rc LEVEL=$(call layout_level,$*) LAYOUT=$*

check-margins-outline-4 check-margins-strip-9 check-margins-g160-strip-9: check-margins-%:
	$(LEVEL_MAKE) final extraction LEVEL=$(call layout_level,$*) LAYOUT=$*
	$(LEVEL_MAKE) check-margins LEVEL=$(call layout_level,$*) LAYOUT=$*

# the grade's coil group of layout g160
check-rc-nbt_coil_group-g160 check-margins-nbt_coil_group-g160: check-%-nbt_coil_group-g160:
	$(LEVEL_MAKE) final extraction LEVEL=nbt_coil_group LAYOUT=g160
	$(LEVEL_MAKE) check-$* LEVEL=nbt_coil_group LAYOUT=g160

check-spares-nbt_coil_group-g160:
	$(LEVEL_MAKE) final LEVEL=nbt_coil_group LAYOUT=g160
	$(LEVEL_MAKE) check-spares LEVEL=nbt_coil_group LAYOUT=g160

.DEFAULT_GOAL := $(signoff_default_goal)
