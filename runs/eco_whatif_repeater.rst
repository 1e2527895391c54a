==============================================================
ECO readiness (R7): repeaters on the base's out_tready net
==============================================================

1. Question
===========

``make eco-whatif`` on the signed-off base (the final database of run
``sixth_pass`` after repair rounds 1 to 6, commit b9225ec) gives 298.6 ps of
setup at SS on the output stream against the 350 ps of review finding R7,
at ``out_tready``. The path, from ``build/eco_whatif/base_slow.log``:

.. code-block:: text

   400.0  883.6 v input external delay
    12.8  896.4 v out_tready (in)
    25.9  922.3 v wire44324/Y (BUFx12f_ASAP7_75t_L)
    85.4 1007.7 v wire18730/Y (BUFx12f_ASAP7_75t_SL)
    19.8 1027.5 v rebuffer29432/Y (BUFx6f_ASAP7_75t_SL)
    18.2 1045.7 v _269410_/Y (AO21x1_ASAP7_75t_SL)
    36.5 1082.1 v _269411_/Y (OA211x2_ASAP7_75t_SL)
         1082.3 v u_output_stage.g_group[0].group_select_b$_SDFFE_PP0P_/D
   capture clock at the flop 432.3 ps, against 483.6 ps at the reference register

The pin sits on the notch's inner edge at (208.7, 237.6) um, its repeater
``wire44324`` at (205.7, 191.7) um, and ``wire18730`` beside the output stage
at (282.0, 142.3) um: the net between the two repeaters spans 126 um in x
and y, and the 85.4 ps stage is mostly its wire. The trial asks whether
repeaters on that net recover the 51.4 ps that R7 misses by.

2. Run
======

``flow/eco_whatif_repeater.tcl`` (commit of this record) on the same
database, at SS with the base's SPEF for every other net and the trial's
nets estimated from placement, as ``flow/eco_whatif.tcl`` does for moved
nets; nothing was written back:

.. code-block:: text

   TRIAL_COUNT=1 TRIAL_CELL=BUFx12f_ASAP7_75t_SL openroad -no_init -exit -threads 2 flow/eco_whatif_repeater.tcl
   TRIAL_COUNT=2 TRIAL_CELL=BUFx12f_ASAP7_75t_SL ...
   TRIAL_COUNT=1 TRIAL_CELL=BUFx16f_ASAP7_75t_SL ...

3. Results
==========

===============================  ================  ====================
Trial                            out_tready, SS    against the estimate
===============================  ================  ====================
net estimated, no repeater       302.0 ps          --
1 x BUFx12f at (243.9, 167.0)    307.7 ps          +5.7 ps
2 x BUFx12f, evenly              299.8 ps          -2.2 ps
1 x BUFx16f at (243.9, 167.0)    304.7 ps          +2.7 ps
===============================  ================  ====================

The estimate of the unchanged net (302.0 ps) lies 3.4 ps above the
extraction (298.6 ps). One repeater gains 5.7 ps and a second one loses
it again: on 126 um the wire's delay is still close to linear in length, so
a repeater saves little more than its own delay. The miss of 51.4 ps is
the distance from the base pin to the output stage (about 170 um on the
two axes, 185.9 ps from the pin to the flop's input) and the capture clock,
which reaches the output stage's flops 51.3 ps before the reference
register that the port budget counts from. Neither is changed by
buffering. The first would need the output stage placed beside the base
pins, away from the ECO's pins on the east edge below the notch, and the
second a later clock at the output stage's flops, which changes the port
register spread that sign-off holds to 50 ps (39.1 ps on this database).
Neither was tried on the signed-off base, and the repeater was not put into
it.
