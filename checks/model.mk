model_default_goal := $(.DEFAULT_GOAL)
MODEL_OUT := $(CHECK_OUT)/model
MODEL_VIEWS ?= $(CURDIR)/build/views
MODEL_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

# allowed difference of the top's timing model from flat timing, derived in the own checks reference
MODEL_OPTIMISTIC_NS := 0.025
MODEL_PESSIMISTIC_NS := 0.05

# the negative run moves one late clock-to-output arc of the slow model by this
MODEL_BAD_PIN := m_axis_tvalid
MODEL_BAD_DELTA := -0.1

.PHONY: check-model

model_run = MODEL_VIEW=$(1) MODEL_CORNER=$(2) MODEL_OUT=$(3) MODEL_LIBERTY=$(4) MODEL_SDC=$(5) \
	MODEL_TOP_NETLIST=$(CHECK_TOP_RESULTS)/6_final_connected.v sta -no_init -no_splash -threads $(CHECK_THREADS) \
	-exit $(CURDIR)/checks/model_timing.tcl > $(3)/model_timing.log 2>&1

model_session = $(call model_run,$(1),$(2),$(3),$(4),$(5)) || { grep -v "^Warning" $(3)/model_timing.log | tail -5; exit 1; }

model_compare = python3 checks/model_compare.py $(MODEL_OUT)/$(1)/flat/figures.txt $(2)/figures.txt --corner $(1) \
	--optimistic-ns $(MODEL_OPTIMISTIC_NS) --pessimistic-ns $(MODEL_PESSIMISTIC_NS) --report $(2)/compare.rpt

check-model:
	test -s $(CHECK_TOP_RESULTS)/6_final_connected.v
	test -s $(CHECK_GROUP_RESULTS)/6_final_connected.v
	$(foreach entry,$(MODEL_CORNERS),test -s $(MODEL_VIEWS)/nbt_top_$(firstword $(subst :, ,$(entry))).lib;)
	@status=0; \
	$(foreach entry,$(MODEL_CORNERS),corner=$(firstword $(subst :, ,$(entry))); \
	mkdir -p $(MODEL_OUT)/$$corner/flat $(MODEL_OUT)/$$corner/model; \
	MODEL_LIBS="$(call flat_libs,$(firstword $(subst :, ,$(entry))))" MODEL_CORNER_NAME=$(lastword $(subst :, ,$(entry))) \
	MODEL_GROUP_NETLIST=$(CHECK_GROUP_RESULTS)/6_final_connected.v MODEL_TOP_RESULTS=$(CHECK_TOP_RESULTS) \
	MODEL_GROUP_RESULTS=$(CHECK_GROUP_RESULTS) MODEL_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) MODEL_GROUP_SIGNOFF=$(FLAT_GROUP_SIGNOFF) \
	$(call model_session,flat,$$corner,$(MODEL_OUT)/$$corner/flat,); \
	MODEL_LIBS="$(firstword $(call flat_libs,$(firstword $(subst :, ,$(entry)))))" \
	$(call model_session,model,$$corner,$(MODEL_OUT)/$$corner/model,$(MODEL_VIEWS)/nbt_top_$$corner.lib); \
	$(call model_compare,$$corner,$(MODEL_OUT)/$$corner/model) || status=1; \
	mkdir -p $(MODEL_OUT)/$$corner/budget; \
	MODEL_LIBS="$(firstword $(call flat_libs,$(firstword $(subst :, ,$(entry)))))" \
	$(call model_session,budget,$$corner,$(MODEL_OUT)/$$corner/budget,$(MODEL_VIEWS)/nbt_top_$$corner.lib,$(MODEL_VIEWS)/nbt_top.sdc); \
	grep "^model budgets" $(MODEL_OUT)/$$corner/budget/model_timing.log;) \
	exit $$status

# A slow model with one clock-to-output arc made 0.1 ns faster must fail on that pin.
	mkdir -p $(MODEL_OUT)/slow/bad_model
	python3 checks/model_arc.py $(MODEL_VIEWS)/nbt_top_slow.lib $(MODEL_OUT)/slow/bad_model/nbt_top_slow.lib \
	  --pin $(MODEL_BAD_PIN) --timing-type rising_edge --delta $(MODEL_BAD_DELTA)
	MODEL_LIBS="$(firstword $(call flat_libs,slow))" \
	  $(call model_session,model,slow,$(MODEL_OUT)/slow/bad_model,$(MODEL_OUT)/slow/bad_model/nbt_top_slow.lib)
	@if $(call model_compare,slow,$(MODEL_OUT)/slow/bad_model) > /dev/null; then \
	  echo "model check: FAIL, a model with a changed arc passed"; exit 1; fi
	grep "^fault: $(MODEL_BAD_PIN) output_max" $(MODEL_OUT)/slow/bad_model/compare.rpt
	@echo "model check: PASS, the changed arc of $(MODEL_BAD_PIN) was caught"

# The integration SDC with the core clock's latency left out must miss its budgets at the slow corner.
	mkdir -p $(MODEL_OUT)/slow/bad_budget
	sed 's/^set nbt_latency(core_clk) .*/set nbt_latency(core_clk) 0.0/' $(MODEL_VIEWS)/nbt_top.sdc > $(MODEL_OUT)/slow/bad_budget/nbt_top.sdc
	! cmp -s $(MODEL_VIEWS)/nbt_top.sdc $(MODEL_OUT)/slow/bad_budget/nbt_top.sdc
	@if MODEL_LIBS="$(firstword $(call flat_libs,slow))" \
	  $(call model_run,budget,slow,$(MODEL_OUT)/slow/bad_budget,$(MODEL_VIEWS)/nbt_top_slow.lib,$(MODEL_OUT)/slow/bad_budget/nbt_top.sdc); then \
	  echo "model check: FAIL, budgets without the clock latency passed"; exit 1; fi
	grep "^model timing budget slow: FAIL" $(MODEL_OUT)/slow/bad_budget/model_timing.log

# The flat design read with the flow's own final netlists, which leave out the antenna diodes,
# must fail on the diodes' SPEF entries.
	mkdir -p $(MODEL_OUT)/slow/no_diodes
	@if MODEL_VIEW=flat MODEL_CORNER=slow MODEL_CORNER_NAME=slow_1p08V_125C MODEL_OUT=$(MODEL_OUT)/slow/no_diodes \
	  MODEL_LIBS="$(call flat_libs,slow)" MODEL_TOP_NETLIST=$(CHECK_TOP_RESULTS)/6_final.v MODEL_GROUP_NETLIST=$(CHECK_GROUP_RESULTS)/6_final.v \
	  MODEL_TOP_RESULTS=$(CHECK_TOP_RESULTS) MODEL_GROUP_RESULTS=$(CHECK_GROUP_RESULTS) \
	  MODEL_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) MODEL_GROUP_SIGNOFF=$(FLAT_GROUP_SIGNOFF) \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CURDIR)/checks/model_timing.tcl \
	  > $(MODEL_OUT)/slow/no_diodes/model_timing.log 2>&1; then \
	  echo "model check: FAIL, the flat design without the antenna diodes was read without a message"; exit 1; fi
	grep "^model timing flat slow: FAIL, [0-9]* messages while reading the flat design, first: .*ANTENNA_" \
	  $(MODEL_OUT)/slow/no_diodes/model_timing.log

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(model_default_goal)
