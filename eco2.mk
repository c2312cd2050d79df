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

$(ECO2_MAP_DIR)/cones.sha256: $(ECO2_SYNTH_DIR)/netlist.v FORCE
	$(call hash_inputs,$(ECO2_SYNTH_DIR)/netlist.v $(ECO2_LAYOUT_DIR)/synth/netlist.v $(ECO2_LAYOUT_RESULTS)/6_final.def flow/eco_cones.py,)

$(ECO2_MAP_DIR)/cones.tcl: $(ECO2_MAP_DIR)/cones.sha256
	python3 flow/eco_cones.py --frozen $(ECO2_LAYOUT_DIR)/synth/netlist.v --patched $(ECO2_SYNTH_DIR)/netlist.v \
	  --liberty $(SLOW_LIB_FILES) --layout-def $(ECO2_LAYOUT_RESULTS)/6_final.def --prefix eco2_ \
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

.DEFAULT_GOAL := $(eco2_default_goal)
