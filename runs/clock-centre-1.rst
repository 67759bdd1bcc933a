======================================================================
clock-centre-1 : a clock tree balanced by its structure
======================================================================

The top's tree fed the tiles in pairs from a leaf driver in each odd
channel, with every tile's clock pin on its west edge. The even tile's pin
then lay a whole tile pitch from its driver and the odd tile's beside it, so
the routed tree spread the 16 pins by 38.8 ps at SS (top-eco-3, 34.3 ps on
the global route's estimate in rebuild-prep-1), and the first ECO round
balanced them with buffers at the pins. The port registers' clock buffers
came from the ECO too.

Change
======

The tile's clock pin moved to an M5 pin on the tile's vertical centre line,
at a height midway between two of the top's M6 strap pairs over the tile
(plan, section 11.3), so both tiles of a pair lie half a tile pitch from
their leaf driver and every branch of the binary tree has the same length
from the root to the pins (section 13). The ECO's tile clock balance was
removed, and the port registers' clock buffers moved into the tree stage.
The changed sections were reviewed against the requirements alone, and the
review's four findings and their answers are rows 16 to 19 of the design
review: the control region's branch starts at its own buffer beside the root,
and the trunk routes at twice the default width and spacing.

The tile rebuilt with the centre pin gave SIGNOFF PASS (28 checks, the
record within its 2%):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 168 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=4030.7 ... power_mw=11.231 period_ns=1 setup_slack_ns=0.005463 hold_slack_ns=0.005775
   SIGNOFF PASS whitby_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its tree now starts at the tile's centre: setup +5.5 ps at SS and hold
+5.8 ps at FF (+5.2 and +4.5 ps with the west pin), and 4,030.7 um2 of cells
(4,070.6 um2).

Attempts at global route
========================

Each attempt was judged by the clock tree check on the global route's
estimate (``make check-clock-tree-estimate``), spread of the 16 tile clock
pins at SS and FF and the control region against the tiles' registers:

========================================== ============= ============= ===============
Structure                                  Spread SS     Spread FF     Control, SS
========================================== ============= ============= ===============
west-edge pins (rebuild-prep-1)            34.3 ps
centre pins, one band for every level      14.6 ps       11.9 ps       +9.5 ps
each level on rows of its own (3 and 6     67.3 ps       55.3 ps       -29.8 ps
rows apart)
root and control branch one strap period   5.9 ps        5.2 ps        -9.4 ps
(5.4 um) from the lower levels
the same, double width on M6 and M7 only   9.6 ps        8.5 ps        -17.0 ps
========================================== ============= ============= ===============

With one band, the pairs matched within 0.1 ps, but the inner third-level
branches (channels 6 and 10) came 5 to 10 ps after the outer ones. Their
global-route guides held 39 to 48 um of M5 against 15 to 18 um on the outer
branches: they shared the M6 tracks at the pin height with the root's run
over the inner tiles and jogged around it. Rows of their own 0.8 to 1.6 um
apart lie within one or two routing cells, and the root's western run then
shared its rows with the control region's branch, which pushed the whole
western half 27 ps late. One strap period between the root, the control
branch and the lower levels kept every run on its own tracks.

The first detailed route of that structure stalled at 137 markers after 15
iterations, 123 of them "Rect Only" on M5 and 12 on M4: the trunk's double
width on M4 and M5 broke the kit's rectangle-only rule where the wide wires
met vias and pins. The route was stopped, and the double width and spacing
kept to M6 and M7, where the trunk crosses the tiles.

Routed tree
===========

The route with the double width on M6 and M7 reached 0 markers after 17
iterations. The clock tree check on the routed top before any ECO round
(``make check-clock-tree-routed``, extracted wires) reads:

.. code-block:: text

   clk arrival at the tile clock pins (ps)
   mean                        281.1         176.2
   min                         276.6         172.3
   max                         284.5         179.0
   spread                        7.9           6.7
   spread limit                 pass          pass   (at most 20 ps)
   control - tiles                               -4.0          -5.4
   furthest tile - control                       +7.4          +8.2
   match limit                                   pass          pass   (within +/-30 ps)
   CLOCK TREE PASS

=================================== ============== ==============
Routed tree, before any ECO round   SS             FF
=================================== ============== ==============
west-edge pins (top-eco-3)          38.8 ps
centre pins (this run)              7.9 ps         6.7 ps
control region against the tiles   -16.9 ps after  -4.0 ps at SS,
                                    the ECO         -5.4 ps at FF
=================================== ============== ==============

The pins of a pair lie within 0.6 ps of each other. What is left is a
gradient of 7.9 ps from tile 7 (284.5 ps) and tile 0 down to tile 15
(276.6 ps). The routed top's own timing before the ECO reads setup +83.5 ps
at SS and hold +2.6 ps at FF.

ECO rounds and sign-off
=======================

The three ECO rounds on the branch, still with the earlier models and the
30 ps of hold uncertainty at the tile clock pins, changed 1,881 cells (the
first func round, hold buffers), 9 cells (shift) and none (the second func
round). The routed and the final databases hold the same 379 cells on clock
nets, so no round added a clock cell. The final layout reads setup +83.5 ps
at SS and hold +3.3 ps at FF, and its clock tree check reads a spread of
7.9 ps at SS and 6.7 ps at FF, with the control region 3.9 and 5.4 ps before
the tiles' registers.

Sign-off of that top (``signoff run signoff/whitby_top.toml --record``,
run signoff-centre-1) failed:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 411 s
           fail port_skew/func/SS/clk: 0.064398 ns (at most 0.05), layer_table[66]$_SDFFE_PN0P_/CLK at 0.4628, mean 0.5272; 4 of 73 port registers over
   FAIL  drc          3 of 5 items passed, 856 s
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (660.34, 60.24) in whitby_top, ...
           fail rule/M7.W.3: 9 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (74.70, 60.27) in whitby_top, ...
   ERROR power        0 of 1 items passed, 212 s
           error run: macro.report: there is no file build/signoff/whitby_tile/report.json
   SIGNOFF FAIL whitby_top (not signed off): 24 passed; failed: power, ir, drc, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup +83.5 ps and hold +3.3 ps passed in both modes at every corner, as did
routing, LVS, equivalence and the gate-level runs. The three causes, each
for the next run of the branch:

- The trunk's double width on M6 and M7 is an even multiple of the layers'
  minimum width, which the kit's deck forbids (M6.W.3, M7.W.3). The rule must
  keep the default width (or an odd multiple) and widen only the spacing.
- Four port registers lie 64 ps before their mean at SS. The tree stage
  matched the port register groups on placement estimates, which read the
  tile pins at 418 ps against 281 ps on the routed wires, so its decisions
  do not hold on the route. The match must be made on a closer estimate of
  the clock wires, after the global route at the latest.
- Power, IR drop and the level check read the tile's sign-off report from
  ``build/signoff/whitby_tile``, which ``make signoff-tile`` writes; the
  tile's sign-off of this branch was written to another folder.

The branch is therefore not merged, and the layout of signoff-top-10 stays
the signed-off one.

With the other changes of this pass
===================================

The same tree with the measured tile models, the clock gates' Liberty
reading and the shift round of the main line (branch ``merge-test``) was
taken to global route twice:

- With the measured models, hold into the tiles is no longer hidden by the
  model, and the global route's hold repair found 3,392 endpoints and
  stopped on its cap of 20% of the instances (RSZ-0060, 5,166 buffers). With
  the cap at 50% it added 6,345 buffers and read setup +80.1 ps at SS and
  hold +9.7 ps at FF, with no overflow.
- With the trunk at the default width and twice the spacing on M6 and M7
  (the width fix for M6.W.3 and M7.W.3), the clock tree check on the global
  route's estimate failed: the tile pins spread 26.8 ps at SS and 22.9 ps at
  FF, and every pin arrives about 50 ps later than in the branch's run
  (381 to 408 ps at SS), while the control region stays within 2.7 ps of
  the tiles' registers.

The width fix alone, on the branch's earlier models (1,605 hold buffers at
global route), gave a spread of 11.4 ps at SS and 10.3 ps at FF, with the
pins at 382 to 394 ps at SS. So the default width costs about 40 ps of
insertion and 2 ps of spread against the double width. The rest of the
26.8 ps comes with the 6,345 hold buffers of the measured models, and the
next attempts keep those buffers off the trunk's rows and tracks, or give
the trunk an odd multiple of the width (3x).
