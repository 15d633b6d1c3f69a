# ============================================================================
# mutants.mk : proofs and bound checks of the mutant survivors
# ============================================================================

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS    := ecc_position subbank_s1_write replay_send_second

# Each script proves its mutant equal to the RTL and then sees a control
# claim fail, so a proof that checks nothing does not pass.
define mutant_proof
mutant-proof-$(1): tests/mutants/$(1).py tests/mutants/proof.py tests/mutants/gate_cell.sv
	PYTHONDONTWRITEBYTECODE=1 python3 tests/mutants/$(1).py $(MUTANT_PROOF_DIR)/$(1)
.PHONY: mutant-proof-$(1)
endef
$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_proof,$(proof))))

check-mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))
.PHONY: check-mutant-proofs

# ----------------------------------------------------------------------------
# Testbench runs with the bound checks
# ----------------------------------------------------------------------------
BOUND_CHECK_DIR     ?= build/bound_checks
BOUND_CHECK_THREADS ?= 2

check-bound-checks: tests/mutants/bound_checks.py tests/mutants/gate_cell.sv tb/csc_tb_checks.sv
	PYTHONDONTWRITEBYTECODE=1 python3 tests/mutants/bound_checks.py $(BOUND_CHECK_DIR) $(BOUND_CHECK_THREADS)
.PHONY: check-bound-checks
