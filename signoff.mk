signoff_default_goal := $(.DEFAULT_GOAL)
SIGNOFF_THREADS ?= 8

# The top handed off is ECO 1 on strip-5. The frozen top is still built and signed off, since
# the ECO starts from its routed database, and the checks downstream of the top run on the ECO.
HANDED_OFF_TOP := nbt_top_eco1

SIGNOFF_STEPS := \
	signoff-nbt_coil_group \
	signoff-nbt_top \
	signoff-nbt_top_eco1 \
	check-flat-eco1 \
	check-model-eco1 \
	check-scan-eco1 \
	check-reset-eco1 \
	check-rc-nbt_coil_group \
	check-margins-nbt_coil_group \
	check-rc-nbt_top \
	check-margins-nbt_top

.PHONY: signoff $(SIGNOFF_STEPS)

# Every step runs even after a failure, since each failure is work for the next round. A level
# whose run ends SIGNOFF OPEN is shown as OPEN and counts against the total like a failure.
signoff:
	@mkdir -p build/signoff_steps
	@passed=0; opened=0; failed=0; \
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
	echo "$$passed passed, $$opened open, $$failed failed"; \
	echo "handed off: nbt_coil_group and $(HANDED_OFF_TOP)"; \
	test $$opened -eq 0 && test $$failed -eq 0

# each level to GDS and its views, then a whole sign-off run, whose extraction must be the one
# that the views read. The command exits 0 on an open verdict, so the step passes only on the
# verdict line SIGNOFF PASS.
# The platform folder is compared with the manifest again here, because make regenerates it
# only when an input changes and would not see a file changed in place.
signoff-nbt_coil_group signoff-nbt_top: signoff-%:
	python3 flow/platform_manifest.py check $(PLATFORM_DIR) $(PLATFORM_MANIFEST)
	$(MAKE) final extraction views LEVEL=$*
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) > build/$*/signoff_run.log 2>&1 || \
	  { tail -n 40 build/$*/signoff_run.log; exit 1; }
	cat build/$*/signoff_run.log
	python3 checks/same_extraction.py build/$*/extraction/parasitics build/signoff/$*/parasitics \
	  --corners $(foreach entry,$(SIGNOFF_CORNERS),$(lastword $(subst :, ,$(entry))))
	@verdict=$$(grep '^SIGNOFF ' build/$*/signoff_run.log | tail -n 1); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac

# the ECO of the top, from the patched copy through its views, and its own whole run
signoff-nbt_top_eco1:
	python3 flow/platform_manifest.py check $(PLATFORM_DIR) $(PLATFORM_MANIFEST)
	$(MAKE) eco LEVEL=nbt_top
	signoff run signoff/nbt_top_eco1.toml -j $(SIGNOFF_THREADS) > build/nbt_top_eco1/signoff_run.log 2>&1 || \
	  { tail -n 40 build/nbt_top_eco1/signoff_run.log; exit 1; }
	cat build/nbt_top_eco1/signoff_run.log
	python3 checks/same_extraction.py build/nbt_top_eco1/extraction/parasitics build/signoff/nbt_top_eco1/parasitics \
	  --corners $(foreach entry,$(SIGNOFF_CORNERS),$(lastword $(subst :, ,$(entry))))
	@verdict=$$(grep '^SIGNOFF ' build/nbt_top_eco1/signoff_run.log | tail -n 1); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac

# flat timing, timing model, scan shift and four-state reset on the ECO's top
ECO_CHECK_SETTINGS = LEVEL=nbt_top CHECK_TOP_RESULTS=$(CURDIR)/build/nbt_top_eco1/orfs/results/ihp-sg13g2/nbt_top/eco1 \
	FLAT_TOP_SIGNOFF=$(CURDIR)/build/nbt_top_eco1/extraction MODEL_VIEWS=$(CURDIR)/build/views/eco1 \
	CHECK_OUT=$(CURDIR)/build/own_checks_eco1

check-flat-eco1 check-model-eco1 check-scan-eco1 check-reset-eco1: check-%-eco1:
	$(MAKE) --no-print-directory eco LEVEL=nbt_top
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_SETTINGS)

# Both correlation results bind the routed block at each level. The top's groups are timed by
# their Liberty views, which carry the group's own extracted parasitics.
check-rc-nbt_coil_group check-rc-nbt_top: check-rc-%:
	$(MAKE) --no-print-directory check-rc LEVEL=$*

check-margins-nbt_coil_group check-margins-nbt_top: check-margins-%:
	$(MAKE) --no-print-directory check-margins LEVEL=$*

.DEFAULT_GOAL := $(signoff_default_goal)
