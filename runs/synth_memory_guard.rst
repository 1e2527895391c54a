==========================================
Synthesis stopped by the memory size guard
==========================================

1. Symptom
==========

The first synthesis of the full RTL at two LDPC row units stopped in Yosys
before technology mapping. The log ends with these lines::

   - Largest single memory instance: 148480 bits (module ldpc_shift_rom$channel_encoder.u_ldpc.u_schedule.u_shift_rom)
   - Total inferred memory bits (all instances): 167467
   - SYNTH_MEMORY_MAX_BITS: 4096
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

2. Cause
========

The LDPC schedule and shift table is written as a case statement, which
Yosys infers as a read-only memory. ORFS refuses any inferred memory above
4096 bits, because a writable memory of that size would be built from flops.
A read-only table becomes logic instead, and the plan counts the shift table
as logic from the start.

3. Fix
======

``SYNTH_MEMORY_MAX_BITS`` is set to 262144 in ``flow/config.mk``. The guard
still stops a writable array that is inferred by mistake above that size.

4. Result
=========

The table below compares the two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
   * - guard at 4096 bits
     - synthesis failed
     - none
   * - guard at 262144 bits
     - synthesis complete
     - 260,143
