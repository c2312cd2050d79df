ci_default_goal := $(.DEFAULT_GOAL)
# The flow runs on the layouts that are handed off (signoff.mk).
CI_LEVEL ?= nbt_coil_group
CI_LAYOUT ?= $(HANDOFF_GROUP_LAYOUT)
CI_TOP_LAYOUT ?= $(HANDOFF_TOP_LAYOUT)
CI_PLACED_DEF ?= build/$(CI_LEVEL)-$(CI_LAYOUT)/reports/3_place.def
CI_TOP_NETLIST ?= build/nbt_top-$(CI_TOP_LAYOUT)/synth/netlist.v
CI_GROUP_NETLIST ?= build/$(CI_LEVEL)-$(CI_LAYOUT)/synth/netlist.v
CI_THREADS ?= 8
CI_CONFIGS = flow/$(CI_LEVEL)/config.mk flow/$(CI_LEVEL)/$(CI_LAYOUT).mk build/platform/ihp-sg13g2/config.mk
CI_OUT := build/ci

CI_STEPS := \
	ci-platform \
	ci-platform-test \
	ci-function-nbt_coil_group \
	ci-function-nbt_coil_group_g160 \
	ci-function-nbt_top_strip9 \
	ci-function-nbt_top_g160strip9 \
	ci-random-start \
	ci-g160-random-start \
	ci-round-trip \
	ci-g160-round-trip \
	ci-write-data-fault \
	ci-mend-case \
	ci-mend-id-case \
	ci-axi-release-case \
	ci-axi-release-id-case \
	ci-reset-clears \
	ci-grade-constraints \
	ci-place \
	ci-equivalence \
	ci-early-nbt_coil_group \
	ci-early-nbt_top \
	ci-reset \
	ci-targets \
	ci-targets-test

.PHONY: ci $(CI_STEPS)

# Every step runs even after a failure, so one landing shows all that is broken.
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
			result=PASS; passed=$$((passed + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "$$result $$step $$(( $$(date +%s) - start )) s"; \
		if [ $$result = FAIL ]; then tail -n 30 $(CI_OUT)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# technology set-up regenerated from the installed kit against its manifest
ci-platform: check-platform

ci-platform-test: check-platform-test

# testbench, design descriptions, coverage and mutants, on the coil group's RTL at 140 MHz and on
# the copies that the layouts handed off are built from
ci-function-nbt_coil_group:
	signoff run signoff/nbt_coil_group.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/signoff/nbt_coil_group

ci-function-nbt_coil_group_g160:
	$(MAKE) g160-source LEVEL=nbt_top
	signoff run signoff/nbt_coil_group_g160.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/signoff/nbt_coil_group_g160

ci-function-nbt_top_strip9 ci-function-nbt_top_g160strip9: ci-function-%:
	$(MAKE) axi-release-source LEVEL=nbt_top
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/signoff/$*

# top bench from random start states
RANDOM_START_OUT := $(CI_OUT)/random_start
RANDOM_START_SEEDS := 1 2 3 7
RANDOM_START_RUN = +test=resets +period_ns=7.142 +cases=$(AXI_RELEASE_DIR)/140/source/tests/cases
RANDOM_START_DESIGN := designs/nbt_top_strip9.json
RANDOM_START_SOURCES = $(shell python3 -c 'import json; design = json.load(open("$(RANDOM_START_DESIGN)")); print(" ".join(design["bench"]["files"] + design["files"]))')
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_stdcell/verilog/sg13g2_udp.v)

ci-random-start:
	$(MAKE) axi-release-source LEVEL=nbt_top
	rm -rf $(RANDOM_START_OUT)
	mkdir -p $(RANDOM_START_OUT)
	test -n "$(RANDOM_START_SOURCES)"
	verilator --binary --timing -Wno-fatal -j $(CI_THREADS) --top-module nbt_tb -Mdir $(RANDOM_START_OUT)/obj -o nbt_tb \
	  $(RANDOM_START_SOURCES) $(KIT_MODELS) > $(RANDOM_START_OUT)/build.log 2>&1 || { tail -20 $(RANDOM_START_OUT)/build.log; exit 1; }
	@failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
		log=$(RANDOM_START_OUT)/seed_$$seed.log; \
		timeout 300 $(RANDOM_START_OUT)/obj/nbt_tb $(RANDOM_START_RUN) +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
			echo "seed $$seed: pass"; \
		else \
			echo "seed $$seed: FAIL (exit $$status)"; grep -m 5 -e "ERROR" -e "%Error" -e "BENCH FAIL" $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

# the same on grade g160's copy at its clock, with the copy's cases
ci-g160-random-start:
	$(MAKE) ci-random-start RANDOM_START_DESIGN=designs/nbt_top_g160strip9.json RANDOM_START_OUT=$(RANDOM_START_OUT)_g160 \
	  RANDOM_START_RUN="+test=resets +period_ns=$(G160_PERIOD_NS) +cases=$(AXI_RELEASE_DIR)/g160/source/tests/cases"

# loop round trip by the residuals, broadcast 24 to 26 cycles late, on the copies handed off
ci-round-trip ci-g160-round-trip: ci-%:
	$(MAKE) check-mend-$* LEVEL=nbt_top CHECK_THREADS=$(CI_THREADS) CHECK_OUT=$(CURDIR)/$(CI_OUT)

# the registers run stops on a register block that loses held write data
ci-write-data-fault:
	$(MAKE) check-write-data-fault LEVEL=nbt_top CHECK_THREADS=$(CI_THREADS) CHECK_OUT=$(CURDIR)/$(CI_OUT)

# the stream case fails on the copies handed off before the mend and passes on the mended ones
ci-mend-case:
	$(MAKE) check-mend-case LEVEL=nbt_top CHECK_THREADS=$(CI_THREADS) CHECK_OUT=$(CURDIR)/$(CI_OUT)

# the new ID reads fail on the copies handed off before and pass on the mended ones
ci-mend-id-case:
	$(MAKE) check-mend-id-case LEVEL=nbt_top CHECK_THREADS=$(CI_THREADS) CHECK_OUT=$(CURDIR)/$(CI_OUT)

# the AXI reset released with either synchronizer one edge late fails on the copies of release
# 1.7 and passes on those of release 1.8
ci-axi-release-case:
	$(MAKE) check-axi-release-case LEVEL=nbt_top CHECK_THREADS=$(CI_THREADS) CHECK_OUT=$(CURDIR)/$(CI_OUT)

# the new ID reads fail on the copies of release 1.7 and pass on those of release 1.8
ci-axi-release-id-case:
	$(MAKE) check-axi-release-id-case LEVEL=nbt_top CHECK_THREADS=$(CI_THREADS) CHECK_OUT=$(CURDIR)/$(CI_OUT)

# clears into registers that the other clock domain reads, on the synthesized tops before and
# after the mend
ci-reset-clears:
	$(MAKE) check-reset-clears CHECK_THREADS=$(CI_THREADS) CHECK_OUT=$(CURDIR)/$(CI_OUT)

ci-grade-constraints:
	$(MAKE) check-grade-constraints CHECK_OUT=$(CURDIR)/$(CI_OUT)

# coil group through global placement, then equivalence of its netlist
ci-place:
	$(MAKE) place LEVEL=$(CI_LEVEL) LAYOUT=$(CI_LAYOUT)

ci-equivalence:
	$(MAKE) equivalence LEVEL=$(CI_LEVEL) LAYOUT=$(CI_LAYOUT)

# constraints before routing
ci-early-nbt_coil_group:
	test -f $(CI_PLACED_DEF)
	signoff run signoff/$(CI_LEVEL)_$(subst -,,$(CI_LAYOUT)).toml --early $(CI_PLACED_DEF) -j $(CI_THREADS) \
	  --out $(CI_OUT)/signoff/$(CI_LEVEL)_$(subst -,,$(CI_LAYOUT)).early

ci-early-nbt_top:
	$(MAKE) synth LEVEL=nbt_top LAYOUT=$(CI_TOP_LAYOUT)
	test -f $(CI_TOP_NETLIST)
	signoff run signoff/nbt_top_$(subst -,,$(CI_TOP_LAYOUT)).toml --early $(CI_TOP_NETLIST) -j $(CI_THREADS) \
	  --out $(CI_OUT)/signoff/nbt_top_$(subst -,,$(CI_TOP_LAYOUT)).early

# no control output unknown after reset, on the synthesized netlists
ci-reset:
	$(MAKE) check-reset RESET_TOP_NETLIST=$(CURDIR)/$(CI_TOP_NETLIST) RESET_GROUP_NETLIST=$(CURDIR)/$(CI_GROUP_NETLIST)

# floorplan and scan targets
ci-targets:
	python3 checks/floorplan_targets.py --level $(CI_LEVEL) --def $(CI_PLACED_DEF) $(addprefix --config ,$(CI_CONFIGS))

ci-targets-test:
	bash checks/test_floorplan_targets.sh $(CI_PLACED_DEF) $(CI_CONFIGS)

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(ci_default_goal)
