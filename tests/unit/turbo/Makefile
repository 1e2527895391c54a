# ============================================================================
# Makefile -- unit test of the turbo engine and its run list
# ============================================================================

MAKEFLAGS += --no-print-directory

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/turbo
VERILATOR ?= verilator
JOBS      ?= 2
VFLAGS    := --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal \
             -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND \
             -Wno-WIDTHTRUNC -I$(ROOT)/rtl -I$(ROOT)/rtl/models

RTL       := $(ROOT)/rtl/enc_pkg.sv $(ROOT)/rtl/models/ICGx2_ASAP7_75t_L.sv \
             $(ROOT)/rtl/models/fakeram7_256x32.sv $(ROOT)/rtl/clock_gate.sv \
             $(ROOT)/rtl/sram_pingpong.sv $(ROOT)/rtl/turbo_qpp_rom.sv \
             $(ROOT)/rtl/turbo_rsc_block.sv $(ROOT)/rtl/turbo_cbuf_count.sv \
             $(ROOT)/rtl/turbo_packer.sv $(ROOT)/rtl/turbo_tile.sv $(ROOT)/rtl/turbo_cbuf_runs.sv \
             $(ROOT)/rtl/turbo_engine.sv

# ============================================================================
# Runs: plusargs of each run
# ============================================================================

# Each run has its own vector set, so the random cases differ. The sweep
# run has one case for every block size. CORRUPT=1 inverts one expected bit
# in every run to show that the check fails. The late run grants the fill
# up to 1,200 cycles after the job, so that the systematic columns and the
# first encoder follow the pass of the largest block. REFUSE sets the share
# of cycles in which a refusal of requests marked yield starts. The short
# run takes blocks of at most ten rows and holds each refusal for up to 60
# cycles, as the LDPC engine's column reads do.
CORRUPT     ?= 0
REFUSE      ?= 30
RUNS        := flow stall reset sweep late short capture
flow_SEED   := 7
flow_ARGS   := +stall=0 +seed=1
stall_SEED  := 11
stall_ARGS  := +stall=40 +seed=5 +refuse=$(REFUSE)
reset_SEED  := 7
reset_ARGS  := +stall=20 +seed=3 +reset_case=20 +reset_delay=900 +refuse=$(REFUSE)
sweep_SEED  := 13
sweep_GEN   := --sweep
sweep_ARGS  := +stall=25 +seed=8 +refuse=$(REFUSE)
late_SEED   := 17
late_ARGS   := +stall=10 +seed=9 +grant_wait=1200 +refuse=$(REFUSE)
short_SEED  := 23
short_GEN   := --short
short_ARGS  := +stall=10 +seed=4 +refuse=$(REFUSE) +refuse_run=60

# The capture run holds each case's first and last word to the cycle of
# capture_cycles.hex. K = 384 ends its capture with a segment that has no
# stored row. Only a change that is meant to move the engine's cycle timing
# writes the record again (make capture-record).
CAPTURE_PLUSARGS := +stall=0 +seed=2 +grant_wait=0
capture_SEED := 19
capture_GEN  := --capture
capture_ARGS := $(CAPTURE_PLUSARGS) +cycles=$(CURDIR)/capture_cycles.hex

.PHONY: all lint clean index-check capture-check capture-record $(RUNS)

# A run that ends without its summary line counts as one more failure
all: $(RUNS) index-check capture-check
	@pass=0; fail=0; \
	 for run in $(RUNS); do \
	   log=$(BUILD)/$$run.log; \
	   pass=$$((pass + $$(grep -cE "^case [0-9]+ K.*: PASS" $$log))); \
	   fail=$$((fail + $$(grep -cE "^case [0-9]+ K.*: FAIL" $$log))); \
	   grep -q "passed," $$log || fail=$$((fail + 1)); \
	 done; \
	 echo "$$pass passed, $$fail failed"; \
	 test $$fail -eq 0

$(BUILD)/vectors_%/count.hex: gen_turbo_vectors.py
	@mkdir -p $(BUILD)
	cd $(ROOT) && python3 tests/unit/turbo/gen_turbo_vectors.py --seed $($*_SEED) $($*_GEN) \
	  --out $(BUILD)/vectors_$*

$(BUILD)/obj/Vtb_turbo: $(RTL) tb_turbo.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_turbo -Mdir $(BUILD)/obj $(RTL) tb_turbo.sv \
	  > $(BUILD)/verilator.log 2>&1 || (cat $(BUILD)/verilator.log; exit 1)

$(RUNS): %: $(BUILD)/obj/Vtb_turbo $(BUILD)/vectors_%/count.hex
	$(BUILD)/obj/Vtb_turbo +vectors=$(BUILD)/vectors_$* $($*_ARGS) +corrupt=$(CORRUPT) \
	  > $(BUILD)/$*.log 2>&1 || true
	@grep "passed," $(BUILD)/$*.log || echo "$*: no result"

# ============================================================================
# Index checks: each must fail once
# ============================================================================

# The flow run with one of the engine's array indices forced to 3 where its
# read is taken. It passes only when that index's assertion stops the run.
# A forced index that the assertion misses can hang the engine and then the
# job handshake, so each run has a time limit in seconds.
INDEX_FAULTS  := layout_segment segment_next tile_segment word_segment
INDEX_TIMEOUT := 30

index-check: $(BUILD)/obj/Vtb_turbo $(BUILD)/vectors_flow/count.hex
	@failed=0; \
	 for fault in $(INDEX_FAULTS); do \
	   log=$(BUILD)/index_$$fault.log; \
	   if timeout $(INDEX_TIMEOUT) $(BUILD)/obj/Vtb_turbo +vectors=$(BUILD)/vectors_flow $(flow_ARGS) \
	        +index_fault=$$fault > $$log 2>&1; then status=0; else status=$$?; fi; \
	   if [ $$status -ne 0 ] && [ $$(grep -c "index check:" $$log) -eq 1 ] \
	      && grep -q "Assertion failed.*index check: $$fault is 3" $$log; then \
	     echo "failed as it must  $$fault forced to 3: $$(grep -m1 'Assertion failed' $$log)"; \
	   else \
	     echo "NOT CAUGHT  $$fault forced to 3 (exit $$status, log $$log)"; \
	     failed=$$((failed + 1)); \
	   fi; \
	 done; \
	 echo "index-check: $$failed of $(words $(INDEX_FAULTS)) forced indices not caught"; \
	 test $$failed -eq 0

# ============================================================================
# Cycle record of the capture run
# ============================================================================

# The capture run with case 0's record one cycle later. It passes only when
# that case, and no other, fails on its record.
capture-check: $(BUILD)/obj/Vtb_turbo $(BUILD)/vectors_capture/count.hex
	@log=$(BUILD)/capture_check.log; \
	 $(BUILD)/obj/Vtb_turbo +vectors=$(BUILD)/vectors_capture $(capture_ARGS) +cycles_shift=1 > $$log 2>&1 || true; \
	 if grep -q "^case 0: first and last word" $$log && grep -qE "^case 0 K.*: FAIL" $$log \
	    && grep -q " passed, 1 failed" $$log; then \
	   echo "failed as it must  capture record of case 0 moved by one cycle: $$(grep -m1 '^case 0: first' $$log)"; \
	 else \
	   echo "NOT CAUGHT  capture record of case 0 moved by one cycle (log $$log)"; \
	   exit 1; \
	 fi

capture-record: $(BUILD)/obj/Vtb_turbo $(BUILD)/vectors_capture/count.hex
	$(BUILD)/obj/Vtb_turbo +vectors=$(BUILD)/vectors_capture $(CAPTURE_PLUSARGS) +cycles_write=1 \
	  > $(BUILD)/capture_record.log 2>&1
	grep -q " passed, 0 failed" $(BUILD)/capture_record.log
	(echo "// Written by make -C tests/unit/turbo capture-record: {first, last} word"; \
	 echo "// of each case of the capture run, in cycles after the job"; \
	 sed -n 's/^cycles //p' $(BUILD)/capture_record.log) > capture_cycles.hex

lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY -I$(ROOT)/rtl -I$(ROOT)/rtl/models --top-module turbo_engine \
	  $(RTL)
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY --top-module turbo_cbuf_runs $(ROOT)/rtl/enc_pkg.sv \
	  $(ROOT)/rtl/turbo_cbuf_count.sv $(ROOT)/rtl/turbo_cbuf_runs.sv

clean:
	rm -rf $(BUILD)
