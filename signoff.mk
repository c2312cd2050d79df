signoff_default_goal := $(.DEFAULT_GOAL)
SIGNOFF_THREADS ?= 8

SIGNOFF_STEPS := \
	signoff-nbt_coil_group \
	signoff-nbt_top \
	check-flat \
	check-model \
	check-scan \
	check-reset \
	check-rc \
	check-margins

.PHONY: signoff $(SIGNOFF_STEPS)

# Every step runs even after a failure, since each failure is work for the next round.
signoff:
	@mkdir -p build/signoff_steps
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step > build/signoff_steps/$$step.log 2>&1; then \
			result=PASS; passed=$$((passed + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "$$result $$step"; \
		tail -n 3 build/signoff_steps/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# each level to GDS and its views, then a whole sign-off run
signoff-nbt_coil_group signoff-nbt_top: signoff-%:
	$(MAKE) final views LEVEL=$*
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS)

.DEFAULT_GOAL := $(signoff_default_goal)
