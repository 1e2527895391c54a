.. ============================================================================
.. interface.rst -- ports, descriptor, streams and registers
.. ============================================================================

==========================================
Channel encoder: interface specification
==========================================

The channel encoder takes transport blocks on a 64-bit payload stream, each
announced by a two-word descriptor, and returns their rate-matched bits on a
64-bit output stream. Software loads the polar frozen masks and reads status
through a register port on its own clock. This document gives everything that
is seen at the ports, so that the block can be verified from it alone.

1. Ports
========

Every port is registered at the block edge. No logic stands between a pin and
its first register, or between the last register and an output pin, except on
the output stream. There ``out_tdata`` and ``out_tlast`` pass through one
two-way multiplexer whose selects are flops, a pair for each group of 16 bits,
and ``out_tready`` reaches ten flops (the eight selects, ``out_tvalid`` and the
stage's own ready). Bit 0 of a data bus is the earliest bit in time. The
ports are listed in the table below.

=================  =====  =====  =========  ======================================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  ======================================
``clk``            in     1                 core clock, 1.0 GHz
``rst_n``          in     1      async      core reset, active low
``desc_valid``     in     1      clk        descriptor word valid
``desc_ready``     out    1      clk        descriptor word accepted
``desc_data``      in     64     clk        descriptor word
``pld_tvalid``     in     1      clk        payload beat valid
``pld_tready``     out    1      clk        payload beat accepted
``pld_tdata``      in     64     clk        payload bits
``pld_tlast``      in     1      clk        last beat of a transport block
``out_tvalid``     out    1      clk        output beat valid
``out_tready``     in     1      clk        output beat accepted
``out_tdata``      out    64     clk        rate-matched bits
``out_tlast``      out    1      clk        last beat of a transport block
``reg_clk``        in     1                 register clock, 200 MHz
``reg_rst_n``      in     1      async      register-port reset, active low
``reg_req``        in     1      reg_clk    access request
``reg_we``         in     1      reg_clk    1 for a write
``reg_addr``       in     16     reg_clk    byte address, 32-bit aligned
``reg_wdata``      in     32     reg_clk    write data
``reg_ack``        out    1      reg_clk    access complete
``reg_rdata``      out    32     reg_clk    read data, valid with ``reg_ack``
``scan_en``        in     1                 scan shift enable
``scan_in``        in     16                scan chain inputs
``scan_out``       out    16                scan chain outputs
=================  =====  =====  =========  ======================================

The descriptor link, the payload stream and the output stream follow the
valid/ready rule of AXI4-Stream. A transfer takes place in a cycle in which
valid and ready are both high. A source that has raised valid must hold it and
its data until the transfer.

2. Descriptor
=============

2.1 Field layout
----------------

A descriptor is two 64-bit words, word 0 first. Bit 0 of each word marks word 0,
so that the link can realign after a reset. The fields are given in the table
below.

======  =======  =========  =====================================================
Word    Bits     Field      Meaning
======  =======  =========  =====================================================
0       0        first      1
0       2:1      family     0 NR LDPC, 1 LTE turbo, 2 NR polar (DCI), 3 reserved
0       23:3     tbs        transport-block size A in bits, or the DCI size A
0       24       bg         LDPC base graph, 0 for BG1 and 1 for BG2
0       26:25    rv         redundancy version
0       30:27    qm         modulation order Qm
0       33:31    layers     number of layers N_L
0       57:34    g          rate-matched bits G of the transport block (E for DCI)
0       63:58    reserved   0
1       0        first      0
1       1        lbrm       NR limited-buffer rate matching
1       25:2     soft       TBS_LBRM for NR, N_IR for LTE, in bits
1       41:26    rnti       RNTI of a DCI
1       47:42    mask       frozen-mask row of a DCI
1       63:48    reserved   0
======  =======  =========  =====================================================

2.2 Supported parameters
------------------------

The ranges below are supported. A descriptor outside them is rejected as
unsupported, except for Qm and N_L, which are malformed (section 5).

========  ==================================================================
Family    Supported values
========  ==================================================================
LDPC      A from 24 to 1,277,992, Qm of 2, 4, 6, 8 or 10, N_L from 1 to 4
Turbo     A from 16 to 391,656, Qm of 2, 4, 6 or 8, N_L from 1 to 4
Polar     A from 12 to 140, E from A + 25 to 8192, N at most 512
========  ==================================================================

For LDPC and turbo, G must be a multiple of N_L Qm and at least C N_L Qm, where
C is the number of code blocks, and no code block may have more than 65,535
rate-matched bits. The base graph is taken from the descriptor, since its choice
by code rate is made by the scheduler.

3. Payload stream
=================

A transport block's payload is ceil(A/64) beats, with ``pld_tlast`` on the last
one, so a descriptor with A = 0 owns no beat. Bit 0 of the first beat is the first bit a\ :sub:`0` of the transport block.
Unused bits of the last beat are ignored. Payloads are taken in descriptor
order, and beats may be offered before their descriptor. After a core reset,
the payload source must restart at a transport-block boundary.

4. Output stream
================

For each accepted transport block the output is the concatenation of its code
blocks' rate-matched sequences, r = 0 to C - 1, packed 64 bits a beat with bit 0
first. For LDPC each sequence is taken after the bit interleaver of TS 38.212,
section 5.4.2.2. Turbo sequences are those of TS 36.212, section 5.1.4.1.2, and
DCI sequences those of TS 38.212, section 5.4.1, without the coded-bit
interleaver. A code block starts at the bit after the previous one ends.
``out_tlast`` marks the last beat of a transport block, and the unused bits of
that beat are zero. Each transport block starts on a new beat, and transport
blocks leave in descriptor order.

5. Error outcomes
=================

A transport block with an error is dropped, except as stated at the end of this
section. It produces no output beat, its payload, if it has one, is consumed
and TB_DROPPED is incremented. A dropped descriptor sets one ERROR bit,
malformed ahead of unsupported. The payload of a descriptor dropped as
malformed or unsupported with A above 0 is taken up to and including the next
``pld_tlast``, without a length check. The encoder then goes on with the next
descriptor. The outcomes are listed in the table below.

=============  ==============================================================
Error          Condition and outcome
=============  ==============================================================
malformed      Reserved family, reserved bits set, Qm or N_L outside section
               2.2 (not checked for a DCI), or word 0 followed by another
               word 0. In the last case the first word is dropped, with no
               payload, and the second is taken as word 0.
unsupported    Any other parameter outside section 2.2.
length         ``pld_tlast`` early, or missing on beat ceil(A/64). An early
               ``pld_tlast`` ends the block. A missing one makes the front end
               discard beats up to and including the next ``pld_tlast``.
=============  ==============================================================

A transport block of more than eight code blocks cannot be held whole, so its
first jobs may have left before its payload ends. Such a block with a length
error is completed instead of dropped. With a missing ``pld_tlast`` the block
ends at beat ceil(A/64), and later beats are discarded up to and including the
next ``pld_tlast``. With an early ``pld_tlast`` the missing payload bits are
taken as zero, unless the payload ends before the last payload bit of code
block 7, in which case the block is dropped. A completed block sets ERROR bit 2
and counts in both TB_DONE and TB_DROPPED.

After any core reset, descriptor words are discarded until one with bit 0 set
arrives.

6. Register port
================

6.1 Handshake
-------------

The master raises ``reg_req`` with ``reg_addr``, ``reg_we`` and ``reg_wdata``
and holds them until ``reg_ack`` is high for one ``reg_clk`` cycle.
``reg_rdata`` is valid in that cycle. The master may raise ``reg_req`` again in
the following cycle. Every access is acknowledged, including those to unused
addresses, which read 0 and ignore writes.

6.2 Register map
----------------

The registers are given in the table below. Addresses are byte addresses.

==========  ===============  ======  =============================================
Address     Name             Access  Contents
==========  ===============  ======  =============================================
0x0000      ID               RO      0x454E_0001
0x0004      STATUS           RO      [0] busy, [1] mask commit pending,
                                     [7:2] descriptors in the queue, [8] core
                                     in reset
0x0008      ERROR            RW1C    [0] malformed, [1] unsupported, [2] length
0x000C      TB_DONE          RO      transport blocks completed
0x0010      CB_DONE          RO      code blocks completed
0x0014      TB_DROPPED       RO      transport blocks and malformed
                                     descriptors dropped
0x0040      MASK_DATA0..15   RW      staging register, word i holds bits
 ..0x007C                            32i + 31 to 32i
0x0080      MASK_COMMIT      WO      [5:0] row, [8] pair
==========  ===============  ======  =============================================

Unused bits, and reads of MASK_COMMIT, return 0. A descriptor is counted in
STATUS bits 7:2 until the front end has its parameters, and a DCI until its
payload has been taken. Counters wrap at 2\ :sup:`32`. TB_DONE counts a
transport block when its last beat enters the two-register output stage, and
CB_DONE counts a code block when its last bits enter the output packer, so both
can count ahead of the port. STATUS and the counters are sampled in the core
clock domain when the read is requested. STATUS bit 0 is high from the taking
of a descriptor until the last beat of its transport block has been
transferred, or until the block has been dropped. It can stay high for about
1,000 cycles after a turbo block's last output beat, because the turbo engine
finishes its encoding pass even when a short E has already been read out.

6.3 Polar masks
---------------

Mask row bit n set means that position u\ :sub:`n` is frozen. A block with
N up to 256 uses the low N bits of its row. A block with N = 512 uses rows
``mask`` and ``mask + 1``, which hold bits 0 to 255 and 256 to 511. A DCI
with N = 512 and ``mask`` = 63 is unsupported.
Software writes a mask into the staging register and then writes MASK_COMMIT.
A commit is acknowledged when the core takes it. A commit with pair set writes
staging bits 255:0 to the row and bits 511:256 to the next row (row 0 after
row 63). From the commit until the rows are written, STATUS bit 1 reads 1,
the front end pops no DCI descriptor, and the rows are written only after
every DCI already popped has read its mask. The mask that a DCI uses, and the
writes that wait for a pending commit, are given in section 7.

7. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
resource.

=============================================  =================================
Requests                                       Outcome
=============================================  =================================
Mask commit while a DCI using the row is       The DCI uses the new mask if the
queued                                         commit is acknowledged before the
                                               DCI's last payload beat is
                                               transferred, the old mask if the
                                               commit is requested after the
                                               DCI's first output beat, and
                                               either in between.
MASK_DATA or MASK_COMMIT write while a         The write is acknowledged once
commit is pending                              that commit's rows are written.
Register access while the core is in reset     Completes with no effect. ID reads
                                               its value, STATUS reads 0x100 and
                                               every other register reads 0.
Core reset during a register access            The access completes with read
                                               data 0.
Register-port reset during an access           The access is abandoned. The
                                               core finishes any staging write or
                                               commit it had taken.
Core reset during a commit                     The rows may be left unwritten, or
                                               one row of a pair written, and a
                                               staging write in flight may or may
                                               not take effect. Software repeats
                                               its commits after a core reset.
ERROR write-one-to-clear and a new error in    The new error stays set.
the same cycle
=============================================  =================================

8. Resets
=========

Each reset pin is synchronised by two flops in its own domain and then acts
synchronously. A reset of one domain alone leaves the other working. A core
reset also clears ERROR and the counters. A register-port reset keeps them,
and neither reset changes the mask staging register.

No port accepts a transfer while the logic behind it is in reset. During a core
reset ``desc_ready``, ``pld_tready`` and ``out_tvalid`` are low from the third
``clk`` edge after ``rst_n`` falls, and a transfer up to that edge is lost with
the transport blocks in flight. ``reg_ack`` is low during a register-port
reset. The minimum lengths are given in the table below and derived in the
specification.

==============  ======================================================
Reset           Minimum low time
==============  ======================================================
``rst_n``       16 ``clk`` cycles, and at least two ``reg_clk`` cycles
``reg_rst_n``   8 ``reg_clk`` cycles
==============  ======================================================

``reg_clk`` may stop between register accesses, but not from the start of a
core reset until two ``reg_clk`` cycles after it ends.
