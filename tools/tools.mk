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
