# team tools, included by the top Makefile

SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck
IMAGE_EXE := /usr/local/bin/openroad

TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)

# synthesis: script, then the level's settings from the environment
SYNTHESIZE = $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl

# place and route through the flow's Makefile
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)

# pictures: the router's databases are passed as DEF to OpenROAD
DRAW = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_init -no_splash -exit -threads $(NUM_CORES)

# database to DEF, in the router
DEF_WRITER = $(PNR_EXE) -no_init -no_splash -exit -threads $(NUM_CORES)

# Equivalence of the placed netlist with the RTL, scan held off and scan outputs left out.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(CURDIR)/build)/$(LEVEL)/equivalence
EQUIV_LIBS = $(foreach library,$(SLOW_LIB_FILES),--lib $(library))
EQUIV_QUOTED = $(subst $(eval) ,$(comma) ,$(foreach library,$(SLOW_LIB_FILES),'$(library)'))
comma := ,

define EQUIVALENCE
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	RESULTS_DIR=$(RESULTS) NETLIST=$(EQUIV_DIR)/in/net.v $(DEF_WRITER) tools/equivalence_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(SYNTH_EXE) ref --threads $(NUM_CORES) --top $(LEVEL) $(EQUIV_LIBS) $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(EQUIV_QUOTED)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(CLOCK_PORTS))]"; \
	  $(if $(word 2,$(CLOCK_PORTS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status
endef
