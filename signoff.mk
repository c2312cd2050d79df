signoff_default_goal := $(.DEFAULT_GOAL)
SIGNOFF_THREADS ?= 8

# Two speed grades are handed off. At 140 MHz, the coil group of layout outline-4 and the top of
# ECO 2, the metal revision made on the routed strip-7 from its spare cells. Strip-7 is laid out
# from ECO 1's patched copy of the RTL on outline-4. At 160 MHz (grade g160), the coil group and
# top of layout g160, laid out from the grade's patched copy. Outline-2, strip-5 and ECO 1
# (release 1.3), outline-3 and strip-6 (release 1.4) and the 140 MHz layouts are rebuilt and
# held to their GDS digests.
HANDOFF_GROUP_LAYOUT := outline-4
HANDOFF_TOP_LAYOUT := strip-7
HANDOFF_TOP_ECO := eco2

SIGNOFF_STEPS_140 := \
	signoff-outline-4 \
	signoff-eco2 \
	check-flat-eco2 \
	check-model-eco2 \
	check-scan-eco2 \
	check-reset-eco2 \
	check-masks-eco2 \
	check-rc-outline-4 \
	check-margins-outline-4 \
	check-rc-strip-7 \
	check-margins-strip-7 \
	check-spares-outline-4 \
	check-spares-strip-7 \
	check-eco-reuse-strip-7

SIGNOFF_STEPS_G160 := \
	signoff-nbt_coil_group-g160 \
	signoff-nbt_top-g160 \
	check-flat-g160 \
	check-model-g160 \
	check-scan-g160 \
	check-reset-g160 \
	check-interfaces-g160 \
	check-rc-nbt_coil_group-g160 \
	check-margins-nbt_coil_group-g160 \
	check-rc-nbt_top-g160 \
	check-margins-nbt_top-g160 \
	check-spares-nbt_coil_group-g160 \
	check-spares-nbt_top-g160

SIGNOFF_STEPS := $(SIGNOFF_STEPS_140) $(SIGNOFF_STEPS_G160) released-layouts

.PHONY: signoff signoff-140 signoff-g160 released-layouts $(SIGNOFF_STEPS)

# Every step runs even after a failure, since each failure is work for the next round. A level
# whose run ends SIGNOFF OPEN is shown as OPEN and counts against the total like a failure.
# signoff-140 and signoff-g160 run one grade's steps and the released layouts.
signoff-140: SIGNOFF_STEPS := $(SIGNOFF_STEPS_140) released-layouts
signoff-g160: SIGNOFF_STEPS := $(SIGNOFF_STEPS_G160) released-layouts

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
	echo "handed off: nbt_coil_group $(HANDOFF_GROUP_LAYOUT) and nbt_top $(HANDOFF_TOP_ECO) on $(HANDOFF_TOP_LAYOUT) (140 MHz), nbt_coil_group and nbt_top g160 (160 MHz)"; \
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
signoff-outline-4: signoff-%:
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

# ECO 2 from the patched copy to its views and masks, on strip-7 and its coil groups, then its
# whole run, whose extraction must be the one that its views read
signoff-eco2:
	python3 flow/platform_manifest.py check $(PLATFORM_DIR) $(PLATFORM_MANIFEST)
	$(LEVEL_MAKE) eco2 LEVEL=nbt_top LAYOUT=$(HANDOFF_TOP_LAYOUT)
	signoff run signoff/nbt_top_eco2.toml -j $(SIGNOFF_THREADS) > build/nbt_top_eco2/signoff_run.log 2>&1 || \
	  { tail -n 40 build/nbt_top_eco2/signoff_run.log; exit 1; }
	cat build/nbt_top_eco2/signoff_run.log
	python3 checks/same_extraction.py build/nbt_top_eco2/extraction/parasitics build/signoff/nbt_top_eco2/parasitics \
	  --corners $(foreach entry,$(SIGNOFF_CORNERS),$(lastword $(subst :, ,$(entry))))
	@verdict=$$(grep '^SIGNOFF ' build/nbt_top_eco2/signoff_run.log | tail -n 1); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac

# flat timing, timing model, scan shift and four-state reset on the top handed off
ECO2_TOP_RESULTS := $(CURDIR)/build/nbt_top_eco2/orfs/results/ihp-sg13g2/nbt_top/eco2
TOP_CHECK_SETTINGS = LEVEL=nbt_top LAYOUT=$(HANDOFF_TOP_LAYOUT) \
	CHECK_TOP_RESULTS=$(ECO2_TOP_RESULTS) \
	CHECK_GROUP_RESULTS=$(CURDIR)/$(call layout_dir,$(HANDOFF_GROUP_LAYOUT))/orfs/results/ihp-sg13g2/nbt_coil_group/base \
	FLAT_TOP_SIGNOFF=$(CURDIR)/build/nbt_top_eco2/extraction \
	FLAT_GROUP_SIGNOFF=$(CURDIR)/$(call layout_dir,$(HANDOFF_GROUP_LAYOUT))/extraction \
	MODEL_VIEWS=$(CURDIR)/build/views/eco2 CHECK_OUT=$(CURDIR)/build/own_checks_eco2

check-flat-eco2 check-model-eco2 check-scan-eco2 check-reset-eco2: check-%-eco2:
	$(LEVEL_MAKE) eco2 LEVEL=nbt_top LAYOUT=$(HANDOFF_TOP_LAYOUT)
	$(LEVEL_MAKE) check-$* $(TOP_CHECK_SETTINGS)

# the layers that ECO 2 changes against strip-7, none of them a base layer
check-masks-eco2:
	$(LEVEL_MAKE) eco2-masks LEVEL=nbt_top LAYOUT=$(HANDOFF_TOP_LAYOUT)

# every logic cell within the reach of a spare of each kind, on the routed layouts
check-spares-outline-4 check-spares-strip-7: check-spares-%:
	$(LEVEL_MAKE) final LEVEL=$(call layout_level,$*) LAYOUT=$*
	$(LEVEL_MAKE) check-spares LEVEL=$(call layout_level,$*) LAYOUT=$*

# Both correlation results bind the routed block at each level. The top's groups are timed by
# their Liberty views, which carry the group's own extracted parasitics.
check-rc-outline-4 check-rc-strip-7: check-rc-%:
	$(LEVEL_MAKE) final extraction LEVEL=$(call layout_level,$*) LAYOUT=$*
	$(LEVEL_MAKE) check-rc LEVEL=$(call layout_level,$*) LAYOUT=$*

check-margins-outline-4 check-margins-strip-7: check-margins-%:
	$(LEVEL_MAKE) final extraction LEVEL=$(call layout_level,$*) LAYOUT=$*
	$(LEVEL_MAKE) check-margins LEVEL=$(call layout_level,$*) LAYOUT=$*

# The functional ECO step's check of reused nets on a layout whose repair turned a gate around,
# with a one-gate change of ECO 1's patched synthesis (runs/eco_reuse.rst)
check-eco-reuse-strip-7:
	$(LEVEL_MAKE) eco-synth LEVEL=nbt_top
	$(LEVEL_MAKE) check-eco-reuse LEVEL=nbt_top LAYOUT=strip-7

# Grade g160: each level to GDS and its views, then a whole sign-off run whose extraction must
# be the one that the views read. The top's make builds the grade's coil group first.
signoff-nbt_coil_group-g160 signoff-nbt_top-g160: signoff-%-g160:
	python3 flow/platform_manifest.py check $(PLATFORM_DIR) $(PLATFORM_MANIFEST)
	$(LEVEL_MAKE) final extraction views LEVEL=$* LAYOUT=g160
	signoff run signoff/$*_g160.toml -j $(SIGNOFF_THREADS) > build/$*-g160/signoff_run.log 2>&1 || \
	  { tail -n 40 build/$*-g160/signoff_run.log; exit 1; }
	cat build/$*-g160/signoff_run.log
	python3 checks/same_extraction.py build/$*-g160/extraction/parasitics build/signoff/$*_g160/parasitics \
	  --corners $(foreach entry,$(SIGNOFF_CORNERS),$(lastword $(subst :, ,$(entry))))
	@verdict=$$(grep '^SIGNOFF ' build/$*-g160/signoff_run.log | tail -n 1); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac

# flat timing, timing model, scan shift, four-state reset and interface timing on the grade's top
G160_CHECK_SETTINGS = LEVEL=nbt_top LAYOUT=g160 \
	CHECK_TOP_RESULTS=$(CURDIR)/build/nbt_top-g160/orfs/results/ihp-sg13g2/nbt_top/base \
	CHECK_GROUP_RESULTS=$(CURDIR)/build/nbt_coil_group-g160/orfs/results/ihp-sg13g2/nbt_coil_group/base \
	FLAT_TOP_SIGNOFF=$(CURDIR)/build/nbt_top-g160/extraction \
	FLAT_GROUP_SIGNOFF=$(CURDIR)/build/nbt_coil_group-g160/extraction \
	MODEL_VIEWS=$(CURDIR)/build/views/g160 CHECK_OUT=$(CURDIR)/build/own_checks_g160

check-flat-g160 check-model-g160 check-scan-g160 check-reset-g160 check-interfaces-g160: check-%-g160:
	$(LEVEL_MAKE) final extraction views LEVEL=nbt_coil_group LAYOUT=g160
	$(LEVEL_MAKE) final extraction views LEVEL=nbt_top LAYOUT=g160
	$(LEVEL_MAKE) $(if $(filter interfaces,$*),top-interfaces,check-$*) $(G160_CHECK_SETTINGS)

check-rc-nbt_coil_group-g160 check-rc-nbt_top-g160 check-margins-nbt_coil_group-g160 check-margins-nbt_top-g160: check-%-g160:
	$(LEVEL_MAKE) final extraction LEVEL=$(lastword $(subst -, ,$*)) LAYOUT=g160
	$(LEVEL_MAKE) check-$(firstword $(subst -, ,$*)) LEVEL=$(lastword $(subst -, ,$*)) LAYOUT=g160

check-spares-nbt_coil_group-g160 check-spares-nbt_top-g160: check-spares-%-g160:
	$(LEVEL_MAKE) final LEVEL=$* LAYOUT=g160
	$(LEVEL_MAKE) check-spares LEVEL=$* LAYOUT=g160

# The layouts of releases 1.3 to 1.5 rebuilt from their own scripts, each GDS held to the digest in
# views/released_gds.sha256. A copy of that list with one digest changed must fail.
RELEASED_GDS := $(CURDIR)/views/released_gds.sha256

released-layouts:
	$(LEVEL_MAKE) final LEVEL=nbt_coil_group
	$(LEVEL_MAKE) final LEVEL=nbt_top
	$(LEVEL_MAKE) eco LEVEL=nbt_top
	$(LEVEL_MAKE) final LEVEL=nbt_coil_group LAYOUT=outline-3
	$(LEVEL_MAKE) final LEVEL=nbt_top LAYOUT=strip-6
	$(LEVEL_MAKE) final LEVEL=nbt_coil_group LAYOUT=outline-4
	$(LEVEL_MAKE) eco2-final LEVEL=nbt_top LAYOUT=strip-7
	cd build && sha256sum --check $(RELEASED_GDS)
	mkdir -p build/own_checks/released
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(RELEASED_GDS) \
	  > build/own_checks/released/changed.sha256
	! cmp -s $(RELEASED_GDS) build/own_checks/released/changed.sha256
	if cd build && sha256sum --check --quiet $(CURDIR)/build/own_checks/released/changed.sha256 > /dev/null 2>&1; then \
	  echo "released layouts: FAIL, a changed digest passed"; exit 1; fi
	@echo "released layouts: PASS, $$(wc -l < $(RELEASED_GDS)) GDS at their digests"

.DEFAULT_GOAL := $(signoff_default_goal)
