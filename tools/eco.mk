# team tools in the ECO of the top, included by eco.mk

# synthesis of the patched copy into its own folder
ECO_SYNTHESIZE = $(SYNTH_EXE) --run-record $(ECO_SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl

# synthesis of ECO 2's copy, into its own folder
ECO2_SYNTHESIZE = $(SYNTH_EXE) --run-record $(ECO2_SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl
