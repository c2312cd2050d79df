eco_default_goal := $(.DEFAULT_GOAL)

# Functional ECO 1 of the top on the routed strip-5. The frozen RTL, bench and layout scripts
# stay as they are. The patches in eco/ are applied to a copy of the RTL, bench, model and
# cases, the copy is synthesized, and the changed logic is carried into the frozen top's routed
# database step by step, each step saving a database of its own.
ECO_NAME := nbt_top_eco1
ECO_DIR := $(CURDIR)/build/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_STEPS_DIR := $(ECO_DIR)/steps
ECO_START_RESULTS := $(CURDIR)/build/nbt_top/orfs/results/ihp-sg13g2/nbt_top/base

.PHONY: eco eco-source eco-synth eco-edit eco-route eco-antenna eco-fill eco-final eco-extraction eco-views update-eco-views handoff-eco check-eco-case

# patched copy, rebuilt when a patch or a copied file changes
ECO_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null))

$(ECO_DIR)/source.sha256: FORCE
	$(call hash_inputs,$(ECO_COPIED) $(ECO_PATCHES) eco/cases.sh,)

$(ECO_SOURCE)/ready: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/cases
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	bash eco/cases.sh $(ECO_SOURCE)
	touch $@

eco-source: $(ECO_SOURCE)/ready

# The write that meets a release in the phasor run's release-write trials must stop the frozen
# RTL with the case patch alone, by the frame sequencer's assertion and, without assertions,
# by the trials' residuals, and must pass on the patched copy.
ECO_CASE_PATCH := $(CURDIR)/eco/2_release_write_case.patch

check-eco-case: $(ECO_SOURCE)/ready
	ECO_CASE_OUT=$(CHECK_OUT)/eco_case ECO_CASE_THREADS=$(CHECK_THREADS) \
	  bash checks/eco_case.sh $(ECO_CASE_PATCH) $(ECO_SOURCE)

# synthesis of the patched copy, with the frozen top's constraints and settings
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v))

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/ready $(SYNTH_DIR)/flow.sdc FORCE
	$(call hash_inputs,$(ECO_RTL_FILES) $(SYNTH_DIR)/inputs.sha256 tools/eco.mk,)

$(ECO_SYNTH_DIR)/netlist.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages $@
	VERILOG_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(SYNTH_DIR)/flow.sdc SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  $(ECO_SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH_DIR)/netlist.v

# The layout steps run in the flow's own set-up as a variant of the top, each reading the
# database that the step before saved. The frozen layout is not rebuilt here.
ECO_ORFS_DIR := $(ECO_DIR)/orfs
ECO_RESULTS := $(ECO_ORFS_DIR)/results/ihp-sg13g2/nbt_top/eco1
ECO_REPORTS := $(ECO_DIR)/reports
ECO_ORFS = env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_ARGS) \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(ECO_ORFS_DIR) FLOW_VARIANT=eco1 NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) \
	SYNTH_NETLIST_FILES=$(ECO_SYNTH_DIR)/netlist.v SDC_FILE=$(SYNTH_DIR)/flow.sdc NBT_FLOW_SDC=$(SYNTH_DIR)/flow.sdc

# changed logic, found against the frozen top's synthesis, with the nets taken from strip-5
# checked on its routed netlist
$(ECO_DIR)/cones.sha256: $(ECO_SYNTH_DIR)/netlist.v $(FINAL) FORCE
	$(call hash_inputs,$(ECO_SYNTH_DIR)/netlist.v $(SYNTH_DIR)/netlist.v $(RESULTS)/6_final.def $(RESULTS)/6_final.v flow/eco_cones.py,)

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/cones.sha256
	python3 flow/eco_cones.py --frozen $(SYNTH_DIR)/netlist.v --patched $(ECO_SYNTH_DIR)/netlist.v \
	  --liberty $(SLOW_LIB_FILES) --layout-def $(RESULTS)/6_final.def --layout-netlist $(RESULTS)/6_final.v \
	  --edits $@.new --report $(ECO_DIR)/cones.rpt > $(ECO_DIR)/cones.log 2>&1 || { tail -20 $(ECO_DIR)/cones.log; exit 1; }
	mv $@.new $@

# The cone step on a layout whose repair turned a gate's output around: strip-7's repair put an
# inverter before gate _23433_. A copy of ECO 1's patched synthesis with _23799_ changed from
# nand2 to and2 (the next state of error_address[4] inverted) has a cone that needs the function
# of _23433_ in strip-7's synthesis. The step must refuse _23433_/Y, and the routed netlist with
# the edits must equal the copy. Strip-7's synthesized netlist given as ECO_REUSE_CHECKED_NETLIST
# stands for a step without the routed check and must fail. ECO 1's synthesis is not made here,
# since its inputs name the synthesis of the layout that make runs for.
ECO_REUSE_LAYOUT := strip-7
ECO_REUSE_GATE := _23799_
ECO_REUSE_CELL := sg13g2_and2_1
ECO_REUSE_FLIPPED := _23433_
ECO_REUSE_OUT = $(CHECK_OUT)/eco_reuse
ECO_REUSE_RESULTS = $(CURDIR)/build/nbt_top-$(ECO_REUSE_LAYOUT)/orfs/results/ihp-sg13g2/nbt_top/base
ECO_REUSE_CHECKED_NETLIST ?= $(ECO_REUSE_RESULTS)/6_final.v

.PHONY: check-eco-reuse

check-eco-reuse: $(if $(filter $(ECO_REUSE_LAYOUT),$(LAYOUT)),$(FINAL))
	$(if $(filter $(ECO_REUSE_LAYOUT),$(LAYOUT)),,$(error check-eco-reuse runs with LEVEL=nbt_top LAYOUT=$(ECO_REUSE_LAYOUT)))
	@test -s $(ECO_SYNTH_DIR)/netlist.v || { echo "eco reuse: FAIL, no synthesis of ECO 1's copy in $(ECO_SYNTH_DIR)"; exit 1; }
	rm -rf $(ECO_REUSE_OUT)
	mkdir -p $(ECO_REUSE_OUT)
	python3 checks/eco_reuse.py complement --netlist $(ECO_SYNTH_DIR)/netlist.v --gate $(ECO_REUSE_GATE) --cell $(ECO_REUSE_CELL) \
	  --liberty $(SLOW_LIB_FILES) --out $(ECO_REUSE_OUT)/patched.v
	python3 flow/eco_cones.py --frozen $(SYNTH_DIR)/netlist.v --patched $(ECO_REUSE_OUT)/patched.v \
	  --liberty $(SLOW_LIB_FILES) --layout-def $(ECO_REUSE_RESULTS)/6_final.def --layout-netlist $(ECO_REUSE_CHECKED_NETLIST) \
	  --edits $(ECO_REUSE_OUT)/edits.tcl --report $(ECO_REUSE_OUT)/cones.rpt > $(ECO_REUSE_OUT)/cones.log 2>&1 \
	  || { tail -20 $(ECO_REUSE_OUT)/cones.log; exit 1; }
	grep -e "^  changed " -e "^  reused " -e "^layout pins checked" -e "^  refused " $(ECO_REUSE_OUT)/cones.rpt
	python3 checks/eco_reuse.py verify --routed $(ECO_REUSE_RESULTS)/6_final.v --patched $(ECO_REUSE_OUT)/patched.v \
	  --edits $(ECO_REUSE_OUT)/edits.tcl --liberty $(SLOW_LIB_FILES) --report $(ECO_REUSE_OUT)/verify.rpt
	@grep -q "^  refused $(ECO_REUSE_FLIPPED)/" $(ECO_REUSE_OUT)/cones.rpt \
	  || { echo "eco reuse: FAIL, the cone step did not refuse $(ECO_REUSE_FLIPPED), which strip-7's repair turned around"; exit 1; }
	@echo "eco reuse: PASS, $(ECO_REUSE_FLIPPED) refused and the edited routed netlist equals the patched copy"

# edits on strip-5's routed database: cones, sweep, placement and global route
# The patch adds no register, so the scan chains are strip-5's, and the shift simulation reads
# them back on the ECO's netlist.
$(ECO_DIR)/edit.sha256: $(ECO_DIR)/edits.tcl FORCE
	$(call hash_inputs,$(ECO_DIR)/cones.sha256 $(ECO_DIR)/edits.tcl flow/eco/edit.tcl $(LEVEL_DIR)/final.sha256,)

$(ECO_RESULTS)/eco_4_grt.odb: $(ECO_DIR)/edit.sha256
	rm -rf $(ECO_RESULTS) $(ECO_ORFS_DIR)/logs $(ECO_ORFS_DIR)/reports
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/0_start.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/edit.tcl ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_PREFIX=eco1_ \
	  RUN_LOG_NAME_STEM=eco_edit > $(ECO_REPORTS)/edit.log 2>&1 || { tail -30 $(ECO_REPORTS)/edit.log; exit 1; }
	grep -e "^eco " $(ECO_REPORTS)/edit.log

eco-edit: $(ECO_RESULTS)/eco_4_grt.odb

# detailed route of the nets without wires
$(ECO_DIR)/route.sha256: $(ECO_RESULTS)/eco_4_grt.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/edit.sha256 flow/eco/route.tcl,)

$(ECO_RESULTS)/eco_5_route.odb: $(ECO_DIR)/route.sha256
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=eco_route \
	  > $(ECO_REPORTS)/route.log 2>&1 || { tail -30 $(ECO_REPORTS)/route.log; exit 1; }
	grep -e "^eco " -e "DRT-0199" $(ECO_REPORTS)/route.log

eco-route: $(ECO_RESULTS)/eco_5_route.odb

# antenna repair, then fill
$(ECO_DIR)/antenna.sha256: $(ECO_RESULTS)/eco_5_route.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/route.sha256 flow/eco/antenna.tcl,)

$(ECO_RESULTS)/eco_6_antenna.odb: $(ECO_DIR)/antenna.sha256
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/antenna.tcl RUN_LOG_NAME_STEM=eco_antenna \
	  > $(ECO_REPORTS)/antenna.log 2>&1 || { tail -30 $(ECO_REPORTS)/antenna.log; exit 1; }
	grep -e "^eco " -e "GRT-0012" -e "ANT-" $(ECO_REPORTS)/antenna.log

$(ECO_DIR)/fill.sha256: $(ECO_RESULTS)/eco_6_antenna.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/antenna.sha256 flow/eco/fill.tcl,)

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/fill.sha256
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/fill.tcl RUN_LOG_NAME_STEM=eco_fill \
	  > $(ECO_REPORTS)/fill.log 2>&1 || { tail -30 $(ECO_REPORTS)/fill.log; exit 1; }
	grep -e "^eco " $(ECO_REPORTS)/fill.log

eco-antenna: $(ECO_RESULTS)/eco_6_antenna.odb
eco-fill: $(ECO_RESULTS)/5_route.odb

# final netlist, DEF, GDS, figures and picture, by the flow's own last stages
ECO_FINAL := $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
	$(ECO_REPORTS)/final.rpt $(ECO_REPORTS)/6_final.png $(ECO_REPORTS)/6_final_eco.png $(ECO_REPORTS)/changes.rpt

$(ECO_DIR)/final.sha256: $(ECO_RESULTS)/5_route.odb FORCE
	$(call hash_inputs,$(ECO_DIR)/fill.sha256 flow/picture.tcl flow/shrink_png.py flow/gds_dates.py flow/eco_changes.py flow/eco/picture.tcl,)

$(ECO_FINAL) &: $(ECO_DIR)/final.sha256
	rm -f $(ECO_FINAL)
	$(ECO_ORFS) do-finish do-gds > $(ECO_REPORTS)/finish.log 2>&1 || { tail -30 $(ECO_REPORTS)/finish.log; exit 1; }
	python3 flow/gds_dates.py $(ECO_RESULTS)/6_final.gds
	STAGE=final RESULTS_DIR=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ORFS_REPORTS=$(ECO_ORFS_DIR)/reports/ihp-sg13g2/nbt_top/eco1 \
	  $(DEF_WRITER) flow/report_route.tcl > $(ECO_REPORTS)/final.log 2>&1 || { tail -20 $(ECO_REPORTS)/final.log; exit 1; }
	DEF=$(ECO_RESULTS)/6_final.def IMAGE=$(ECO_REPORTS)/6_final_full.png $(DRAW) flow/picture.tcl > $(ECO_REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/picture.log; exit 1; }
	python3 flow/shrink_png.py $(ECO_REPORTS)/6_final_full.png $(ECO_REPORTS)/6_final.png
	DEF=$(ECO_RESULTS)/6_final.def IMAGE=$(ECO_REPORTS)/6_final_eco.png ECO_PREFIX=eco1_ $(DRAW) flow/eco/picture.tcl \
	  > $(ECO_REPORTS)/picture_eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/picture_eco.log; exit 1; }
	python3 flow/eco_changes.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def > $(ECO_REPORTS)/changes.rpt
	cat $(ECO_REPORTS)/final.rpt $(ECO_REPORTS)/changes.rpt

eco-final: $(ECO_FINAL)

# hand-off netlist with every connected cell, by the rule of the levels
ECO_CONNECTED_NETLIST := $(ECO_RESULTS)/6_final_connected.v
$(eval $(call connected_netlist_rule,$(ECO_DIR),$(ECO_RESULTS),$(ECO_FINAL)))

eco-final: $(ECO_CONNECTED_NETLIST)

# sign-off's own extraction of the ECO's layout, one SPEF a corner
ECO_EXTRACTION_DIR := $(ECO_DIR)/extraction
eco_spef = $(ECO_EXTRACTION_DIR)/parasitics/$(patsubst $(1):%,%,$(filter $(1):%,$(SIGNOFF_CORNERS))).spef
ECO_EXTRACTION_FILES := $(foreach corner,slow typ fast,$(call eco_spef,$(corner)))

$(ECO_DIR)/extraction.sha256: $(ECO_FINAL) FORCE
	$(call hash_inputs,$(ECO_DIR)/final.sha256 $(CURDIR)/signoff/$(ECO_NAME).toml,"$$(signoff --version 2>&1)")

$(ECO_EXTRACTION_FILES) &: $(ECO_DIR)/extraction.sha256
	rm -rf $(ECO_EXTRACTION_DIR)
	signoff run signoff/$(ECO_NAME).toml --only parasitics -j $(EXTRACTION_THREADS) --out $(ECO_EXTRACTION_DIR) \
	  > $(ECO_DIR)/extraction.log 2>&1 || { tail -20 $(ECO_DIR)/extraction.log; exit 1; }
	grep "^PASS  parasitics" $(ECO_DIR)/extraction.log
	ls $(ECO_EXTRACTION_FILES) > /dev/null

# LEF abstract, a timing view a corner (each in a session of its own) and the integration SDC
ECO_VIEWS := $(CURDIR)/build/views/eco1
ECO_VIEW_FILES := $(ECO_VIEWS)/nbt_top.lef $(foreach corner,slow typ fast,$(ECO_VIEWS)/nbt_top_$(corner).lib) $(ECO_VIEWS)/nbt_top.sdc
ECO_INTEGRATION_DIR := $(ECO_DIR)/integration

$(ECO_DIR)/views.sha256: $(ECO_FINAL) $(ECO_EXTRACTION_FILES) FORCE
	$(call hash_inputs,$(ECO_DIR)/final.sha256 flow/abstract.tcl $(ECO_EXTRACTION_FILES) constraints/nbt_top_views.sdc \
	  constraints/nbt_top.sdc constraints/nbt_top_func.sdc flow/clock_latency.tcl flow/integration_sdc.py flow/read_integration_sdc.tcl,)

$(ECO_VIEW_FILES) &: $(ECO_DIR)/views.sha256
	rm -f $(ECO_VIEW_FILES)
	mkdir -p $(ECO_VIEWS) $(ECO_INTEGRATION_DIR)
	for corner in slow typ fast; do \
	  case $$corner in slow) spef=$(call eco_spef,slow);; typ) spef=$(call eco_spef,typ);; fast) spef=$(call eco_spef,fast);; esac; \
	  VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_SDC=$(CURDIR)/constraints/nbt_top_views.sdc \
	    VIEWS=$(ECO_DIR) RESULTS_DIR=$(ECO_RESULTS) \
	    $(DEF_WRITER) flow/abstract.tcl > $(ECO_DIR)/views_$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/views_$$corner.log; exit 1; }; \
	  head -n 1 $(ECO_DIR)/nbt_top_$$corner.lib | grep -q "generated-by"; \
	  sed '1c\/* Generated by make eco-views with flow/abstract.tcl from the routed nbt_top of ECO 1, '$$corner' corner. */' \
	    $(ECO_DIR)/nbt_top_$$corner.lib > $(ECO_VIEWS)/nbt_top_$$corner.lib; \
	done
	head -n 1 $(ECO_DIR)/nbt_top.lef | grep -q "generated-by"
	sed '1c\# Generated by make eco-views with flow/abstract.tcl from the routed nbt_top of ECO 1.' $(ECO_DIR)/nbt_top.lef > $(ECO_VIEWS)/nbt_top.lef
	LATENCY_SLOW_LIBS="$(SLOW_LIB_FILES)" LATENCY_TYP_LIBS="$(TYP_LIB_FILES)" LATENCY_FAST_LIBS="$(FAST_LIB_FILES)" \
	  LATENCY_SPEF_SLOW=$(call eco_spef,slow) LATENCY_SPEF_TYP=$(call eco_spef,typ) LATENCY_SPEF_FAST=$(call eco_spef,fast) \
	  LATENCY_NETLIST=$(ECO_RESULTS)/6_final.v LATENCY_DESIGN=nbt_top LATENCY_SDC=$(CURDIR)/constraints/nbt_top_func.sdc \
	  LATENCY_OUT=$(ECO_INTEGRATION_DIR)/latency.txt \
	  sta -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/clock_latency.tcl > $(ECO_INTEGRATION_DIR)/latency.log 2>&1 \
	  || { tail -20 $(ECO_INTEGRATION_DIR)/latency.log; exit 1; }
	cat $(ECO_INTEGRATION_DIR)/latency.txt
	python3 flow/integration_sdc.py constraints/nbt_top.sdc $(ECO_INTEGRATION_DIR)/latency.txt $(ECO_INTEGRATION_DIR)/nbt_top.sdc --level nbt_top
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    READ_MODE=$$mode READ_CORNER=$$corner READ_LIBS="$(SLOW_LIB_FILES)" READ_NETLIST=$(ECO_RESULTS)/6_final.v READ_DESIGN=nbt_top \
	      READ_SDC=$(ECO_INTEGRATION_DIR)/nbt_top.sdc sta -no_init -no_splash -exit flow/read_integration_sdc.tcl \
	      > $(ECO_INTEGRATION_DIR)/read_$${mode}_$$corner.log 2>&1; \
	    tail -n 1 $(ECO_INTEGRATION_DIR)/read_$${mode}_$$corner.log; \
	    grep -q ": PASS" $(ECO_INTEGRATION_DIR)/read_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	cp $(ECO_INTEGRATION_DIR)/nbt_top.sdc $(ECO_VIEWS)/nbt_top.sdc

eco-extraction: $(ECO_EXTRACTION_FILES)
eco-views: $(ECO_VIEW_FILES)

# the whole ECO, from the patched copy to its views
eco: $(ECO_VIEW_FILES) $(ECO_CONNECTED_NETLIST)

# refresh the ECO's committed views from this build
update-eco-views: $(ECO_VIEW_FILES)
	mkdir -p $(COMMITTED_VIEWS)/eco1
	cp $(ECO_VIEW_FILES) $(COMMITTED_VIEWS)/eco1/

# the ECO's top in the hand-off, as handoff-level collects a level
handoff-eco: $(ECO_FINAL) $(ECO_EXTRACTION_FILES) $(ECO_VIEW_FILES) $(ECO_CONNECTED_NETLIST)
	rm -rf $(HANDOFF_DIR)/nbt_top
	mkdir -p $(HANDOFF_DIR)/nbt_top
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF_DIR)/nbt_top/nbt_top.gds
	cp $(ECO_CONNECTED_NETLIST) $(HANDOFF_DIR)/nbt_top/nbt_top.v
	$(foreach corner,slow typ fast,sed 's/^\*DATE .*/*DATE ""/' $(call eco_spef,$(corner)) > $(HANDOFF_DIR)/nbt_top/nbt_top_$(corner).spef &&) true
	cp $(ECO_VIEW_FILES) $(HANDOFF_DIR)/nbt_top/

.DEFAULT_GOAL := $(eco_default_goal)
