# ==============================================================================
# mutant_proofs.mk : equivalence proofs of the surviving mutants
# ==============================================================================
# The BIST settle compare, a DONE compare of client slice 7 and the clear term
# of the walker's fill enable survive every bench run. The names 2, 16 and 102
# below are their numbers in the release 2.1 draw. Each is applied to a copy
# of its RTL file and proved equal to the original at its unit's ports from
# reset. A proof that fails, stays undecided or times out fails the target.
# The bad inputs are faults in the same logic that do reach the ports, and
# every one of them must fail its proof.

.PHONY: mutant-proofs mutant-proofs-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
MUTANT_PROOFS        := $(BUILD)/mutant_proofs
MUTANT_PROOFS_WALL_S ?= 300
MUTANT_PROOFS_JOBS   ?= 2

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
mutant-proofs:
	@python3 tests/mutants/mutant_proofs.py --out $(MUTANT_PROOFS)/good --timeout $(MUTANT_PROOFS_WALL_S) \
	  --jobs $(MUTANT_PROOFS_JOBS)

mutant-proofs-bad:
	@python3 tests/mutants/mutant_proofs.py --out $(MUTANT_PROOFS)/bad --timeout $(MUTANT_PROOFS_WALL_S) \
	  --jobs $(MUTANT_PROOFS_JOBS) --bad
