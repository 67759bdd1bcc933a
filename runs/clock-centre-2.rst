======================================================================
clock-centre-2 : the centre-pin tree with the measured models
======================================================================

The centre-pin tree of clock-centre-1 routed within 7.9 ps at SS, but its
sign-off (signoff-centre-1) failed on the trunk's double width, four port
registers 64 ps early, and the tile report's folder. With the trunk at the
default width and twice the spacing, and with the measured tile models of
the main line, the global route's estimate then spread the tile pins
26.8 ps at SS and 22.9 ps at FF (branch ``merge-test``).

Cause of the spread
===================

A trace of each tile pin's clock path on the global route's estimate put
the spread in the trunk's wires. The guides of the third-level net in
channel 10 ran one branch on M6 at 66.4 um and the other at 35.1 um, 25 um
below the pin height, with 67 um of M5, where the same branch in channel 6
stayed at the pin height:

.. code-block:: text

   clock_3_10   M5 67.3 um   M6 rows 35.06, 66.41
   clock_3_6    M5 12.5 um   M6 rows 56.14, 60.70
   clock_2_4    M5 39.9 um   M6 rows 66.41, 75.53

M6 carried 3.7% of its capacity and M7 0.02% (GRT-0096), so the detours
were not congestion. The global route derated every layer from M2 to M7 by
25%. A run at twice the spacing takes two M6 tracks, and the routing cells
near the pin height, between the top's M6 strap pairs over the tiles, are
shared with the status wires' repeater nets, so under the derate the
trunk's runs found no room and left the row. The same database, routed
again in a scratch session with only the derate changed:

====================================== ============= ==============
Global route (scratch, same database)  Spread SS     Mean pin, SS
====================================== ============= ==============
M2 to M7 at 25% (the flow's)           26.8 ps       393.5 ps
every layer at 0%                      14.2 ps       375.9 ps
M2 to M5 at 25%, M6 and M7 at 0%       6.5 ps        373.9 ps
M2 to M5 at 20%, M6 and M7 at 0%       6.3 ps        373.7 ps
M2 to M5 at 30%, M6 and M7 at 0%       6.5 ps        373.9 ps
M2 to M5 at 25%, M6 and M7 at 10%      24.9 ps       389.6 ps
trunk without its spacing rule         52.3 ps       407.1 ps
PDN shapes on M6 in the channels       26.8 ps       393.5 ps
removed (25%)
====================================== ============= ==============

Changes
=======

- The global route keeps the whole capacity of M6 and M7 and derates M2 to
  M5 by 25%, as before.
- The tree stage judges the control region's balance and the port
  registers' chains on a global route of the whole top, with the routing
  stage's layers and adjustments, instead of placement estimates. Each new
  clock buffer's nets are routed incrementally. The buffers are made in the
  database, since the resizer's ``insert_buffer`` stops on EST-0104 with
  the global route's parasitics after such edits. A placement estimate
  ahead of each global route estimate clears the nets that the edits mark
  invalid.
- The balance took each tile pin's late arrival, while the control
  region's mean, the tile's latency and sign-off take each register midway
  between early and late. It now takes the pins midway too.
- A port register chain ends within the tolerance of 15 ps or half its last
  buffer's delay, whichever is wider. The tree stage's hold repair may add
  buffers up to 50% of the instances, as the global route's does.
- The changed paragraphs of plan section 13 were reviewed given only the
  requirements and the changed sections. Findings 20 to 22 of the design
  review are three minor faults in the text, all corrected there.

Tree stage and global route
===========================

The tree stage reads, on its global route (``cts_summary.txt``):

.. code-block:: text

   tile clock pins, mean SS             373.9 ps
   control registers, mean SS           638.7 ps
   tile internal latency                250.0 ps
   delay buffers on the branch              3
   port register clock buffers             12
   port registers - mean, SS            -23.1      +9.4 ps
   port registers - mean, FF            -13.1      +5.0 ps

The tree stage's hold repair added 1,808 buffers (1,253 endpoints) and the
global route's 1,436 more (1,168 endpoints), 3,244 in all against 6,345 when
the tree stage repaired on placement estimates. The global route reads
setup +97.3 ps at SS and hold +9.2 ps at FF with no overflow, and the clock
tree check on its estimate (``make check-clock-tree-estimate``) passes:

.. code-block:: text

   spread                        6.5           6.7
   spread limit                 pass          pass   (at most 20 ps)
   control - tiles                              +16.8         +11.3
   match limit                                   pass          pass   (within +/-30 ps)
   CLOCK TREE PASS

Fresh global routes of the tree stage's and the stitch's databases in a
scratch session, without the routing stage's pin access, spread the pins
16.3 and 22.4 ps at SS: four leaf nets there climbed to M6 at 75.5 um over
the inner tiles. The tree's balance therefore still rests on the global
router keeping the trunk on its rows, and only the clock tree check on the
routed top shows whether it did.

First route
===========

The route reached 0 markers after 18 iterations in 80 minutes at 12
threads. The clock tree check on the routed top before any ECO round
(``make check-clock-tree-routed``, extracted wires) passes:

.. code-block:: text

   spread                       11.7           9.7
   spread limit                 pass          pass   (at most 20 ps)
   control - tiles                               +5.9          +2.5
   furthest tile - control                      -11.6          -7.2
   match limit                                   pass          pass   (within +/-30 ps)
   CLOCK TREE PASS

The control region moved 10.9 ps earlier against the tiles from the
estimate to the routed wires (8.8 ps at FF), and the pins 100 ps earlier.

The port registers read on the routed wires in a scratch session, with the
same search for port paths as the tree stage, found 75 port registers where
the tree stage had matched 68, and four of them 61 to 66 ps before the top's
mean of 526.9 ps at SS:

.. code-block:: text

   early 460.49 {layer_table[125]$_SDFFE_PN0P_/CLK}
   early 464.85 {u_config_core.snap_armed_q$_SDFF_PN0_/CLK}
   early 465.35 {layers[31]$_SDFFE_PN0P_/CLK}
   early 466.19 {layers[7]$_SDFFE_PN0P_/CLK}

``snap_armed_q`` drives ``scan_out256_buffer``: the stitch, which runs after
the tree stage, makes the first and last register of each chain port
registers, and the tree stage cannot see them. The same four-register miss
failed signoff-centre-1, where it had been put down to placement estimates.
That route was not taken further.

Second global route
===================

The global route stage now matches the port registers again after its first
route (``flow/top/port_clock.tcl``), with the same rule, before its repair.
The groups that the tree stage had matched get a buffer only if they lie
outside the tolerance. It added seven buffers, two each on the leaves of
the chain ends:

.. code-block:: text

   port registers on clknet_leaf_24_clock_control_0_regs: 2, 2 buffers, 577.8 -> 650.0 ps against 640.5 ps
   port registers on clknet_leaf_23_clock_control_0_regs: 1, 2 buffers, 579.6 -> 652.0 ps against 640.5 ps
   port registers on clknet_leaf_2_clock_control_0_regs: 1, 2 buffers, 575.7 -> 647.4 ps against 640.5 ps
   port registers                          76
   port registers - mean, SS            -13.5     +23.9 ps
   port registers - mean, FF             -8.1     +12.6 ps

The global route again reads setup +97.3 ps at SS and hold +9.2 ps at FF,
and its clock tree estimate spreads the pins 6.5 ps at SS and 6.7 ps at FF
with the control region +17.2 ps after the tiles' registers.

Second route
============

The route reached 0 markers after 17 iterations in 70 minutes at 12
threads. The clock tree check on the routed top before any ECO round:

.. code-block:: text

   spread                       11.7           9.7
   spread limit                 pass          pass   (at most 20 ps)
   control - tiles                               +6.2          +2.6
   furthest tile - control                      -11.9          -7.3
   match limit                                   pass          pass   (within +/-30 ps)
   CLOCK TREE PASS

The port registers on the routed wires, read as after the first route, now
lie within the window at both corners:

=========== ============ ================= =================
Corner      Top's mean   Earliest          Latest
=========== ============ ================= =================
SS          527.2 ps     511.3 ps (-15.9)  551.4 ps (+24.2)
FF          310.2 ps     300.7 ps (-9.5)   322.8 ps (+12.6)
=========== ============ ================= =================

Against clock-centre-1, whose trunk ran at twice the width on M6 and M7,
the pins spread 11.7 ps at SS against 7.9 ps, within the check's 20 ps but
above the design's aim of 10 ps, and arrive 10 ps earlier (270.9 ps
against 281.1 ps).
