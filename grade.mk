grade_default_goal := $(.DEFAULT_GOAL)

# Speed grade g160 is ECO 2's function laid out again as a new base layer at a 160 MHz core
# clock. Its source is ECO 2's patched copy with the patches of eco/g160/ applied in the order
# of their names, so a name must sort after those before it (10_ sorts before 2_).
G160_DIR := $(CURDIR)/build/g160
G160_SOURCE := $(G160_DIR)/source
G160_PATCHES := $(sort $(wildcard $(CURDIR)/eco/g160/*.patch))

.PHONY: g160-source check-g160-case check-g160-round-trip

# patched copy, rebuilt when ECO 2's copy, a patch or the cases rule changes
$(G160_DIR)/source.sha256: $(ECO2_SOURCE)/ready FORCE
	$(call hash_inputs,$(ECO2_DIR)/source.sha256 $(G160_PATCHES) eco/g160/cases.sh,)

$(G160_SOURCE)/ready: $(G160_DIR)/source.sha256
	rm -rf $(G160_SOURCE)
	mkdir -p $(G160_SOURCE)/tests
	cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $(ECO2_SOURCE)/model $(G160_SOURCE)/
	cp -r $(ECO2_SOURCE)/tests/cases $(G160_SOURCE)/tests/cases
	for patch in $(G160_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(G160_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	bash eco/g160/cases.sh $(G160_SOURCE) $(ECO2_SOURCE)
	touch $@

g160-source: $(G160_SOURCE)/ready

# The grade's ID reads must stop the registers run on ECO 2's copy with the bench patch alone,
# and pass on the grade's copy, both at the grade's clock.
G160_CASE_PATCH := $(CURDIR)/eco/g160/2_base_revision_case.patch
G160_PERIOD_NS := 6.25

check-g160-case: $(G160_SOURCE)/ready
	ECO_CASE_OUT=$(CHECK_OUT)/g160_case ECO_CASE_THREADS=$(CHECK_THREADS) ECO_CASE_NAME="g160 case" \
	  ECO_CASE_PERIOD_NS=$(G160_PERIOD_NS) bash checks/eco2_case.sh $(G160_CASE_PATCH) $(ECO2_SOURCE) $(G160_SOURCE)

# loop round trip on the grade's copy, with the broadcast delays of check-round-trip
check-g160-round-trip: $(G160_SOURCE)/ready
	ROUND_TRIP_OUT=$(CHECK_OUT)/g160_round_trip ROUND_TRIP_THREADS=$(CHECK_THREADS) ROUND_TRIP_NAME="g160 round trip" \
	  ROUND_TRIP_SOURCE=$(G160_SOURCE) ROUND_TRIP_PERIOD_NS=$(G160_PERIOD_NS) bash checks/round_trip.sh $(ROUND_TRIP_EXPECT)

.DEFAULT_GOAL := $(grade_default_goal)
