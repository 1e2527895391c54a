=============================================
First full pass of the base revision
=============================================

1. Run
======

The RTL and flow of commit COMMIT_FLOW were taken from synthesis to GDS with
``make final`` (two LDPC row units, eight flow threads up to the clock tree,
seven in detailed routing), and the whole sign-off ran on the result with
``make signoff``. From the clock tree on, timing repair loads the slow (SS)
and the fast (FF) corner with 10 ps of hold margin.

2. Stages
=========

The table below follows the design through the stages. Timing is at SS for
setup and FF for hold, with the flow's own parasitics (placement estimates up
to the clock tree, global-route estimates after it). Cell counts leave out
the 10,644 taps and the filler.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS
     - Hold WNS
     - Notes
   * - synthesis
     - 195,801
     - 23,517
     - 
     - 
     - 177,695 logic cells, 24,570 flops
   * - placement
     - 186,325
     - 24,799
     - 
     - 
     - 16 chains stitched, 22 floorplan checks pass
   * - clock tree
     - 200,730
     - 26,289
     - +0.3 ps
     - +9.1 ps
     - 9,571 hold buffers
   * - global route
     - 201,191
     - 26,325
     - +0.3 ps
     - 
     - no overflow, 20.4% of the routing resources, 441 hold buffers
   * - detailed route
     - 
     - 
     - 
     - 
     - 

3. Clock trees
==============

The register tree of ``clk`` reaches the flops between 393 and 469 ps at SS
with placement parasitics (mean 435 ps). The SRAM clock pins were taken off
the net before the tree and hung on it afterwards through buffer chains. The
first two attempts tapped the register tree near each macro and missed the
40 ps lead by 45 to 210 ps, because the tree's buffers near a macro are already
within about 50 ps of the mean. The chains now start at a tree buffer 60 to
200 ps ahead of the target, and their length is measured and corrected in up
to six passes::

   cts_post: pass 6 u_cb_buffer.u_bank_0.u_macro         clk   6 stages error -1.1 ps
   cts_post: pass 6 u_desc_queue.u_ram.u_macro           rclk  5 stages error +87.8 ps
   cts_post: pass 6 u_turbo.u_pingpong_1.u_macro         clk   1 stages error +21.7 ps

Eleven of the twelve pins end within 22 ps of the target, so those macros are
clocked 18 to 41 ps before the flops' mean. The descriptor queue's read clock
oscillated between two taps and ended 48 ps after the mean. The correction
assumes 18 ps a stage, which is too coarse where the tap's wire dominates.

The first clock-tree run also showed that ``scan_en`` timed at 1 GHz in the
flow left 7,615 endpoints failing by up to 164 ps on its buffer tree. It
switches only in shift mode, so the flow now leaves its setup to that mode
and keeps its hold.

4. Detailed routing
===================

The first detailed route, at ten threads, was stopped by the kernel's
out-of-memory killer 15 minutes in, at 39.9 GB, during the first pass. The
router's memory grows with its thread count on this design, so the run was
repeated at seven threads.

5. Sign-off
===========

6. What follows
===============

7. What was not run
===================
