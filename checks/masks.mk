masks_default_goal := $(.DEFAULT_GOAL)
MASKS_PYTHON ?= $(PYTHON_EXE)
MASKS_OUT ?= $(CURDIR)/build/own_checks/masks

# top cell, by default the single top cell of the GDS before
MASKS_TOP ?=

MASKS_TEST_OUT ?= $(CURDIR)/build/own_checks/masks_test

# GDS that the test changes, by default a small case of kit cells that it writes itself
MASKS_TEST_GDS ?=

.PHONY: check-masks check-masks-test

masks_python_set = @test -n "$(MASKS_PYTHON)" || { echo "eco masks: FAIL, PYTHON_EXE (a Python with the klayout module) is not set"; exit 1; }

# layers of the GDS after a metal-only ECO against the GDS before it
check-masks:
	$(masks_python_set)
	@test -n "$(MASKS_BEFORE)" -a -n "$(MASKS_AFTER)" || { echo "eco masks: FAIL, MASKS_BEFORE and MASKS_AFTER must name both GDS files"; exit 1; }
	mkdir -p $(MASKS_OUT)
	$(MASKS_PYTHON) checks/eco_masks.py $(MASKS_BEFORE) $(MASKS_AFTER) $(MASKS_OUT)/eco_masks.rpt $(if $(MASKS_TOP),--top $(MASKS_TOP))

# one case against the unchanged copy: case name, options
masks_case = $(MASKS_PYTHON) checks/eco_masks.py $(MASKS_TEST_OUT)/base.gds $(MASKS_TEST_OUT)/$(1).gds \
	$(MASKS_TEST_OUT)/$(1).rpt $(2) > /dev/null

# the case must fail: case name, what it holds, options
define masks_case_fails
	@if $(call masks_case,$(1),$(3)); then echo "eco masks test: FAIL, $(2) passed"; exit 1; fi
endef

check-masks-test:
	$(masks_python_set)
	rm -rf $(MASKS_TEST_OUT)
	$(MASKS_PYTHON) checks/eco_masks_cases.py $(MASKS_TEST_OUT) $(if $(MASKS_TEST_GDS),--from $(MASKS_TEST_GDS))

	$(call masks_case,base)
	grep -x "eco masks: PASS, 0 layers differ, no base layer" $(MASKS_TEST_OUT)/base.rpt

	$(call masks_case,metal2)
	grep -x "eco masks: PASS, 1 layer differs, no base layer" $(MASKS_TEST_OUT)/metal2.rpt
	grep "^Metal2.drawing  *10/0  *metal " $(MASKS_TEST_OUT)/metal2.rpt

	$(call masks_case_fails,activ,an Activ shape added in the top)
	grep -x "eco masks: FAIL, base layers differ: Activ.drawing 1/0" $(MASKS_TEST_OUT)/activ.rpt

	$(call masks_case_fails,gatpoly,a GatPoly shape added in a placed cell)
	grep -x "eco masks: FAIL, base layers differ: GatPoly.drawing 5/0" $(MASKS_TEST_OUT)/gatpoly.rpt

	$(call masks_case_fails,moved,an instance moved by one site)
	grep "^eco masks: FAIL, base layers differ: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0" $(MASKS_TEST_OUT)/moved.rpt
	grep "instances removed 1, added 1 " $(MASKS_TEST_OUT)/moved.rpt

	$(call masks_case_fails,unknown,a shape on a layer that the kit does not list)
	grep -x "eco masks: FAIL, unknown layers: 240/0" $(MASKS_TEST_OUT)/unknown.rpt

	$(call masks_case_fails,renamed,a GDS without the top cell)
	grep "^eco masks: FAIL, GDS after .* has no cell " $(MASKS_TEST_OUT)/renamed.rpt

	$(call masks_case_fails,truncated,a truncated GDS)
	grep "^eco masks: FAIL, cannot read GDS after " $(MASKS_TEST_OUT)/truncated.rpt

	cp $(MASKS_TEST_OUT)/base.gds $(MASKS_TEST_OUT)/no_table.gds
	$(call masks_case_fails,no_table,a run without the kit's layer table,--layers $(MASKS_TEST_OUT)/absent.lyp)
	grep "^eco masks: FAIL, no layer table at " $(MASKS_TEST_OUT)/no_table.rpt
	@echo "eco masks test: PASS, the same and the Metal2 cases passed, the seven broken cases failed"

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(masks_default_goal)
