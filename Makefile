LEVEL ?= nbt_coil_group
NUM_CORES := 8
OR_SEED := 1

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(CURDIR)/build/platform/ihp-sg13g2
export NUM_CORES

# A layout of a level other than its released one is named by LAYOUT. It builds in a folder of
# its own, from flow/LEVEL/LAYOUT.mk, which includes the level's config.mk and changes what the
# layout changes, with scripts of its own in flow/LEVEL/LAYOUT/.
LAYOUT ?=
export DESIGN_CONFIG := $(CURDIR)/flow/$(LEVEL)/$(if $(LAYOUT),$(LAYOUT).mk,config.mk)
LAYOUT_FILES := $(if $(LAYOUT),$(CURDIR)/flow/$(LEVEL)/config.mk $(wildcard $(CURDIR)/flow/$(LEVEL)/$(LAYOUT)/*.tcl))
SIGNOFF_CONFIG := signoff/$(LEVEL)$(if $(LAYOUT),_$(subst -,,$(LAYOUT))).toml

LEVEL_DIR := $(CURDIR)/build/$(LEVEL)$(if $(LAYOUT),-$(LAYOUT))
SYNTH_DIR := $(LEVEL_DIR)/synth
ORFS_DIR := $(LEVEL_DIR)/orfs
RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(LEVEL)/base
REPORTS := $(LEVEL_DIR)/reports

# A make that runs for one level may call this one for another, so the settings that levels
# add to start out empty here rather than from the caller's environment.
ADDITIONAL_LEFS :=
ADDITIONAL_SLOW_LIBS :=
ADDITIONAL_TYP_LIBS :=
ADDITIONAL_FAST_LIBS :=

RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
# A speed grade's layout names its own constraints, constraints/SDC_NAME.sdc and its mode files.
SDC_NAME ?= $(LEVEL)
SDC_FILES ?= $(CURDIR)/constraints/$(SDC_NAME).sdc $(wildcard $(CURDIR)/constraints/$(SDC_NAME)_scan.sdc)

.PHONY: all platform platform-manifest check-platform check-platform-test synth unit-sizes pin-map floorplan place cts grt route final extraction views block-views equivalence clean-level FORCE
all: place

include tools/tools.mk
include tools/units.mk
include tools/prove.mk
include ci.mk
include signoff.mk
include checks/checks.mk
include checks/rc.mk
include checks/model.mk
include checks/spares.mk
include checks/masks.mk

# Each stage keeps a file of content hashes of its inputs, rewritten only when they change,
# so that a stage reruns after a change of content and never after a mere touch.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.sums
	@{ sed 's|  $(CURDIR)/|  |' $@.sums; printf '%s\n' $(2); } > $@.new
	@rm $@.sums
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F) of $(notdir $(@D))"; fi
endef

# technology set-up
PLATFORM_STAMP := build/platform/inputs.sha256
PLATFORM_MANIFEST := flow/platform.sha256
KIT_FILES := $(shell tclsh flow/platform.tcl --inputs)

$(PLATFORM_STAMP): FORCE
	$(call hash_inputs,flow/platform.tcl $(wildcard flow/cells/*.txt) $(KIT_FILES))

# Every build uses only the set-up that the manifest names. On a difference config.mk is
# removed, so no stage can run on the set-up and the next make generates it again.
$(PLATFORM_DIR)/config.mk: $(PLATFORM_STAMP)
	tclsh flow/platform.tcl $(PLATFORM_DIR)
	python3 flow/platform_manifest.py check $(PLATFORM_DIR) $(PLATFORM_MANIFEST) \
	  || { rm -f $@; echo "platform: differs from $(PLATFORM_MANIFEST), run make platform-manifest after a deliberate change"; exit 1; }

platform: $(PLATFORM_DIR)/config.mk

# Regenerated apart from the build's own set-up, so that a file which depends on the output
# folder shows as a difference.
PLATFORM_CHECK_DIR := $(CURDIR)/build/platform_check

platform-manifest:
	rm -rf $(PLATFORM_CHECK_DIR)/manifest
	tclsh flow/platform.tcl $(PLATFORM_CHECK_DIR)/manifest/ihp-sg13g2
	python3 flow/platform_manifest.py write $(PLATFORM_CHECK_DIR)/manifest/ihp-sg13g2 $(PLATFORM_MANIFEST)

check-platform:
	rm -rf $(PLATFORM_CHECK_DIR)/check
	tclsh flow/platform.tcl $(PLATFORM_CHECK_DIR)/check/ihp-sg13g2
	python3 flow/platform_manifest.py check $(PLATFORM_CHECK_DIR)/check/ihp-sg13g2 $(PLATFORM_MANIFEST)

# A good generation must pass, and a copy with one line of the layer RC changed, one with a
# file removed and one with a file added must each fail on that file.
PLATFORM_BAD_DIR := $(PLATFORM_CHECK_DIR)/bad/ihp-sg13g2

define platform_must_fail
	rm -rf $(PLATFORM_BAD_DIR)
	mkdir -p $(dir $(PLATFORM_BAD_DIR))
	cp -r $(PLATFORM_CHECK_DIR)/good/ihp-sg13g2 $(PLATFORM_BAD_DIR)
	$(1)
	! diff -rq $(PLATFORM_BAD_DIR) $(PLATFORM_CHECK_DIR)/good/ihp-sg13g2 > /dev/null
	if python3 flow/platform_manifest.py check $(PLATFORM_BAD_DIR) $(PLATFORM_MANIFEST) > $(PLATFORM_CHECK_DIR)/bad.log; then \
	  echo "check-platform-test: FAIL, the comparison passed with $(2)"; exit 1; fi
	grep -x "$(2)" $(PLATFORM_CHECK_DIR)/bad.log
endef

check-platform-test:
	rm -rf $(PLATFORM_CHECK_DIR)/good $(PLATFORM_CHECK_DIR)/bad
	tclsh flow/platform.tcl $(PLATFORM_CHECK_DIR)/good/ihp-sg13g2
	python3 flow/platform_manifest.py check $(PLATFORM_CHECK_DIR)/good/ihp-sg13g2 $(PLATFORM_MANIFEST)
	$(call platform_must_fail,sed -i '/-layer Metal2 /s/-capacitance [^ ]*/-capacitance 1.500e-04/' $(PLATFORM_BAD_DIR)/setRC.tcl,changed setRC.tcl)
	$(call platform_must_fail,rm $(PLATFORM_BAD_DIR)/lef/sg13g2_tech.lef,missing lef/sg13g2_tech.lef)
	$(call platform_must_fail,cp $(PLATFORM_BAD_DIR)/setRC.tcl $(PLATFORM_BAD_DIR)/setRC_old.tcl,extra setRC_old.tcl)

-include $(PLATFORM_DIR)/config.mk
include $(DESIGN_CONFIG)

# views of the hardened levels below this one, made by their own make
BLOCK_VIEW_FILES := $(foreach block,$(BLOCK_LEVELS),$(CURDIR)/build/$(block)$(if $(BLOCK_LAYOUT),-$(BLOCK_LAYOUT))/$(block).lef \
	$(foreach corner,slow typ fast,$(CURDIR)/build/$(block)$(if $(BLOCK_LAYOUT),-$(BLOCK_LAYOUT))/$(block)_$(corner).lib))

block-views:
	$(if $(BLOCK_LEVELS),,@)for block in $(BLOCK_LEVELS); do \
	  env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) --no-print-directory views LEVEL=$$block LAYOUT=$(BLOCK_LAYOUT) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) || exit 1; \
	done

# synthesis
$(SYNTH_DIR)/inputs.sha256: $(PLATFORM_DIR)/config.mk block-views $(RTL_READY) FORCE
	$(call hash_inputs,$(RTL_FILES) $(SDC_FILES) $(PLATFORM_STAMP) $(DESIGN_CONFIG) $(LAYOUT_FILES) $(BLOCK_VIEW_FILES) tools/synth.tcl tools/tools.mk,"$(TOOL_VERSIONS)")

$(SYNTH_DIR)/flow.sdc: $(SYNTH_DIR)/inputs.sha256
	cat $(SDC_FILES) > $@

$(SYNTH_DIR)/netlist.v: $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/flow.sdc
	rm -rf $(SYNTH_DIR)/stages $@
	VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(SYNTH_DIR)/flow.sdc SYNTH_DIR=$(SYNTH_DIR) \
	  $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/netlist.v

# Cells and area by unit, from a synthesis run of its own that keeps the hierarchy. It reads
# the views of the levels below as they stand and does not build them.
UNITS_DIR := $(LEVEL_DIR)/units

unit-sizes: $(PLATFORM_DIR)/config.mk
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	cat $(SDC_FILES) > $(UNITS_DIR)/flow.sdc
	VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(UNITS_DIR)/flow.sdc UNITS_DIR=$(UNITS_DIR) \
	  $(UNIT_SIZES) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	$(UNIT_TABLE) $(LEVEL) $(UNITS_DIR)/cells_by_module.rpt $(UNITS_DIR)/netlist.v > $(UNITS_DIR)/units.rst
	cat $(UNITS_DIR)/units.rst

# Layout through the flow's Makefile, which reads the platform and level settings itself, so
# it starts from a clean environment. Its do- targets run unconditionally, the hashes decide.
ORFS = env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_ARGS) \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(ORFS_DIR) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) \
	SYNTH_NETLIST_FILES=$(SYNTH_DIR)/netlist.v SDC_FILE=$(SYNTH_DIR)/flow.sdc NBT_FLOW_SDC=$(SYNTH_DIR)/flow.sdc

# A layout may name shared flow scripts of its own in LAYOUT_SHARED_FILES.
FLOORPLAN_FILES := $(wildcard flow/$(LEVEL)/*.tcl) flow/scan_swap.tcl $(LAYOUT_FILES) $(LAYOUT_SHARED_FILES)
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb

# A hardened block's views enter every stage of the level above, and its timing repair reads
# their Liberty, so they count from the floorplan on.
$(LEVEL_DIR)/floorplan.sha256: $(SYNTH_DIR)/netlist.v FORCE
	$(call hash_inputs,$(SYNTH_DIR)/netlist.v $(SYNTH_DIR)/flow.sdc $(PLATFORM_STAMP) $(DESIGN_CONFIG) $(FLOORPLAN_FILES) tools/tools.mk \
	  $(ADDITIONAL_LEFS) $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_TYP_LIBS) $(ADDITIONAL_FAST_LIBS) $(ADDITIONAL_GDS),"$(TOOL_VERSIONS)")

$(FLOORPLAN_DB): $(LEVEL_DIR)/floorplan.sha256
	rm -f $@ $(PLACED)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/netlist.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(FLOORPLAN_DB)

PLACE_FILES := flow/scan_stitch.tcl flow/report_place.tcl flow/picture.tcl flow/shrink_png.py
PLACED := $(REPORTS)/place.rpt $(REPORTS)/3_place.def $(REPORTS)/3_place.png

$(LEVEL_DIR)/place.sha256: $(FLOORPLAN_DB) FORCE
	$(call hash_inputs,$(LEVEL_DIR)/floorplan.sha256 $(PLACE_FILES),)

$(PLACED) &: $(LEVEL_DIR)/place.sha256
	rm -f $(PLACED)
	$(ORFS) do-place
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) REPORTS=$(REPORTS) $(DEF_WRITER) flow/report_place.tcl > $(REPORTS)/place.log 2>&1 \
	  || { tail -20 $(REPORTS)/place.log; exit 1; }
	DEF=$(REPORTS)/3_place.def IMAGE=$(REPORTS)/3_place_full.png $(DRAW) flow/picture.tcl > $(REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(REPORTS)/picture.log; exit 1; }
	python3 flow/shrink_png.py $(REPORTS)/3_place_full.png $(REPORTS)/3_place.png
	cat $(REPORTS)/place.rpt

place: $(PLACED)

# proof of the placed netlist against the RTL
equivalence: $(PLACED)
	$(EQUIVALENCE)

# clock tree, and setup and hold repair against the built tree
CTS_DB := $(RESULTS)/4_cts.odb
GRT := $(RESULTS)/5_1_grt.odb $(REPORTS)/grt.rpt
ROUTE_DB := $(RESULTS)/5_route.odb
FINAL := $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds \
	$(REPORTS)/final.rpt $(REPORTS)/6_final.png

# Each stage hashes the list of the stage before it and the values of the settings that it
# reads, so a change to one of them in flow/LEVEL/route.mk restarts the flow at that stage and
# reruns every later one. A recipe removes only its own outputs, because make would take a
# later stage's outputs, removed behind its back, as still there.
$(LEVEL_DIR)/cts.sha256: $(PLACED) FORCE
	$(call hash_inputs,$(LEVEL_DIR)/place.sha256 flow/clock_tree.tcl flow/clock_parasitics.tcl,"$(CTS_ARGS)" "$(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)")

$(CTS_DB): $(LEVEL_DIR)/cts.sha256
	rm -f $@
	$(ORFS) do-cts

cts: $(CTS_DB)

# global route, with repair on its parasitics and antenna repair
$(LEVEL_DIR)/grt.sha256: $(CTS_DB) FORCE
	$(call hash_inputs,$(LEVEL_DIR)/cts.sha256 flow/global_route.tcl flow/clock_parasitics.tcl flow/report_route.tcl,"$(MAX_REPAIR_ANTENNAS_ITER_GRT)")

$(GRT) &: $(LEVEL_DIR)/grt.sha256
	rm -f $(GRT)
	$(ORFS) do-5_1_grt
	mkdir -p $(REPORTS)
	STAGE=grt RESULTS_DIR=$(RESULTS) REPORTS=$(REPORTS) ORFS_REPORTS=$(ORFS_DIR)/reports/ihp-sg13g2/$(LEVEL)/base \
	  $(DEF_WRITER) flow/report_route.tcl > $(REPORTS)/grt.log 2>&1 || { tail -20 $(REPORTS)/grt.log; exit 1; }
	cat $(REPORTS)/grt.rpt

grt: $(GRT)

# detailed route with antenna repair, then fill cells
$(LEVEL_DIR)/route.sha256: $(GRT) FORCE
	$(call hash_inputs,$(LEVEL_DIR)/grt.sha256,"$(MAX_REPAIR_ANTENNAS_ITER_DRT)" "$(FILL_CELLS)")

$(ROUTE_DB): $(LEVEL_DIR)/route.sha256
	rm -f $@
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ROUTE_DB)

# Final netlist, DEF, extraction, GDS, figures and picture. The GDS dates are cleared, so that
# a rebuild of the same layout gives the same file, which a level above checks against the
# sign-off run of this level.
$(LEVEL_DIR)/final.sha256: $(ROUTE_DB) FORCE
	$(call hash_inputs,$(LEVEL_DIR)/route.sha256 flow/picture.tcl flow/shrink_png.py flow/gds_dates.py $(if $(DEF_WIRE_ORDER),flow/def_wire_order.py),)

$(FINAL) &: $(LEVEL_DIR)/final.sha256
	rm -f $(FINAL)
	$(ORFS) do-finish do-gds
	python3 flow/gds_dates.py $(RESULTS)/6_final.gds
	$(if $(DEF_WIRE_ORDER),python3 flow/def_wire_order.py $(RESULTS)/6_final.def)
	STAGE=final RESULTS_DIR=$(RESULTS) REPORTS=$(REPORTS) ORFS_REPORTS=$(ORFS_DIR)/reports/ihp-sg13g2/$(LEVEL)/base \
	  $(DEF_WRITER) flow/report_route.tcl > $(REPORTS)/final.log 2>&1 || { tail -20 $(REPORTS)/final.log; exit 1; }
	DEF=$(RESULTS)/6_final.def IMAGE=$(REPORTS)/6_final_full.png $(DRAW) flow/picture.tcl > $(REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(REPORTS)/picture.log; exit 1; }
	python3 flow/shrink_png.py $(REPORTS)/6_final_full.png $(REPORTS)/6_final.png
	cat $(REPORTS)/final.rpt

final: $(FINAL)

# Sign-off's own extraction of the routed level, one SPEF a corner. The views, the hand-off and
# the own checks read these files, and make signoff holds the whole run's extraction to them,
# so that every model describes the parasitics that sign-off timed.
EXTRACTION_DIR := $(LEVEL_DIR)/extraction
EXTRACTION_THREADS ?= 4
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
extraction_spef = $(EXTRACTION_DIR)/parasitics/$(patsubst $(1):%,%,$(filter $(1):%,$(SIGNOFF_CORNERS))).spef
EXTRACTION_FILES := $(foreach corner,slow typ fast,$(call extraction_spef,$(corner)))

$(LEVEL_DIR)/extraction.sha256: $(FINAL) FORCE
	$(call hash_inputs,$(LEVEL_DIR)/final.sha256 $(CURDIR)/$(SIGNOFF_CONFIG),"$$(signoff --version 2>&1)")

$(EXTRACTION_FILES) &: $(LEVEL_DIR)/extraction.sha256
	rm -rf $(EXTRACTION_DIR)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(EXTRACTION_THREADS) --out $(EXTRACTION_DIR) \
	  > $(LEVEL_DIR)/extraction.log 2>&1 || { tail -20 $(LEVEL_DIR)/extraction.log; exit 1; }
	grep "^PASS  parasitics" $(LEVEL_DIR)/extraction.log
	ls $(EXTRACTION_FILES) > /dev/null

extraction: $(EXTRACTION_FILES)

# LEF abstract and one timing view a corner of the routed level, each corner in a session of
# its own so that no view takes another corner's clock-to-output.
VIEW_FILES := $(LEVEL_DIR)/$(LEVEL).lef $(foreach corner,slow typ fast,$(LEVEL_DIR)/$(LEVEL)_$(corner).lib)

$(LEVEL_DIR)/views.sha256: $(FINAL) $(EXTRACTION_FILES) FORCE
	$(call hash_inputs,$(LEVEL_DIR)/final.sha256 flow/abstract.tcl $(EXTRACTION_FILES) \
	  $(CURDIR)/constraints/$(SDC_NAME)_views.sdc $(CURDIR)/constraints/$(SDC_NAME).sdc $(if $(ABSTRACT_GATE_LAYERS),flow/abstract_antenna.py),)

$(VIEW_FILES) &: $(LEVEL_DIR)/views.sha256
	rm -f $(VIEW_FILES)
	for corner in slow typ fast; do \
	  case $$corner in slow) spef=$(call extraction_spef,slow);; typ) spef=$(call extraction_spef,typ);; fast) spef=$(call extraction_spef,fast);; esac; \
	  VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_SDC=$(CURDIR)/constraints/$(SDC_NAME)_views.sdc \
	    VIEWS=$(LEVEL_DIR) RESULTS_DIR=$(RESULTS) \
	    $(DEF_WRITER) flow/abstract.tcl > $(LEVEL_DIR)/views_$$corner.log 2>&1 || { tail -20 $(LEVEL_DIR)/views_$$corner.log; exit 1; }; \
	done
	$(if $(ABSTRACT_GATE_LAYERS),python3 flow/abstract_antenna.py $(LEVEL_DIR)/$(LEVEL).lef $(RESULTS)/6_final.def \
	  || { rm -f $(VIEW_FILES); exit 1; })

views: $(VIEW_FILES)

# Pin map of the top for the integration reference, from the top's LEF abstract. A failed run
# leaves the committed map as it was.
PIN_MAP_LEF ?= $(CURDIR)/build/nbt_top/nbt_top.lef

pin-map:
	python3 flow/pin_map.py $(PIN_MAP_LEF) nbt_top > doc/pin_map.inc.new || { rm -f doc/pin_map.inc.new; exit 1; }
	mv doc/pin_map.inc.new doc/pin_map.inc

clean-level:
	rm -rf $(LEVEL_DIR)

include views.mk
include tools/eco.mk
include eco.mk
include eco2.mk
include grade.mk
include mend.mk
include axi_release.mk
