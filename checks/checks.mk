checks_default_goal := $(.DEFAULT_GOAL)
CHECK_THREADS ?= 4
CHECK_OUT ?= $(CURDIR)/build/own_checks
CHECK_TOP_RESULTS ?= $(CURDIR)/build/nbt_top/orfs/results/ihp-sg13g2/nbt_top/base
CHECK_GROUP_RESULTS ?= $(CURDIR)/build/nbt_coil_group/orfs/results/ihp-sg13g2/nbt_coil_group/base

.PHONY: check-flat check-flat-faults check-scan check-reset check-round-trip check-write-data-fault top-cells top-cells-stages top-hold top-trees top-power \
	top-interfaces extra-drc extra-drc-group check-grade-constraints

# flat timing across the hierarchy
# sign-off's extraction of each level, as its views read it
FLAT_TOP_SIGNOFF ?= $(CURDIR)/build/nbt_top/extraction
FLAT_GROUP_SIGNOFF ?= $(CURDIR)/build/nbt_coil_group/extraction
FLAT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
FLAT_INSERTION_LIMIT := 5.1
FLAT_SKEW_LIMIT := 0.8
flat_libs = $(filter-out %/nbt_coil_group_$(1).lib,$(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)))

# Settings of one flat timing session: corner entry, output folder. The netlists are those
# handed off, which hold the antenna diodes that the extraction connects.
flat_env = FLAT_CORNER=$(firstword $(subst :, ,$(1))) FLAT_CORNER_NAME=$(lastword $(subst :, ,$(1))) \
	FLAT_LIBS="$(call flat_libs,$(firstword $(subst :, ,$(1))))" \
	FLAT_TOP_NETLIST=$(CHECK_TOP_RESULTS)/6_final_connected.v FLAT_GROUP_NETLIST=$(CHECK_GROUP_RESULTS)/6_final_connected.v \
	FLAT_TOP_RESULTS=$(CHECK_TOP_RESULTS) FLAT_GROUP_RESULTS=$(CHECK_GROUP_RESULTS) \
	FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_GROUP_SIGNOFF=$(FLAT_GROUP_SIGNOFF) \
	FLAT_SDC=$(CURDIR)/constraints/$(SDC_NAME)_func.sdc FLAT_OUT=$(2)

# one flat timing session: corner entry, output folder, settings that replace the defaults
flat_run = $(call flat_env,$(1),$(2)) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) $(3) \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CURDIR)/checks/flat_timing.tcl > $(2)/flat_timing.log 2>&1

check-flat:
	@status=0; \
	$(foreach entry,$(FLAT_CORNERS),corner=$(firstword $(subst :, ,$(entry))); \
	mkdir -p $(CHECK_OUT)/flat/$$corner; \
	$(call flat_run,$(entry),$(CHECK_OUT)/flat/$$corner) || status=1; \
	grep -h -e "^parasitics" -e "^input messages" -e "^unannotated" -e "_ns " -e "^flat timing" $(CHECK_OUT)/flat/$$corner/flat_timing.log \
	  || { echo "flat timing $$corner: FAIL, no verdict in $(CHECK_OUT)/flat/$$corner/flat_timing.log"; status=1; }; \
	grep -q "^flat timing $$corner: PASS" $(CHECK_OUT)/flat/$$corner/flat_timing.log || status=1;) \
	exit $$status

# A top SPEF without the net of scan_in[7] and an SDC with one port name misspelled must each
# fail the flat check at the slow corner.
FLAT_FAULTS_OUT := $(CHECK_OUT)/flat_faults
FLAT_FAULT_NET := scan_in[7]
FLAT_FAULT_PORT := m_axis_tready
FLAT_FAULT_MISSPELLED := m_axis_tredy

check-flat-faults:
	rm -rf $(FLAT_FAULTS_OUT)
	mkdir -p $(FLAT_FAULTS_OUT)/no_net/extraction/parasitics $(FLAT_FAULTS_OUT)/misspelled/constraints
	python3 checks/spef_without_net.py $(FLAT_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(FLAT_FAULTS_OUT)/no_net/extraction/parasitics/slow_1p08V_125C.spef --net "$(FLAT_FAULT_NET)"
	@if $(call flat_run,slow:slow_1p08V_125C,$(FLAT_FAULTS_OUT)/no_net,FLAT_TOP_SIGNOFF=$(FLAT_FAULTS_OUT)/no_net/extraction); then \
	  echo "flat faults: FAIL, a top SPEF without $(FLAT_FAULT_NET) passed"; exit 1; fi
	grep -F "flat timing slow: FAIL, 1 loaded nets without parasitics, first $(FLAT_FAULT_NET)" $(FLAT_FAULTS_OUT)/no_net/flat_timing.log

	cp constraints/nbt_top_func.sdc $(FLAT_FAULTS_OUT)/misspelled/constraints/
	sed 's/get_ports $(FLAT_FAULT_PORT)\]/get_ports $(FLAT_FAULT_MISSPELLED)]/' constraints/nbt_top.sdc > $(FLAT_FAULTS_OUT)/misspelled/constraints/nbt_top.sdc
	! cmp -s constraints/nbt_top.sdc $(FLAT_FAULTS_OUT)/misspelled/constraints/nbt_top.sdc
	@if $(call flat_run,slow:slow_1p08V_125C,$(FLAT_FAULTS_OUT)/misspelled,FLAT_SDC=$(FLAT_FAULTS_OUT)/misspelled/constraints/nbt_top_func.sdc); then \
	  echo "flat faults: FAIL, an SDC with a misspelled port passed"; exit 1; fi
	grep "^flat timing slow: FAIL, [0-9]* messages while reading the inputs, first: .*$(FLAT_FAULT_MISSPELLED)" $(FLAT_FAULTS_OUT)/misspelled/flat_timing.log
	@echo "flat faults: PASS, both broken inputs failed the flat check"

# classes of the routed top's cells, its buses and where the stream input's registers sit
CELLS_OUT := $(CHECK_OUT)/cells
# An ECO's results hold no synthesis netlist, so its cells are counted against the frozen one.
CELLS_SYNTH_NETLIST ?= $(CHECK_TOP_RESULTS)/1_2_yosys.v

top-cells:
	mkdir -p $(CELLS_OUT)
	CELLS_DB=$(CHECK_TOP_RESULTS)/6_final.odb CELLS_SYNTH_NETLIST=$(CELLS_SYNTH_NETLIST) CELLS_OUT=$(CELLS_OUT) \
	  $(DEF_WRITER) $(CURDIR)/flow/report_cells.tcl > $(CELLS_OUT)/report_cells.log 2>&1 || { tail -5 $(CELLS_OUT)/report_cells.log; exit 1; }
	cat $(CELLS_OUT)/cells.rpt

# the same classes at each stage of the top's flow
CELLS_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_1_cts 4_cts 5_1_grt 5_route 6_final

top-cells-stages:
	@status=0; \
	for stage in $(CELLS_STAGES); do \
	  mkdir -p $(CELLS_OUT)/$$stage; \
	  CELLS_DB=$(CHECK_TOP_RESULTS)/$$stage.odb CELLS_SYNTH_NETLIST=$(CELLS_SYNTH_NETLIST) CELLS_OUT=$(CELLS_OUT)/$$stage \
	    $(DEF_WRITER) $(CURDIR)/flow/report_cells.tcl > $(CELLS_OUT)/$$stage/report_cells.log 2>&1 \
	    || { echo "$$stage: $$(tail -1 $(CELLS_OUT)/$$stage/report_cells.log)"; status=1; continue; }; \
	  echo "$$stage $$(awk '$$1 == "cells_routed" { print $$2 }' $(CELLS_OUT)/$$stage/cells.rpt) cells"; \
	done; exit $$status

# hold buffers by path class, with sign-off's extraction at both corners and the flow's
# constraints, against sign-off's hold slack at the fast corner
HOLD_OUT := $(CHECK_OUT)/hold
HOLD_SIGNOFF ?= $(CURDIR)/build/signoff/$(LEVEL)
hold_libs = $(filter-out %/nbt_coil_group_$(1).lib,$(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))) \
	$(CURDIR)/build/nbt_coil_group/nbt_coil_group_$(1).lib

top-hold:
	@status=0; \
	$(foreach entry,$(FLAT_CORNERS),corner=$(firstword $(subst :, ,$(entry))); mkdir -p $(HOLD_OUT)/$$corner; \
	HOLD_DB=$(CHECK_TOP_RESULTS)/6_final.odb HOLD_LIBS="$(call hold_libs,$(firstword $(subst :, ,$(entry))))" \
	  HOLD_SDC=$(CURDIR)/constraints/$(SDC_NAME).sdc HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(entry))).spef \
	  HOLD_OUT=$(HOLD_OUT)/$$corner $(DEF_WRITER) $(CURDIR)/flow/report_hold.tcl > $(HOLD_OUT)/$$corner/report_hold.log 2>&1 \
	  || { tail -1 $(HOLD_OUT)/$$corner/report_hold.log; status=1; };) \
	test $$status -eq 0
	python3 flow/hold_classes.py $(HOLD_OUT)/fast/hold_buffers.tsv $(HOLD_OUT)/slow/hold_buffers.tsv \
	  --func $(HOLD_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv --shift $(HOLD_SIGNOFF)/timing/shift/fast_1p32V_m40C/sta.tsv \
	  | tee $(HOLD_OUT)/classes.txt

# scan_en, reset and tie trees of the routed top
top-trees:
	mkdir -p $(CHECK_OUT)/trees
	TREES_DB=$(CHECK_TOP_RESULTS)/6_final.odb $(DEF_WRITER) $(CURDIR)/flow/report_trees.tcl > $(CHECK_OUT)/trees/trees.log 2>&1 \
	  || { tail -1 $(CHECK_OUT)/trees/trees.log; exit 1; }
	grep -e "^scan_en:" -e "^core_reset:" -e "^core reset root" -e "^tie" $(CHECK_OUT)/trees/trees.log

# power of the top and of the coil group by group, from their sign-off power runs
POWER_SIGNOFF_TOP ?= $(CURDIR)/build/signoff/$(LEVEL)
POWER_SIGNOFF_GROUP ?= $(CURDIR)/build/signoff/nbt_coil_group

top-power:
	mkdir -p $(CHECK_OUT)/power
	python3 flow/power_groups.py $(POWER_SIGNOFF_TOP)/power $(POWER_SIGNOFF_TOP)/activity/activity.tcl | tee $(CHECK_OUT)/power/top.txt
	python3 flow/power_groups.py $(POWER_SIGNOFF_GROUP)/power $(POWER_SIGNOFF_GROUP)/activity/activity.tcl | tee $(CHECK_OUT)/power/coil_group.txt

# worst setup and hold slack of each interface of the top and of the coil groups' ports, flat
INTERFACES_OUT := $(CHECK_OUT)/interfaces

top-interfaces:
	@status=0; \
	$(foreach entry,$(FLAT_CORNERS),corner=$(firstword $(subst :, ,$(entry))); \
	mkdir -p $(INTERFACES_OUT)/$$corner; \
	$(call flat_env,$(entry),$(INTERFACES_OUT)/$$corner) \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CURDIR)/checks/interface_timing.tcl \
	  > $(INTERFACES_OUT)/$$corner/interface_timing.log 2>&1 || status=1; \
	grep -h -e "^parasitics" -e "^interface timing" $(INTERFACES_OUT)/$$corner/interface_timing.log \
	  || { echo "interface timing $$corner: FAIL, no verdict in $(INTERFACES_OUT)/$$corner/interface_timing.log"; status=1; }; \
	grep -q "^interface timing $$corner: done" $(INTERFACES_OUT)/$$corner/interface_timing.log || status=1; \
	test $$status -ne 0 || cat $(INTERFACES_OUT)/$$corner/interfaces.txt;) \
	exit $$status

# scan shift through every chain
SCAN_OUT := $(CHECK_OUT)/scan
SCAN_CUT_INDEX ?= 1000
SCAN_LIBS := $(PLATFORM_DIR)/lib
SCAN_MODELS = $(SCAN_OUT)/cells.v $(SCAN_OUT)/macros.v $(CURDIR)/checks/clock_gate_model.v
SCAN_GROUP_CHAINS = $(CHECK_GROUP_RESULTS)/scan_chains.txt
SCAN_TOP_CHAINS = $(CHECK_TOP_RESULTS)/scan_chains.txt

# Top bits 2g and 2g+1 pass straight to the chains of coil group g.
scan_group_lengths = awk 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' $(SCAN_GROUP_CHAINS)
scan_top_lengths = { awk 'NR > 1 { for (group = 0; group < 4; group++) printf "+length%d=%d ", 2 * group + $$1, $$3 }' $(SCAN_GROUP_CHAINS); \
	awk 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' $(SCAN_TOP_CHAINS); }

define scan_build
	rm -rf $(SCAN_OUT)/$(1)
	verilator --binary --timing -j $(CHECK_THREADS) --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD $(3) --top-module scan_shift_tb \
	  -Mdir $(SCAN_OUT)/$(1) -o scan_shift $(SCAN_MODELS) $(2) $(CURDIR)/checks/scan_shift_tb.sv \
	  > $(SCAN_OUT)/$(1).build.log 2>&1 || { tail -20 $(SCAN_OUT)/$(1).build.log; exit 1; }
endef

scan_run = ( $(SCAN_OUT)/$(1)/scan_shift +verilator+rand+reset+2 +verilator+seed+1 $$($($(2))) \
	> $(SCAN_OUT)/$(1).log 2>&1; status=$$?; sed 's/^/$(1): /' $(SCAN_OUT)/$(1).log | grep -e chain -e reset -e "scan shift"; \
	grep -q "^scan shift: PASS" $(SCAN_OUT)/$(1).log && exit $$status; exit 1 )

check-scan:
	mkdir -p $(SCAN_OUT)
	test -s $(CHECK_GROUP_RESULTS)/6_final.v
	test -s $(CHECK_TOP_RESULTS)/6_final.v
	test -s $(SCAN_GROUP_CHAINS)
	test -s $(SCAN_TOP_CHAINS)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $(SCAN_OUT)/cells.v; \
	  design -reset; read_liberty -lib $(SCAN_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
	  $(SCAN_LIBS)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $(SCAN_OUT)/macros.v"
	$(call scan_build,group,$(CHECK_GROUP_RESULTS)/6_final.v)
	@$(call scan_run,group,scan_group_lengths)

# A copy with one scan input tied low must fail, or the check has lost its sight of a break.
	python3 checks/cut_connection.py $(CHECK_GROUP_RESULTS)/6_final.v $(SCAN_OUT)/group_cut.v \
	  --pin SCD --value "1'b0" --cell "sg13g2_sdfrbp*" --index $(SCAN_CUT_INDEX)
	$(call scan_build,group_cut,$(SCAN_OUT)/group_cut.v)
	@if $(call scan_run,group_cut,scan_group_lengths); then echo "scan shift: FAIL, a cut chain passed"; exit 1; fi
	grep -q "^scan shift: FAIL, 1 chains broken" $(SCAN_OUT)/group_cut.log

	$(call scan_build,top,$(CHECK_GROUP_RESULTS)/6_final.v $(CHECK_TOP_RESULTS)/6_final.v,+define+SCAN_TOP)
	@$(call scan_run,top,scan_top_lengths)

# A copy in which coil group 0 takes its rst_n from the first flop of a core chain must fail,
# since a scan flop that drives a reset clears part of the chains while the 1010 pattern shifts.
	source=$$(awk 'NR > 1 && $$2 == "core_clk" { gsub(/\\/, "", $$4); print $$4; exit }' $(SCAN_TOP_CHAINS)); \
	python3 checks/cut_connection.py $(CHECK_TOP_RESULTS)/6_final.v $(SCAN_OUT)/top_reset_cut.v \
	  --instance u_coil_group_0 --pin rst_n --net-of "$$source/Q"
	$(call scan_build,top_reset_cut,$(CHECK_GROUP_RESULTS)/6_final.v $(SCAN_OUT)/top_reset_cut.v,+define+SCAN_TOP)
	@if $(call scan_run,top_reset_cut,scan_top_lengths); then echo "scan shift: FAIL, a reset driven by a scan flop passed"; exit 1; fi
	grep -q "^reset pin changes during shift [1-9]" $(SCAN_OUT)/top_reset_cut.log

# four-state reset
RESET_OUT := $(CHECK_OUT)/reset
RESET_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
RESET_GROUP_NETLIST ?= $(CHECK_GROUP_RESULTS)/6_final.v
RESET_CUT_INSTANCE ?= *bvalid_register*
RESET_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach model,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
	  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(model).v)

reset_run = ( printf '%s\n' $(RESET_MODELS) $(RESET_GROUP_NETLIST) $(2) $(CURDIR)/checks/reset_unknowns_tb.sv > $(RESET_OUT)/$(1).f; \
	$(CURDIR)/tools/four_state_sim.sh $(RESET_OUT)/$(1).f reset_unknowns_tb $(CHECK_THREADS) > $(RESET_OUT)/$(1).log 2>&1; status=$$?; \
	sed 's/^/$(1): /' $(RESET_OUT)/$(1).log | grep "^$(1): unknown .* after release" | head -n 4; \
	sed 's/^/$(1): /' $(RESET_OUT)/$(1).log | grep -e "control outputs" -e "reset unknowns"; \
	grep -q "^reset unknowns: PASS" $(RESET_OUT)/$(1).log && exit $$status; exit 1 )

check-reset:
	mkdir -p $(RESET_OUT)
	test -s $(RESET_TOP_NETLIST)
	test -s $(RESET_GROUP_NETLIST)
	ls $(RESET_MODELS) > /dev/null
	@$(call reset_run,top,$(RESET_TOP_NETLIST))

# A copy with the reset of one control flop tied off must fail.
	python3 checks/cut_connection.py $(RESET_TOP_NETLIST) $(RESET_OUT)/top_cut.v \
	  --pin RESET_B --value "1'b1" --instance "$(RESET_CUT_INSTANCE)"
	@if $(call reset_run,top_cut,$(RESET_OUT)/top_cut.v); then echo "reset unknowns: FAIL, a cut reset passed"; exit 1; fi
	grep -q "^reset unknowns: FAIL" $(RESET_OUT)/top_cut.log

# The kit's extra DRC rules on the routed top that is handed off (EXTRA_DRC_TOP names its
# configuration), which a release of this size leaves out. The run
# reads a copy of the coil group's sign-off report, so that a later run of the group cannot
# empty it while the decks are still running.
EXTRA_DRC_OUT := $(CURDIR)/build/extra_drc
EXTRA_DRC_THREADS ?= 4
EXTRA_DRC_GROUP_SIGNOFF ?= $(CURDIR)/build/signoff/nbt_coil_group_$(subst -,,$(HANDOFF_GROUP_LAYOUT))
EXTRA_DRC_TOP ?= nbt_top_$(or $(HANDOFF_TOP_ECO),$(subst -,,$(HANDOFF_TOP_LAYOUT)))

extra-drc:
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' $(EXTRA_DRC_GROUP_SIGNOFF)/report.json
	rm -rf $(EXTRA_DRC_OUT)/nbt_coil_group
	mkdir -p $(EXTRA_DRC_OUT)
	cp -r $(EXTRA_DRC_GROUP_SIGNOFF) $(EXTRA_DRC_OUT)/nbt_coil_group
	python3 checks/extra_drc_config.py signoff/$(EXTRA_DRC_TOP).toml $(EXTRA_DRC_OUT)/$(EXTRA_DRC_TOP).toml \
	  --group-report $(EXTRA_DRC_OUT)/nbt_coil_group/report.json
	signoff run $(EXTRA_DRC_OUT)/$(EXTRA_DRC_TOP).toml --only drc -j $(EXTRA_DRC_THREADS) --out $(EXTRA_DRC_OUT)/$(EXTRA_DRC_TOP) \
	  | tee $(EXTRA_DRC_OUT)/$(EXTRA_DRC_TOP).log
	grep -q "^PASS  drc" $(EXTRA_DRC_OUT)/$(EXTRA_DRC_TOP).log

# Each grade's constraints against the 140 MHz ones they were copied from, and a copy of the
# top's with its setup uncertainty changed, which must fail.
GRADE_CHECK_OUT := $(CHECK_OUT)/grade_constraints

check-grade-constraints:
	bash checks/grade_constraints.sh constraints/nbt_top.sdc constraints/nbt_top_g160.sdc 6.25 12.5
	bash checks/grade_constraints.sh constraints/nbt_coil_group.sdc constraints/nbt_coil_group_g160.sdc 6.25 12.5
	mkdir -p $(GRADE_CHECK_OUT)
	sed 's/^set_clock_uncertainty -setup 0.21 /set_clock_uncertainty -setup 0.20 /' constraints/nbt_top_g160.sdc > $(GRADE_CHECK_OUT)/changed.sdc
	! cmp -s constraints/nbt_top_g160.sdc $(GRADE_CHECK_OUT)/changed.sdc
	@if bash checks/grade_constraints.sh constraints/nbt_top.sdc $(GRADE_CHECK_OUT)/changed.sdc 6.25 12.5 > $(GRADE_CHECK_OUT)/changed.log; then \
	  echo "grade constraints: FAIL, a copy with a changed uncertainty passed"; exit 1; fi
	@echo "grade constraints: PASS, both grades' files differ from the 140 MHz ones in their periods alone"

# The kit's extra DRC rules on a routed coil group (EXTRA_DRC_GROUP names its configuration),
# which its release run leaves out as it does the top's.
EXTRA_DRC_GROUP ?= nbt_coil_group_$(subst -,,$(HANDOFF_GROUP_LAYOUT))

extra-drc-group:
	mkdir -p $(EXTRA_DRC_OUT)
	! grep -q "^\[decks\]" signoff/$(EXTRA_DRC_GROUP).toml
	{ cat signoff/$(EXTRA_DRC_GROUP).toml; printf '\n[decks]\nextra_rules = true\n'; } > $(EXTRA_DRC_OUT)/$(EXTRA_DRC_GROUP).toml
	signoff run $(EXTRA_DRC_OUT)/$(EXTRA_DRC_GROUP).toml --only drc -j $(EXTRA_DRC_THREADS) --out $(EXTRA_DRC_OUT)/$(EXTRA_DRC_GROUP) \
	  | tee $(EXTRA_DRC_OUT)/$(EXTRA_DRC_GROUP).log
	grep -q "^PASS  drc" $(EXTRA_DRC_OUT)/$(EXTRA_DRC_GROUP).log

# loop round trip of 63 and 64 cycles, and one cycle over the limit, by the residuals alone
ROUND_TRIP_EXPECT := pass:tests/faults/broadcast_delay_24.patch pass:tests/faults/broadcast_delay_25.patch \
	fail:tests/faults/broadcast_delay_26.patch

check-round-trip:
	ROUND_TRIP_OUT=$(CHECK_OUT)/round_trip ROUND_TRIP_THREADS=$(CHECK_THREADS) \
	  bash checks/round_trip.sh $(ROUND_TRIP_EXPECT)

# Write data held across another access's answer: the register port bench must stop on a register
# block that releases it at any answer, on the top's RTL and on the 140 MHz copy handed off.
WRITE_DATA_FAULT := tests/faults/write_data_release.patch
WRITE_DATA_BENCH := tests/nbt_register_port_tb.sv nbt_register_port_tb "nothing taken for"

check-write-data-fault: $(CURDIR)/build/axi_release/140/source/ready
	FAULT_CASE_OUT=$(CHECK_OUT)/write_data_fault FAULT_CASE_THREADS=$(CHECK_THREADS) FAULT_CASE_NAME="write data fault" \
	  FAULT_CASE_RUN=+seed=1 bash checks/fault_case.sh $(WRITE_DATA_FAULT) $(WRITE_DATA_BENCH)
	FAULT_CASE_OUT=$(CHECK_OUT)/write_data_fault_140 FAULT_CASE_THREADS=$(CHECK_THREADS) FAULT_CASE_NAME="write data fault, 140 MHz copy" \
	  FAULT_CASE_RUN=+seed=1 FAULT_CASE_SOURCE=build/axi_release/140/source bash checks/fault_case.sh $(WRITE_DATA_FAULT) $(WRITE_DATA_BENCH)

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(checks_default_goal)
