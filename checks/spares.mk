spares_default_goal := $(.DEFAULT_GOAL)
SPARES_DEF ?= $(RESULTS)/6_final.def
SPARES_REPORT := $(LEVEL_DIR)/reports/spares.rpt
SPARE_REACH_UM ?=

.PHONY: check-spares

# distance from the level's logic cells to the nearest spare of each kind
check-spares: $(PLATFORM_DIR)/config.mk
	mkdir -p $(dir $(SPARES_REPORT))
	python3 checks/spare_distance.py $(SPARES_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(if $(SPARE_REACH_UM),--reach-um $(SPARE_REACH_UM)) --report $(SPARES_REPORT)

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(spares_default_goal)
