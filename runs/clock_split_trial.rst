=====================================
Clock-tree net splitting, a trial
=====================================

1. Cause
========

The routed tree of run ``second_pass_spread`` had 280 tree pins over the
project's 60 ps clock-slew bar at TT and three register clock pins over
sign-off's 60 ps (runs/second_pass_spread.rst). The placed database of the
third pass (runs/third_pass_place.rst, commit c7528e9) was given the tree
alone (``clock_tree_synthesis`` with the flow's arguments and the M5 wire
model, one thread), and every clock net was timed on the M5 estimate at the
slow corner. The worst nets are the upper levels of the gated trees and
some register-tree branches:

.. code-block:: text

   worst sink slew  net                                       buffer sinks  span (um)
   113.1 ps         clknet_2_2_0_u_rate_matcher.fill_clk      12            36 x 105
    91.3 ps         delaynet_23_clk                            4            108 x 64
    84.8 ps         clknet_7_79__leaf_clk_regs                 6            15 x 136
    76.6 ps         clknet_2_1_0_u_rate_matcher.fill_clk      16            34 x 24
    68.0 ps         clknet_2_0_0_u_ldpc.u_column_fifo...      11            87 x 63

22 of 3,920 clock nets were over 60 ps, and 71 buffer inputs.

2. Trials
=========

Each trial ran on the same tree. The tree builder's own arguments were tried
first, and then a script that splits a slow net after the tree: the driver
keeps the nearer half of its sinks and a clone of it, fed from the same net
and placed at the centre of the other half, takes those.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffer inputs over 60 ps
     - Worst (ps)
     - Nets over 60 ps
   * - the flow's tree
     - 71
     - 122.5
     - 22
   * - ``-distance_between_buffers 40 -branching_point_buffers_distance 20``
     - 61
     - 137.6
     - not timed
   * - ``-sink_clustering_size 12 -sink_clustering_max_diameter 30``
     - 120
     - 142.8
     - not timed
   * - ``-sink_clustering_levels 2``
     - 71
     - 122.5
     - not timed
   * - split, any tree buffer, clock gates made ICGx5 (five rounds)
     - not timed
     - 146.3
     - more than 30
   * - split, only buffers fed by a tree buffer (five rounds)
     - not timed
     - 130.8
     - 22

Splitting moves the load up the tree. Each clone is one more sink on its
parent net, and the roots of the gated trees, whose sinks span 100 to 160 um
because the gated flops lie spread over the L, became the slowest nets
(``clknet_0_clk`` 130.8 ps with five buffers over 75 x 163 um). With the
clock gates made stronger, a clone below a gate lengthened the gate's own net
instead. The worst setup skew that ``report_clock_skew`` gave rose from
313.9 ps to 362.2 ps in the first form and fell to 299.4 ps in the second.

3. Result
=========

No trial cut the slow nets, so none went into the flow, and the script was
not kept. The cause lies in where the gated flops are placed and how deep the
gated trees are, which the splitting does not change. The remedies left are
to place each gate's flops together (a region for each gated group) or to
build the upper levels of the gated trees with more levels. Neither was
tried. The clock-slew items stay open in ``signoff/pending``.
