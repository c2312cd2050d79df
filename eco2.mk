eco2_default_goal := $(.DEFAULT_GOAL)

# ECO 2 of the top, its first metal revision: the ID register reads the new metal revision.
# The change is made on strip-7's routed database from spare cells, so the copy starts from
# ECO 1's patched copy, which is the RTL that strip-7 is laid out from.
ECO2_NAME := nbt_top_eco2
ECO2_DIR := $(CURDIR)/build/$(ECO2_NAME)
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCHES := $(sort $(wildcard $(CURDIR)/eco/eco2/*.patch))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

.PHONY: eco2-source eco2-synth check-eco2-case

# patched copy, rebuilt when ECO 1's copy, a patch or the cases rule changes
$(ECO2_DIR)/source.sha256: $(ECO_SOURCE)/ready FORCE
	$(call hash_inputs,$(ECO_DIR)/source.sha256 $(ECO2_PATCHES) eco/eco2/cases.sh,)

$(ECO2_SOURCE)/ready: $(ECO2_DIR)/source.sha256
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)/tests
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO2_SOURCE)/
	cp -r $(ECO_SOURCE)/tests/cases $(ECO2_SOURCE)/tests/cases
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(ECO2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	bash eco/eco2/cases.sh $(ECO2_SOURCE) $(ECO_SOURCE)
	touch $@

eco2-source: $(ECO2_SOURCE)/ready

# The bench patch's ID reads must stop the registers run on ECO 1's copy with the bench patch
# alone, and pass on ECO 2's copy.
ECO2_CASE_PATCH := $(CURDIR)/eco/eco2/2_metal_revision_case.patch

check-eco2-case: $(ECO2_SOURCE)/ready
	ECO_CASE_OUT=$(CHECK_OUT)/eco2_case ECO_CASE_THREADS=$(CHECK_THREADS) \
	  bash checks/eco2_case.sh $(ECO2_CASE_PATCH) $(ECO_SOURCE) $(ECO2_SOURCE)

# Synthesis of the patched copy with the frozen top's constraints and settings, and with every
# logic cell left out whose function no spare kind has, so that the new cones can be built from
# the spares. The changed sinks are found by function, so the restriction does not move them.
ECO2_SPARE_KINDS := sg13g2_sdfrbp_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand2b_1 \
	sg13g2_nor2b_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_nand3_1 \
	sg13g2_nor3_1 sg13g2_and4_1 sg13g2_xor2_1 sg13g2_mux2_1
ECO2_RTL_FILES = $(sort $(wildcard $(ECO2_SOURCE)/rtl/*.v))
ECO2_CELL_LIB = $(filter %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_SOURCE)/ready $(SYNTH_DIR)/flow.sdc FORCE
	$(call hash_inputs,$(ECO2_RTL_FILES) $(SYNTH_DIR)/inputs.sha256 tools/eco.mk flow/eco_spares.py flow/eco_cones.py,"$(ECO2_SPARE_KINDS)")

$(ECO2_SYNTH_DIR)/netlist.v: $(ECO2_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO2_SYNTH_DIR)/stages $@
	python3 flow/eco_spares.py dont-use --liberty $(ECO2_CELL_LIB) --kinds $(ECO2_SPARE_KINDS) > $(ECO2_SYNTH_DIR)/dont_use.txt
	test -s $(ECO2_SYNTH_DIR)/dont_use.txt
	VERILOG_FILES="$(ECO2_RTL_FILES)" SDC_FILE=$(SYNTH_DIR)/flow.sdc SYNTH_DIR=$(ECO2_SYNTH_DIR) \
	  SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS) $$(cat $(ECO2_SYNTH_DIR)/dont_use.txt)" \
	  $(ECO2_SYNTHESIZE) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO2_SYNTH_DIR)/synth.log

eco2-synth: $(ECO2_SYNTH_DIR)/netlist.v

# Changed cones against the synthesis of the layout, then mapped onto its unused spares. The
# layout is strip-7 unless ECO2_LAYOUT names another of the top. A spare may stand up to 200 um
# from the centre of the pins that its cell connects to. Strip-7's spare clusters lie a median
# 154 um apart and hold one spare of most kinds, so a cone that needs a kind more often than one
# cluster holds must reach the next one. Wires of 400 um (about 60 fF) leave the slew of a
# drive-1 spare near 1 ns, within the Liberty's 2.5 ns and the SDC's 0.24 pF.
ECO2_LAYOUT ?= strip-7
ECO2_SPARE_REACH_UM ?= 200
ECO2_LAYOUT_DIR = $(CURDIR)/build/nbt_top-$(ECO2_LAYOUT)
ECO2_LAYOUT_RESULTS = $(ECO2_LAYOUT_DIR)/orfs/results/ihp-sg13g2/nbt_top/base
ECO2_MAP_DIR = $(ECO2_DIR)/$(ECO2_LAYOUT)

.PHONY: eco2-cones eco2-spares eco2-connect

# The layout's own synthesis and routed layout are built first when make runs for that layout.
$(ECO2_MAP_DIR)/cones.sha256: $(ECO2_SYNTH_DIR)/netlist.v $(if $(filter $(ECO2_LAYOUT),$(LAYOUT)),$(FINAL)) FORCE
	$(call hash_inputs,$(ECO2_SYNTH_DIR)/netlist.v $(ECO2_LAYOUT_DIR)/synth/netlist.v $(ECO2_LAYOUT_RESULTS)/6_final.def \
	  $(ECO2_LAYOUT_RESULTS)/6_final.v flow/eco_cones.py,)

$(ECO2_MAP_DIR)/cones.tcl: $(ECO2_MAP_DIR)/cones.sha256
	python3 flow/eco_cones.py --frozen $(ECO2_LAYOUT_DIR)/synth/netlist.v --patched $(ECO2_SYNTH_DIR)/netlist.v \
	  --liberty $(SLOW_LIB_FILES) --layout-def $(ECO2_LAYOUT_RESULTS)/6_final.def \
	  --layout-netlist $(ECO2_LAYOUT_RESULTS)/6_final.v --prefix eco2_ \
	  --edits $@.new --report $(ECO2_MAP_DIR)/cones.rpt > $(ECO2_MAP_DIR)/cones.log 2>&1 || { tail -20 $(ECO2_MAP_DIR)/cones.log; exit 1; }
	mv $@.new $@

eco2-cones: $(ECO2_MAP_DIR)/cones.tcl

$(ECO2_MAP_DIR)/spares.sha256: $(ECO2_MAP_DIR)/cones.tcl FORCE
	$(call hash_inputs,$(ECO2_MAP_DIR)/cones.sha256 $(ECO2_MAP_DIR)/cones.tcl $(ECO2_LAYOUT_RESULTS)/6_final.v flow/eco_spares.py,"reach $(ECO2_SPARE_REACH_UM)")

$(ECO2_MAP_DIR)/edits.tcl: $(ECO2_MAP_DIR)/spares.sha256
	rm -f $@
	python3 flow/eco_spares.py map --cones $(ECO2_MAP_DIR)/cones.tcl --cones-report $(ECO2_MAP_DIR)/cones.rpt \
	  --liberty $(SLOW_LIB_FILES) --lef $(SC_LEF) --layout-def $(ECO2_LAYOUT_RESULTS)/6_final.def \
	  --layout-netlist $(ECO2_LAYOUT_RESULTS)/6_final.v --patched $(ECO2_SYNTH_DIR)/netlist.v \
	  --reach-um $(ECO2_SPARE_REACH_UM) --prefix eco2_ --edits $@.new --report $(ECO2_MAP_DIR)/spares.rpt \
	  > $(ECO2_MAP_DIR)/spares.log 2>&1 || { grep -e "^eco spares" -e "changed" $(ECO2_MAP_DIR)/spares.log || tail -20 $(ECO2_MAP_DIR)/spares.log; exit 1; }
	mv $@.new $@
	grep -e "^eco spares" $(ECO2_MAP_DIR)/spares.rpt

eco2-spares: $(ECO2_MAP_DIR)/edits.tcl

# The edits on a copy of the routed database, and a proof that the edited netlist changes the
# changed sinks alone, each into what the patched synthesis computes. Routing the new
# connections is the layout step that follows.
$(ECO2_MAP_DIR)/connect.sha256: $(ECO2_MAP_DIR)/edits.tcl FORCE
	$(call hash_inputs,$(ECO2_MAP_DIR)/spares.sha256 $(ECO2_MAP_DIR)/edits.tcl $(ECO2_LAYOUT_RESULTS)/6_final.odb flow/eco2/connect.tcl,)

$(ECO2_MAP_DIR)/verify.rpt: $(ECO2_MAP_DIR)/connect.sha256
	rm -f $@ $(ECO2_MAP_DIR)/edited.odb
	ECO2_START_DB=$(ECO2_LAYOUT_RESULTS)/6_final.odb ECO2_EDITS=$(ECO2_MAP_DIR)/edits.tcl ECO2_OUT=$(ECO2_MAP_DIR) \
	  $(DEF_WRITER) flow/eco2/connect.tcl > $(ECO2_MAP_DIR)/connect.log 2>&1 || { tail -20 $(ECO2_MAP_DIR)/connect.log; exit 1; }
	grep "^eco connect" $(ECO2_MAP_DIR)/connect.log
	python3 flow/eco_spares.py verify --before $(ECO2_MAP_DIR)/before.v --after $(ECO2_MAP_DIR)/after.v \
	  --frozen $(ECO2_LAYOUT_DIR)/synth/netlist.v --patched $(ECO2_SYNTH_DIR)/netlist.v --cones-report $(ECO2_MAP_DIR)/cones.rpt \
	  --liberty $(SLOW_LIB_FILES) --report $@.new > $(ECO2_MAP_DIR)/verify.log 2>&1 || { tail -20 $(ECO2_MAP_DIR)/verify.log; exit 1; }
	mv $@.new $@
	grep "^eco verify" $@

eco2-connect: $(ECO2_MAP_DIR)/verify.rpt

# The layout steps run in the flow's own set-up as the variant eco2 of the layout, each reading
# the database that the step before saved, so make runs them with LAYOUT set to that layout.
# The layout is not rebuilt here.
ECO2_ORFS_DIR := $(ECO2_DIR)/orfs
ECO2_RESULTS := $(ECO2_ORFS_DIR)/results/ihp-sg13g2/nbt_top/eco2
ECO2_REPORTS := $(ECO2_DIR)/reports
ECO2_ORFS = env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_ARGS) \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(ECO2_ORFS_DIR) FLOW_VARIANT=eco2 NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) \
	SYNTH_NETLIST_FILES=$(ECO2_SYNTH_DIR)/netlist.v SDC_FILE=$(SYNTH_DIR)/flow.sdc NBT_FLOW_SDC=$(SYNTH_DIR)/flow.sdc

.PHONY: eco2 eco2-edit eco2-route eco2-antenna eco2-final eco2-masks eco2-extraction eco2-views handoff-eco2

# spares rewired on strip-7's routed database, then the touched nets routed again globally
$(ECO2_DIR)/edit.sha256: $(ECO2_MAP_DIR)/verify.rpt FORCE
	$(if $(filter $(ECO2_LAYOUT),$(LAYOUT)),,$(error the layout steps of ECO 2 run with LAYOUT=$(ECO2_LAYOUT)))
	$(call hash_inputs,$(ECO2_MAP_DIR)/connect.sha256 flow/eco2/edit.tcl $(ECO2_LAYOUT_DIR)/final.sha256,)

$(ECO2_RESULTS)/eco_2_grt.odb: $(ECO2_DIR)/edit.sha256
	rm -rf $(ECO2_RESULTS) $(ECO2_ORFS_DIR)/logs $(ECO2_ORFS_DIR)/reports
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO2_LAYOUT_RESULTS)/6_final.odb $(ECO2_RESULTS)/0_start.odb
	cp $(ECO2_LAYOUT_RESULTS)/6_final.sdc $(ECO2_RESULTS)/0_start.sdc
	cp $(ECO2_LAYOUT_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/scan_chains.txt
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2/edit.tcl ECO_EDITS=$(ECO2_MAP_DIR)/edits.tcl \
	  RUN_LOG_NAME_STEM=eco_edit > $(ECO2_REPORTS)/edit.log 2>&1 || { tail -30 $(ECO2_REPORTS)/edit.log; exit 1; }
	grep -e "^eco " $(ECO2_REPORTS)/edit.log
	sed -n 's/^  used \([^ ]*\) .*/\1/p' $(ECO2_REPORTS)/edit.log > $(ECO2_REPORTS)/used_spares.txt
	test -s $(ECO2_REPORTS)/used_spares.txt

eco2-edit: $(ECO2_RESULTS)/eco_2_grt.odb

$(ECO2_DIR)/route.sha256: $(ECO2_RESULTS)/eco_2_grt.odb FORCE
	$(call hash_inputs,$(ECO2_DIR)/edit.sha256 flow/eco2/route.tcl,)

$(ECO2_RESULTS)/eco_3_route.odb: $(ECO2_DIR)/route.sha256
	rm -f $@
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2/route.tcl RUN_LOG_NAME_STEM=eco_route \
	  > $(ECO2_REPORTS)/route.log 2>&1 || { tail -30 $(ECO2_REPORTS)/route.log; exit 1; }
	grep -e "^eco " -e "DRT-0199" $(ECO2_REPORTS)/route.log

eco2-route: $(ECO2_RESULTS)/eco_3_route.odb

# antenna repair by layer hops, without a diode
$(ECO2_DIR)/antenna.sha256: $(ECO2_RESULTS)/eco_3_route.odb FORCE
	$(call hash_inputs,$(ECO2_DIR)/route.sha256 flow/eco2/antenna.tcl,)

$(ECO2_RESULTS)/5_route.odb: $(ECO2_DIR)/antenna.sha256
	rm -f $@
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2/antenna.tcl RUN_LOG_NAME_STEM=eco_antenna \
	  > $(ECO2_REPORTS)/antenna.log 2>&1 || { tail -30 $(ECO2_REPORTS)/antenna.log; exit 1; }
	grep -e "^eco " -e "ANT-" $(ECO2_REPORTS)/antenna.log

eco2-antenna: $(ECO2_RESULTS)/5_route.odb

# final netlist, DEF, GDS, figures, pictures and the changes against strip-7
ECO2_FINAL := $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.gds \
	$(ECO2_REPORTS)/final.rpt $(ECO2_REPORTS)/6_final.png $(ECO2_REPORTS)/6_final_eco.png $(ECO2_REPORTS)/changes.rpt

$(ECO2_DIR)/final.sha256: $(ECO2_RESULTS)/5_route.odb FORCE
	$(call hash_inputs,$(ECO2_DIR)/antenna.sha256 flow/picture.tcl flow/shrink_png.py flow/gds_dates.py flow/eco_changes.py flow/eco2/picture.tcl,)

$(ECO2_FINAL) &: $(ECO2_DIR)/final.sha256
	rm -f $(ECO2_FINAL)
	$(ECO2_ORFS) do-finish do-gds > $(ECO2_REPORTS)/finish.log 2>&1 || { tail -30 $(ECO2_REPORTS)/finish.log; exit 1; }
	python3 flow/gds_dates.py $(ECO2_RESULTS)/6_final.gds
	STAGE=final RESULTS_DIR=$(ECO2_RESULTS) REPORTS=$(ECO2_REPORTS) ORFS_REPORTS=$(ECO2_ORFS_DIR)/reports/ihp-sg13g2/nbt_top/eco2 \
	  $(DEF_WRITER) flow/report_route.tcl > $(ECO2_REPORTS)/final.log 2>&1 || { tail -20 $(ECO2_REPORTS)/final.log; exit 1; }
	DEF=$(ECO2_RESULTS)/6_final.def IMAGE=$(ECO2_REPORTS)/6_final_full.png $(DRAW) flow/picture.tcl > $(ECO2_REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_REPORTS)/picture.log; exit 1; }
	python3 flow/shrink_png.py $(ECO2_REPORTS)/6_final_full.png $(ECO2_REPORTS)/6_final.png
	DEF=$(ECO2_RESULTS)/6_final.def IMAGE=$(ECO2_REPORTS)/6_final_eco.png ECO_USED=$(ECO2_REPORTS)/used_spares.txt $(DRAW) flow/eco2/picture.tcl \
	  > $(ECO2_REPORTS)/picture_eco.log 2>&1 || { tail -20 $(ECO2_REPORTS)/picture_eco.log; exit 1; }
	python3 flow/eco_changes.py $(ECO2_LAYOUT_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.def > $(ECO2_REPORTS)/changes.rpt
	cat $(ECO2_REPORTS)/final.rpt $(ECO2_REPORTS)/changes.rpt

eco2-final: $(ECO2_FINAL)

# the layers that ECO 2 changes, none of them a base layer
eco2-masks: $(ECO2_FINAL)
	$(MAKE) --no-print-directory check-masks MASKS_BEFORE=$(ECO2_LAYOUT_RESULTS)/6_final.gds MASKS_AFTER=$(ECO2_RESULTS)/6_final.gds \
	  MASKS_OUT=$(ECO2_DIR)/masks

# hand-off netlist with every connected cell, by the rule of the levels
ECO2_CONNECTED_NETLIST := $(ECO2_RESULTS)/6_final_connected.v
$(eval $(call connected_netlist_rule,$(ECO2_DIR),$(ECO2_RESULTS),$(ECO2_FINAL)))

eco2-final: $(ECO2_CONNECTED_NETLIST)

# sign-off's own extraction of the ECO's layout, one SPEF a corner
ECO2_EXTRACTION_DIR := $(ECO2_DIR)/extraction
eco2_spef = $(ECO2_EXTRACTION_DIR)/parasitics/$(patsubst $(1):%,%,$(filter $(1):%,$(SIGNOFF_CORNERS))).spef
ECO2_EXTRACTION_FILES := $(foreach corner,slow typ fast,$(call eco2_spef,$(corner)))

$(ECO2_DIR)/extraction.sha256: $(ECO2_FINAL) FORCE
	$(call hash_inputs,$(ECO2_DIR)/final.sha256 $(CURDIR)/signoff/$(ECO2_NAME).toml,"$$(signoff --version 2>&1)")

$(ECO2_EXTRACTION_FILES) &: $(ECO2_DIR)/extraction.sha256
	rm -rf $(ECO2_EXTRACTION_DIR)
	signoff run signoff/$(ECO2_NAME).toml --only parasitics -j $(EXTRACTION_THREADS) --out $(ECO2_EXTRACTION_DIR) \
	  > $(ECO2_DIR)/extraction.log 2>&1 || { tail -20 $(ECO2_DIR)/extraction.log; exit 1; }
	grep "^PASS  parasitics" $(ECO2_DIR)/extraction.log
	ls $(ECO2_EXTRACTION_FILES) > /dev/null

# LEF abstract, a timing view a corner (each in a session of its own) and the integration SDC
ECO2_VIEWS := $(CURDIR)/build/views/eco2
ECO2_VIEW_FILES := $(ECO2_VIEWS)/nbt_top.lef $(foreach corner,slow typ fast,$(ECO2_VIEWS)/nbt_top_$(corner).lib) $(ECO2_VIEWS)/nbt_top.sdc
ECO2_INTEGRATION_DIR := $(ECO2_DIR)/integration

$(ECO2_DIR)/views.sha256: $(ECO2_FINAL) $(ECO2_EXTRACTION_FILES) FORCE
	$(call hash_inputs,$(ECO2_DIR)/final.sha256 flow/abstract.tcl $(ECO2_EXTRACTION_FILES) constraints/nbt_top_views.sdc \
	  constraints/nbt_top.sdc constraints/nbt_top_func.sdc flow/clock_latency.tcl flow/integration_sdc.py flow/read_integration_sdc.tcl,)

$(ECO2_VIEW_FILES) &: $(ECO2_DIR)/views.sha256
	rm -f $(ECO2_VIEW_FILES)
	mkdir -p $(ECO2_VIEWS) $(ECO2_INTEGRATION_DIR)
	for corner in slow typ fast; do \
	  case $$corner in slow) spef=$(call eco2_spef,slow);; typ) spef=$(call eco2_spef,typ);; fast) spef=$(call eco2_spef,fast);; esac; \
	  VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_SDC=$(CURDIR)/constraints/nbt_top_views.sdc \
	    VIEWS=$(ECO2_DIR) RESULTS_DIR=$(ECO2_RESULTS) \
	    $(DEF_WRITER) flow/abstract.tcl > $(ECO2_DIR)/views_$$corner.log 2>&1 || { tail -20 $(ECO2_DIR)/views_$$corner.log; exit 1; }; \
	  head -n 1 $(ECO2_DIR)/nbt_top_$$corner.lib | grep -q "generated-by"; \
	  sed '1c\/* Generated by make eco2-views with flow/abstract.tcl from the routed nbt_top of ECO 2, '$$corner' corner. */' \
	    $(ECO2_DIR)/nbt_top_$$corner.lib > $(ECO2_VIEWS)/nbt_top_$$corner.lib; \
	done
	head -n 1 $(ECO2_DIR)/nbt_top.lef | grep -q "generated-by"
	sed '1c\# Generated by make eco2-views with flow/abstract.tcl from the routed nbt_top of ECO 2.' $(ECO2_DIR)/nbt_top.lef > $(ECO2_VIEWS)/nbt_top.lef
	LATENCY_SLOW_LIBS="$(SLOW_LIB_FILES)" LATENCY_TYP_LIBS="$(TYP_LIB_FILES)" LATENCY_FAST_LIBS="$(FAST_LIB_FILES)" \
	  LATENCY_SPEF_SLOW=$(call eco2_spef,slow) LATENCY_SPEF_TYP=$(call eco2_spef,typ) LATENCY_SPEF_FAST=$(call eco2_spef,fast) \
	  LATENCY_NETLIST=$(ECO2_RESULTS)/6_final.v LATENCY_DESIGN=nbt_top LATENCY_SDC=$(CURDIR)/constraints/nbt_top_func.sdc \
	  LATENCY_OUT=$(ECO2_INTEGRATION_DIR)/latency.txt \
	  sta -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/clock_latency.tcl > $(ECO2_INTEGRATION_DIR)/latency.log 2>&1 \
	  || { tail -20 $(ECO2_INTEGRATION_DIR)/latency.log; exit 1; }
	cat $(ECO2_INTEGRATION_DIR)/latency.txt
	python3 flow/integration_sdc.py constraints/nbt_top.sdc $(ECO2_INTEGRATION_DIR)/latency.txt $(ECO2_INTEGRATION_DIR)/nbt_top.sdc --level nbt_top
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    READ_MODE=$$mode READ_CORNER=$$corner READ_LIBS="$(SLOW_LIB_FILES)" READ_NETLIST=$(ECO2_RESULTS)/6_final.v READ_DESIGN=nbt_top \
	      READ_SDC=$(ECO2_INTEGRATION_DIR)/nbt_top.sdc sta -no_init -no_splash -exit flow/read_integration_sdc.tcl \
	      > $(ECO2_INTEGRATION_DIR)/read_$${mode}_$$corner.log 2>&1; \
	    tail -n 1 $(ECO2_INTEGRATION_DIR)/read_$${mode}_$$corner.log; \
	    grep -q ": PASS" $(ECO2_INTEGRATION_DIR)/read_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	cp $(ECO2_INTEGRATION_DIR)/nbt_top.sdc $(ECO2_VIEWS)/nbt_top.sdc

eco2-extraction: $(ECO2_EXTRACTION_FILES)
eco2-views: $(ECO2_VIEW_FILES)

# the whole ECO, from the patched copy to its views, with its masks compared
eco2: $(ECO2_VIEW_FILES) $(ECO2_CONNECTED_NETLIST) eco2-masks

# the ECO's top in the hand-off, as handoff-level collects a level
handoff-eco2: $(ECO2_FINAL) $(ECO2_EXTRACTION_FILES) $(ECO2_VIEW_FILES) $(ECO2_CONNECTED_NETLIST)
	rm -rf $(HANDOFF_DIR)/nbt_top
	mkdir -p $(HANDOFF_DIR)/nbt_top
	cp $(ECO2_RESULTS)/6_final.gds $(HANDOFF_DIR)/nbt_top/nbt_top.gds
	cp $(ECO2_CONNECTED_NETLIST) $(HANDOFF_DIR)/nbt_top/nbt_top.v
	$(foreach corner,slow typ fast,sed 's/^\*DATE .*/*DATE ""/' $(call eco2_spef,$(corner)) > $(HANDOFF_DIR)/nbt_top/nbt_top_$(corner).spef &&) true
	cp $(ECO2_VIEW_FILES) $(HANDOFF_DIR)/nbt_top/

.DEFAULT_GOAL := $(eco2_default_goal)
