checks_default_goal := $(.DEFAULT_GOAL)
CHECK_THREADS ?= 4
CHECK_OUT := $(CURDIR)/build/own_checks
LEVEL_RESULTS = $(CURDIR)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

.PHONY: check-flat check-scan check-reset

# flat timing across the hierarchy
FLAT_TOP_RESULTS ?= $(call LEVEL_RESULTS,nbt_top)
FLAT_GROUP_RESULTS ?= $(call LEVEL_RESULTS,nbt_coil_group)
FLAT_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/nbt_top
FLAT_GROUP_SIGNOFF ?= $(CURDIR)/build/signoff/nbt_coil_group
FLAT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
FLAT_INSERTION_LIMIT := 5.1
FLAT_SKEW_LIMIT := 0.8
flat_libs = $(filter-out %/nbt_coil_group_$(1).lib,$(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)))
flat_scale = $(patsubst $(1):%,%,$(filter $(1):%,$(VIEW_RC_SCALE)))

check-flat:
	@status=0; \
	$(foreach entry,$(FLAT_CORNERS),corner=$(firstword $(subst :, ,$(entry))); \
	mkdir -p $(CHECK_OUT)/flat/$$corner; \
	FLAT_CORNER=$$corner FLAT_CORNER_NAME=$(lastword $(subst :, ,$(entry))) \
	FLAT_LIBS="$(call flat_libs,$(firstword $(subst :, ,$(entry))))" \
	FLAT_RC_SCALE=$(call flat_scale,$(firstword $(subst :, ,$(entry)))) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_GROUP_NETLIST=$(FLAT_GROUP_RESULTS)/6_final.v \
	FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) FLAT_GROUP_RESULTS=$(FLAT_GROUP_RESULTS) \
	FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_GROUP_SIGNOFF=$(FLAT_GROUP_SIGNOFF) \
	FLAT_SDC=$(CURDIR)/constraints/nbt_top_func.sdc FLAT_OUT=$(CHECK_OUT)/flat/$$corner \
	FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CURDIR)/checks/flat_timing.tcl \
	  > $(CHECK_OUT)/flat/$$corner/flat_timing.log 2>&1 || status=1; \
	grep -h -e "^parasitics" -e "^unannotated" -e "_ns " -e "^flat timing" $(CHECK_OUT)/flat/$$corner/flat_timing.log \
	  || { echo "flat timing $$corner: FAIL, no verdict in $(CHECK_OUT)/flat/$$corner/flat_timing.log"; status=1; }; \
	grep -q "^flat timing $$corner: PASS" $(CHECK_OUT)/flat/$$corner/flat_timing.log || status=1;) \
	exit $$status

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(checks_default_goal)
