# ============================================================================
# Makefile -- LDPC engine unit bench
# ============================================================================

ROOT       := $(abspath ../../..)
BUILD      := $(ROOT)/build/ldpc/unit
MODEL_PATH ?= $(ROOT)
THREADS    := 2

SOURCES := $(ROOT)/rtl/enc_pkg.sv \
           $(ROOT)/rtl/models/ICGx2_ASAP7_75t_L.sv \
           $(ROOT)/rtl/clock_gate.sv \
           $(wildcard $(ROOT)/rtl/ldpc_*.sv) \
           $(CURDIR)/ldpc_engine_tb.sv

SETS := sizes bg2_kb ncb bg1_stream bg2_stream

# ----------------------------------------------------------------------------
# Runs: row units, vector set, stalls, seed, front-end row pace, cycle limit
# ----------------------------------------------------------------------------

RUNS := 2:sizes:0:1:0:0 \
        2:sizes:1:1:0:0 \
        2:sizes:1:2:5:0 \
        2:bg2_kb:0:1:0:0 \
        2:bg2_kb:1:3:0:0 \
        2:ncb:0:1:0:0 \
        2:ncb:1:4:0:0 \
        2:bg1_stream:0:1:0:300 \
        2:bg1_stream:0:1:5:300 \
        2:bg1_stream:1:5:0:0 \
        2:bg2_stream:0:1:0:0 \
        2:bg2_stream:0:1:5:0 \
        1:sizes:0:1:0:0 \
        1:sizes:1:6:0:0 \
        1:bg2_kb:1:7:0:0 \
        1:ncb:1:8:0:0 \
        1:bg1_stream:0:1:0:0 \
        1:bg2_stream:0:1:0:0 \
        3:sizes:0:1:0:0 \
        3:sizes:1:9:0:0 \
        3:bg2_kb:1:10:0:0 \
        3:ncb:1:11:0:0 \
        3:bg1_stream:0:1:0:0 \
        3:bg2_stream:0:1:0:0

# ============================================================================
# Targets
# ============================================================================

.PHONY: all vectors binaries clean

all: vectors binaries
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  name=u$$1_$$2_stalls$$3_seed$$4_pace$$5; \
	  $(BUILD)/obj_u$$1/Vldpc_engine_tb +vectors=$(BUILD)/vectors/$$2 +name=$$name \
	    +stalls=$$3 +seed=$$4 +pace=$$5 +limit=$$6 > $(BUILD)/logs/$$name.log 2>&1; \
	  grep -h "^CYCLES" $(BUILD)/logs/$$name.log; \
	  if grep -q "^PASS $$name" $(BUILD)/logs/$$name.log && ! grep -q "^FAIL\|^ERROR\|%Error" $(BUILD)/logs/$$name.log; then \
	    echo "PASS $$name"; passed=$$((passed + 1)); \
	  else \
	    grep -h "^ERROR\|^FAIL\|%Error" $(BUILD)/logs/$$name.log | head -5; \
	    echo "FAIL $$name"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

vectors: $(foreach set,$(SETS),$(BUILD)/vectors/$(set)/count.hex)

$(BUILD)/vectors/%/count.hex: $(CURDIR)/gen_vectors.py $(MODEL_PATH)/model/ldpc.py
	PYTHONPATH=$(MODEL_PATH) python3 $(CURDIR)/gen_vectors.py --set $* --output $(BUILD)/vectors/$*

binaries: $(BUILD)/obj_u1/Vldpc_engine_tb $(BUILD)/obj_u2/Vldpc_engine_tb $(BUILD)/obj_u3/Vldpc_engine_tb

$(BUILD)/obj_u%/Vldpc_engine_tb: $(SOURCES)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -GROW_UNITS=$* --top-module ldpc_engine_tb -Mdir $(BUILD)/obj_u$* \
	  $(SOURCES) > $(BUILD)/obj_u$*.log 2>&1 || (tail -20 $(BUILD)/obj_u$*.log; exit 1)

clean:
	rm -rf $(BUILD)
