===========================================================
rebuild-prep-1 : the top's flow for the next rebuild, first run
===========================================================

Branch ``rebuild-prep`` moves three fixes of the signed-off layout's ECO and
fill stages into the flow: the grid draws the M2-to-M7 via stacks at a 78 nm
cut pitch, the stitch buffers each of the top's 12 scan outputs beside its
chain's last flop, and the global route reads the constraints first, so
that it finds the 367 clock nets and keeps them on M4 to M7. The ECO's tile
clock balance and slew repair move into the first func round (commit
``9d19acd``), so that two routed rounds follow the route in place of three.

The run started from the tile's views and the top's synthesis of the signed-off
layout and rebuilt the top from the floorplan on.

.. code-block:: text

   floorplan to global route     7.5 minutes at 8 threads
   global route                  setup +73.9 ps SS, hold +9.4 ps FF (flow's estimate)
   clock tree, estimate          tile pins 34.3 ps apart at SS, 32.3 ps at FF (check-clock-tree-estimate)
   detailed route                5027, 890, 715, 42, ... 1 violations, 0 after 30 iterations, 107 minutes at 12 threads
   first func ECO round          hold -17.9 ps before; tile clock pins 38.8/34.5 ps -> 1.8/10.3 ps predicted
                                 (16 buffers); 1,817 cells added or resized; setup +128.8 ps, hold +6.1 ps (unrouted)

   shift ECO round               hold -113.5 ps before (flow's shift reading), 9 cells, +8.6 ps after;
                                 route of 3,626 nets: ... 204, 1, 0 violations, 31 minutes at 12 threads

The shift round's -113.5 ps is read with the flow's shift constraints,
whose port budgets count from another register than sign-off's, and its
cause has not been read yet. Not run yet: the second func round, fill,
GDS, the views, sign-off and the project's checks on this layout.
