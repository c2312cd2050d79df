signoff_default_goal := $(.DEFAULT_GOAL)
SIGNOFF_THREADS ?= 8

SIGNOFF_STEPS := \
	signoff-nbt_coil_group \
	signoff-nbt_top \
	check-flat \
	check-model \
	check-scan \
	check-reset \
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

# Both correlation results bind the routed block at each level. The top's groups are timed by
# their Liberty views, which carry the group's own extracted parasitics.
check-rc-nbt_coil_group check-rc-nbt_top: check-rc-%:
	$(MAKE) --no-print-directory check-rc LEVEL=$*

check-margins-nbt_coil_group check-margins-nbt_top: check-margins-%:
	$(MAKE) --no-print-directory check-margins LEVEL=$*

.DEFAULT_GOAL := $(signoff_default_goal)
