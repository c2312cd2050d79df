# Equivalence of the top with each survivor of the default mutant draw, and
# a difference found for one mutant that the testbench catches. Outside CI.
PROVE_DIR = $(CURDIR)/build/prove_mutants
PROVE_BUDGET_S = 1800
PROVED_MUTANTS = 16 19 27 28 30
CAUGHT_MUTANT = 99

prove-mutants:
	rm -rf $(PROVE_DIR)
	status=0; \
	for number in $(PROVED_MUTANTS); do \
	  tools/prove_mutant.sh $$number equivalent $(PROVE_DIR) $(PROVE_BUDGET_S) || status=1; \
	done; \
	tools/prove_mutant.sh $(CAUGHT_MUTANT) differs $(PROVE_DIR) $(PROVE_BUDGET_S) || status=1; \
	exit $$status

.PHONY: prove-mutants

# Survivors of the default draw on ECO 1's patched copy, each proved at the ports of the unit
# that holds it, and the properties of the unmutated top that those proofs rest on. The specs
# in tests/mutants/units name the unit, the mutant and the properties. Outside CI.
UNITS_DIR = $(CURDIR)/build/prove_units
UNITS_RTL = $(CURDIR)/build/nbt_top_eco1/source/rtl
UNITS_BUDGET_S = 1200
UNIT_PROOFS = order sweep step gather_0 gather_1 30 1 27 8 16 28 103 19 101

prove-units: eco-source
	rm -rf $(UNITS_DIR)
	status=0; \
	for proof in $(UNIT_PROOFS); do \
	  tools/prove_unit.sh tests/mutants/units/$$proof.proof $(UNITS_RTL) $(UNITS_DIR) $(UNITS_BUDGET_S) || status=1; \
	done; \
	exit $$status

.PHONY: prove-units
