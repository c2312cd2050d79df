# synthesis with the hierarchy kept, for cells and area by unit
UNIT_SIZES = $(SYNTH_EXE) --run-record $(UNITS_DIR)/run.json $(CURDIR)/tools/unit_sizes.tcl
UNIT_TABLE = python3 $(CURDIR)/tools/unit_table.py
