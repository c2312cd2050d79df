rc_default_goal := $(.DEFAULT_GOAL)
RC_THREADS ?= 8
RC_RESULTS ?= $(RESULTS)
RC_OUT ?= $(CURDIR)/build/own_checks/rc/$(LEVEL)$(if $(LAYOUT),-$(LAYOUT))

# the layer RC under test, by default the set-up's own
RC_LAYER_RC ?= $(SET_RC_TCL)

.PHONY: check-rc check-margins rc-fit

# Written setup margins of the stages before routing, per level, derived in the technology
# reference (section Stage margins). The top's are wider before the tree, because its clock is
# ideal there while the coil groups' clock pins are later reached 1.4 ns ahead of the strip's
# registers, and its long buses are not yet repeated.
STAGE_MARGINS_nbt_coil_group := place:1.20 cts:0.70 grt:0.55
STAGE_MARGINS_nbt_top := place:3.55 cts:2.30 grt:0.85
STAGE_MARGINS = $(STAGE_MARGINS_$(LEVEL))

# requirement bounds on the layer RC before routing
RC_CAP_LIMIT_PCT := 5
RC_SLACK_LIMIT_NS := 0.2
RC_ENDPOINTS := 200

# the negative runs scale every capacitance of the layer RC by this
RC_BAD_SCALE := 1.3

# one timing session: database, SDC, layer RC, parasitics, table
define rc_slacks
	SLACK_LIBS="$(SLOW_LIB_FILES)" SLACK_DB=$(1) SLACK_SDC=$(2) SLACK_RC=$(3) SLACK_PARASITICS=$(4) SLACK_OUT=$(5) \
	  $(DEF_WRITER) checks/endpoint_slacks.tcl > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }
endef

# Sign-off's extraction of the final layout (OpenRCX) at nominal and at the slow corner, as the
# views read it. The layout is only read here, never made, so a stale or missing extraction
# cannot start a rebuild.
RC_TYP_SPEF ?= $(call extraction_spef,typ)
RC_SLOW_SPEF ?= $(call extraction_spef,slow)

define rc_extract
	test -s $(RC_RESULTS)/6_final.def
	test -s $(RC_TYP_SPEF)
	test -s $(RC_SLOW_SPEF)
	test ! $(RC_RESULTS)/6_final.def -nt $(RC_TYP_SPEF)
	mkdir -p $(RC_OUT)
endef

# Layer RC before routing against OpenRCX on the routed block. The bounds are held to the
# placement estimate, which every stage before routing times on. The global route estimate,
# whose error the global-route stage margin covers, is reported beside it. Both price the clock
# nets at the layer RC's clock files, as the stages do, and the negative run scales those too.
check-rc:
	$(rc_extract)
	test -s $(RC_RESULTS)/6_final.odb
	test -s $(RC_RESULTS)/6_final.sdc
	$(call rc_slacks,$(RC_RESULTS)/6_final.odb,$(RC_RESULTS)/6_final.sdc,$(RC_LAYER_RC),$(RC_TYP_SPEF),$(RC_OUT)/extracted.txt)
	$(call rc_slacks,$(RC_RESULTS)/6_final.odb,$(RC_RESULTS)/6_final.sdc,$(RC_LAYER_RC),placement,$(RC_OUT)/estimate.txt)
	$(call rc_slacks,$(RC_RESULTS)/6_final.odb,$(RC_RESULTS)/6_final.sdc,$(RC_LAYER_RC),global_routing,$(RC_OUT)/global_route_estimate.txt)
	for part in "" _clock_place _clock_grt; do \
	  awk '{ for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) *= $(RC_BAD_SCALE); print }' \
	    $(basename $(RC_LAYER_RC))$$part.tcl > $(RC_OUT)/bad_setRC$$part.tcl || exit 1; \
	done
	$(call rc_slacks,$(RC_RESULTS)/6_final.odb,$(RC_RESULTS)/6_final.sdc,$(RC_OUT)/bad_setRC.tcl,placement,$(RC_OUT)/bad_estimate.txt)
	@if python3 checks/rc_correlation.py $(RC_OUT)/bad_estimate.txt $(RC_OUT)/extracted.txt --report $(RC_OUT)/bad.rpt \
	  --cap-limit-pct $(RC_CAP_LIMIT_PCT) --slack-limit-ns $(RC_SLACK_LIMIT_NS) --endpoints $(RC_ENDPOINTS) > /dev/null; then \
	  echo "rc correlation: FAIL, layer RC with capacitance scaled by $(RC_BAD_SCALE) passed"; exit 1; fi
	-python3 checks/rc_correlation.py $(RC_OUT)/global_route_estimate.txt $(RC_OUT)/extracted.txt \
	  --report $(RC_OUT)/rc_correlation_global_route.rpt --estimate-name "global route estimate, reported only" \
	  --cap-limit-pct $(RC_CAP_LIMIT_PCT) --slack-limit-ns $(RC_SLACK_LIMIT_NS) --endpoints $(RC_ENDPOINTS)
	python3 checks/rc_correlation.py $(RC_OUT)/estimate.txt $(RC_OUT)/extracted.txt --report $(RC_OUT)/rc_correlation.rpt \
	  --cap-limit-pct $(RC_CAP_LIMIT_PCT) --slack-limit-ns $(RC_SLACK_LIMIT_NS) --endpoints $(RC_ENDPOINTS) --estimate-name "placement estimate"

# stage margins against sign-off's slow corner on the routed block
check-margins:
	$(rc_extract)
	$(call rc_slacks,$(RC_RESULTS)/6_final.odb,$(RC_RESULTS)/6_final.sdc,$(RC_LAYER_RC),$(RC_SLOW_SPEF),$(RC_OUT)/final.txt)
	$(call rc_slacks,$(RC_RESULTS)/3_place.odb,$(RC_RESULTS)/3_place.sdc,$(RC_LAYER_RC),placement,$(RC_OUT)/place.txt)
	$(call rc_slacks,$(RC_RESULTS)/4_cts.odb,$(RC_RESULTS)/4_cts.sdc,$(RC_LAYER_RC),placement,$(RC_OUT)/cts.txt)
	$(call rc_slacks,$(RC_RESULTS)/5_1_grt.odb,$(RC_RESULTS)/5_1_grt.sdc,$(RC_LAYER_RC),global_routing,$(RC_OUT)/grt.txt)
	@if python3 checks/stage_margins.py $(RC_OUT)/final.txt $(foreach entry,$(STAGE_MARGINS),$(firstword $(subst :, ,$(entry))):0:$(RC_OUT)/$(firstword $(subst :, ,$(entry))).txt) \
	  --report $(RC_OUT)/bad_margins.rpt --endpoints $(RC_ENDPOINTS) > /dev/null; then \
	  echo "stage margins: FAIL, margins of 0 passed"; exit 1; fi
	python3 checks/stage_margins.py $(RC_OUT)/final.txt $(foreach entry,$(STAGE_MARGINS),$(firstword $(subst :, ,$(entry))):$(lastword $(subst :, ,$(entry))):$(RC_OUT)/$(firstword $(subst :, ,$(entry))).txt) \
	  --report $(RC_OUT)/stage_margins.rpt --endpoints $(RC_ENDPOINTS)

# fit of the layer RC on the routed block, for flow/platform.tcl
rc-fit:
	$(rc_extract)
	FIT_LIBS="$(SLOW_LIB_FILES)" FIT_DB=$(RC_RESULTS)/6_final.odb FIT_SDC=$(RC_RESULTS)/6_final.sdc FIT_RC=$(RC_LAYER_RC) \
	  FIT_OUT=$(RC_OUT)/estimated_length.txt $(DEF_WRITER) flow/rc_fit.tcl > $(RC_OUT)/rc_fit.log 2>&1 || { tail -5 $(RC_OUT)/rc_fit.log; exit 1; }
	FIT_LIBS="$(SLOW_LIB_FILES)" FIT_DB=$(RC_RESULTS)/6_final.odb FIT_SDC=$(RC_RESULTS)/6_final.sdc FIT_OUT=$(RC_OUT)/global_route_length \
	  $(DEF_WRITER) flow/rc_fit_grt.tcl > $(RC_OUT)/rc_fit_grt.log 2>&1 || { tail -5 $(RC_OUT)/rc_fit_grt.log; exit 1; }
	python3 flow/rc_fit.py $(RC_RESULTS)/6_final.def $(RC_TYP_SPEF) --estimate $(RC_OUT)/estimated_length.txt \
	  --estimate-wire $(RC_OUT)/estimated_length.txt.wire \
	  --estimate-spef $(RC_OUT)/estimated_length.txt.spef $(RC_OUT)/estimated_length.txt.double.spef \
	  --global-route $(RC_OUT)/global_route_length \
	  --tcl $(RC_OUT)/fitted_setRC.tcl --clock-tcl $(RC_OUT)/fitted_setRC_clock | tee $(RC_OUT)/rc_fit.rpt

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(rc_default_goal)
