===============================================================
rebuild-prep-1 : the top's flow for the next rebuild, first run
===============================================================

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

   second func ECO round         setup +116.2 ps, hold -2.1 ps before; 840 cells; hold +6.0 ps (unrouted);
                                 route of 1,681 nets to 0 violations, 41 minutes at 12 threads
   fill and final timing         func: setup +116.1 ps SS, hold +23.6 ps SS, +5.8 ps FF
                                 shift (flow's reading): hold -13.3 ps SS, -20.5 ps FF at act_data ports

The shift round's -113.5 ps before its repair is read on the nets that the
first func round changed, which have no wires yet and are missing from the
route's SPEF (the log's STA-1651 lines name the new hold buffers on the
scan_in and act_data nets); the signed-off layout's shift round read
-114.9 ps the same way. The final -20.5 ps of the flow's shift reading lies
on the act_data input ports, whose budgets the flow's shift session counts
from another register than sign-off (README, Known Weaknesses); sign-off's
shift mode reads +5.8 ps there. The fill stage found no V6 array to redraw,
since the grid now draws them at 78 nm, and the ECO found each of the 12
scan outputs already buffered by the stitch (34 port register clock buffers
only).

Sign-off of this layout (signoff-top-8, ``make signoff`` on the stored
stages at commit ``adb67a7``; the tile's sign-off in the same run passed,
27 checks):

.. code-block:: text

   SIGNOFF PASS whitby_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slack        setup 0.11608 ns act_data[48] to u_act_input.pin_data_q[48]; hold 0.005799 ns at FF
                chain_data[28] to u_act_input.entries[363] (both modes)
   ir           1.393 % on VDD, 1.3369 % on VSS (at most 2.5)
   power        184.7 mW on the workload, TT
   drc          221 of 1104 windows drawn, 258 rules
   record       cell_area_um2 2083, recorded as 2060.4 (within 41.2); setup 0.11608 against 0.11731

The project's checks in the same run, on the final layout:

.. code-block:: text

   check-clock-tree   tile pins spread 8.1 ps SS, 15.8 ps FF (limit 20); control - tiles -16.9 ps SS,
                      -6.2 ps FF (limit +/-30): CLOCK TREE PASS
   check-flat-timing  func SS setup +6.18 ps, func FF hold +4.94 ps (inside tiles), ports +6.16 ps FF,
                      hop +61.19 ps, stall +26.15 ps: FLAT PASS
   check-scan-top     268 chains, 69,506 flops on chains, 0 on none: SCAN PASS
   check-vt-top       15,100 cells, SLVT 1.0%, RVT 96.8%: VT PASS
   leakage (TT)       79.4 uW in total, estimate: LEAKAGE PASS
   floorplan, xcheck, scan-tile, vt-tile: PASS

The make run took 1 h 43 min of wall time, from the tile's sign-off and the shift
round's extraction to the end of the checks, beside another build on the
same machine.

signoff-top-9 ran every check again on the same layout with ``--record``
(commit ``e59cfe3``, 3 cores): SIGNOFF PASS whitby_top, 29 passed, the
record written to ``runs/signoff.csv`` (cell area 2083.0 um2, setup
0.116081 ns, hold 0.005799 ns, power 184.716 mW, wire 82,249 um) in place of
signoff-top-6's figures of the earlier layout.
