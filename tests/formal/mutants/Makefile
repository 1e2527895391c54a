# ============================================================================
# Makefile -- equivalence proofs of surviving RTL mutants
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/mutant_proofs
PYTHON ?= python3

# Each proof runs one solver process, so make -j2 runs two at a time
PROOFS    := ldpc_engine_708 rate_matcher_85
FAIL_ONCE := turbo_cbuf_runs_85 ldpc_engine_fail rate_matcher_fail

.PHONY: all prove fail-once $(PROOFS) $(FAIL_ONCE)

all: fail-once prove

prove: $(PROOFS)

# Non-equivalent changes: each passes only when its proof ends FAIL
fail-once: $(FAIL_ONCE)

$(PROOFS) $(FAIL_ONCE):
	$(PYTHON) mutant_proof.py --build $(BUILD) $@
