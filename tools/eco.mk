# team tools in the ECO of the top, included by eco.mk

# synthesis of the patched copy into its own folder
ECO_SYNTHESIZE = $(SYNTH_EXE) --run-record $(ECO_SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl
