==============================================================
outline-goals-1 : the outline goals on the signed-off layouts
==============================================================

The specification's limits now hold the outline fixed at RTL freeze as a goal
on the die area of each level: at most 5,668 um2 for the tile (50.220 x
112.860 um) and at most 105,386 um2 for the top (911.952 x 115.560 um). The
goals were judged on the layouts of signoff-top-10 (commit ``ed8d8f2``) with
``signoff run --only size,placement,goals`` on each level:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=23987 die_area_um2=5667.8 core_area_um2=5640.7 cell_area_um2=4070.6

   ERROR goals        1 of 2 items passed, 0 s
           error bench_vectors_per_kcycle: this run measured no figure bench_vectors_per_kcycle
   figures: synth_cells=6730 die_area_um2=1.0539e+05 core_area_um2=1.0484e+05 cell_area_um2=2083

The tile's goal passed at 5,667.8 um2. The top's die-area goal passed at
105,385 um2, and its throughput goal was not judged in this run, since
``--only`` left out the bench that measures it. Both goals are judged in full
by every complete sign-off run.
