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
