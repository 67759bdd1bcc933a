==================================================================
top-rebuild-1 : the top laid out around the clock-gated tile
==================================================================

The clock-gated tile (signoff-tile-6) is 45.792 um wide against 50.220 um,
so the top was built again from synthesis in the stored build folder, with
the tile's final views, on 8 threads and the detailed route on 12.

1. Floorplan and Global Route
=============================

The floorplan follows the tile's LEF: channels of 5.184 um, a tile pitch of
50.976 um and a die of 842.940 x 115.560 um (7.29:1) against 911.952 x
115.560 um. The global route has no overflow on any layer (2.7% of the
resources in use) and the flow's estimate reads setup +111.1 ps at SS and
hold +9.1 ps at FF.

The clock tree check on the global route's estimate
(``make check-clock-tree-estimate``) passed:

.. code-block:: text

   clk arrival at the tile clock pins (ps)     SS        FF
   spread                                      18.6      16.3   (at most 20 ps)
   control - tiles                             -0.1      +0.3   (within +/-30 ps)
   CLOCK TREE PASS

2. Detailed Route
=================

The detailed route ran its 30 iterations in 2 h 3 min on 12 threads and
ended with one marker, an M3 spacing between a signal net and VSS in the
control region (x = 9.9 um, y = 77 um), where the grid's stacked vias to the
first M7 strap cross every row. From the seventh iteration on the count
moved between 1 and 11 and did not converge. The ECO's routing round takes
up every signal net named by a remaining marker, removes its wires and
routes it again on its guides.

3. Clock Tree Before Any ECO Round
==================================

The clock tree check on the routed database and its extracted SPEF
(the commands of ``make check-clock-tree-routed``) passed the limits and
missed the aim of 10 ps:

.. code-block:: text

   tile   driver        SS       FF
   0      clock_4_1     271.8    171.0
   3      clock_4_3     272.9    171.8
   7      clock_4_7     266.6    167.0
   11     clock_4_11    259.5    160.8
   15     clock_4_15    253.3    155.2
   spread               19.8     16.9    (at most 20 ps)
   control - tiles      +1.6     +0.4    (within +/-30 ps)
   CLOCK TREE PASS

The pins arrive earlier from west to east. At each branch point of the
trunk's second and third levels the western branch is the later one, by 7
to 10 ps, and tiles 0 to 3 lie 19 ps behind tiles 12 to 15 at SS. The trunk's geometry is
symmetric about its root, so the difference lies in the routed wires. The
status wires (``rst_n``, ``stall``, ``hold_req``, ``cb_full``) leave the
control region at the west end and reach every tile's west edge at mid
height, the clock pin's height, so the trunk's rows there are most crowded
at the west end and thin out eastward. Moving the tile's status pins off
the clock pin's height is the change that the README's weaknesses name,
and it has not been made in this layout.

The routed SPEF at SS (``5_2_route_SS.spef``) shows where the western
branches lose time. Every branch of a level spans the same half-perimeter
(203.9, 102.0 and 51.2 um), but the western nets carry more coupling and
more resistance:

================ ============ ============ ============ ============
Net              Total (fF)   Coupling     R (ohm)      Tiles
================ ============ ============ ============ ============
clock_2_4        22.1         2.2          3,222        0 to 7
clock_2_12       20.9         0.1          3,110        8 to 15
clock_3_2        13.4         3.3          2,062        0 to 3
clock_3_6        11.6         2.2          1,773        4 to 7
clock_3_10       10.7         0.0          1,735        8 to 11
clock_3_14       10.7         0.0          1,814        12 to 15
================ ============ ============ ============ ============

Coupling falls from west to east as the status wires thin out, and the
westmost third-level net also runs 16% more resistance than its twin, which
points to detours where the rows are most crowded. Both follow the status
wires, so moving the tile's control pins off the clock pin's height is
taken as the fix. It is to be judged on the clock tree check of the next
layout, global route and routed.

4. ECO Rounds and Final Layout
==============================

The three ECO rounds changed few cells and added no clock cell. The shift
round took up the one remaining marker's net (``net3697``), removed its
wires and routed the 32 nets left without wires to no violation.

=============== ======= ============= ============ ============ ==========
Round           Mode    Cells changed Nets routed  Hold before  Violations
                                      again                     after
=============== ======= ============= ============ ============ ==========
5_3_eco_func    func    10            20           +4.0 ps      1
5_3_eco         shift   7             12           -51.9 ps     0
5_4_eco         func    5             10           +5.7 ps      0
=============== ======= ============= ============ ============ ==========

The flow's final timing reads setup +123.2 ps at SS and hold +6.5 ps at FF
in func, and setup +768.7 ps at SS and hold +6.5 ps at FF in shift. The
clock tree check on the final database passed with the same pin spread as
before the ECO rounds (19.8 ps at SS, 16.9 ps at FF) and the control region
+1.9 ps (SS) and +0.6 ps (FF) from the tiles' registers.

The first sign-off run stopped its IR check with an error, because the bump
feed points in the sign-off configuration were still those of the 911.952 um
strip (a point at x = 865.039 um lies on no wire). ``make top-bumps`` wrote
them again for the new outline (24 x 3 bumps, 360 points a rail), and the
run was started again.

5. Sign-off
===========

The second run (record-top-2, ``signoff run signoff/whitby_top.toml
--record`` at commit ``99944c0``) passed every check that it ran and wrote
the top's new figures to ``runs/signoff.csv``, since the recorded ones were
release 1.0's:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  power        4 of 4 items passed
         note: each whitby_tile counts with the 7.524 mW of its own run
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 360 points of power.sources; ...
   PASS  drc          3 of 3 items passed
         note: the deck ran on 204 of the die's 1020 windows; --seed draws others
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whitby_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against release 1.0 (release-1) are below.

============================== ====================== ======================
Figure                         release-1              record-top-2
============================== ====================== ======================
power at TT, workload          183.28 mW              124.77 mW
tiles (16 x own run)           179.70 mW              120.38 mW
top's own cells                3.58 mW                4.38 mW
setup, SS (func)               +111.82 ps             +123.23 ps
hold, FF (both modes)          +5.61 ps               +6.52 ps
hold, SS (both modes)          +32.11 ps              +31.14 ps
static IR drop (worst rail)    1.38%                  1.31%
die area                       105,385 um2            97,410 um2
top's cell area                1,946.0 um2            2,058.8 um2
placed cells (top's own)       13,261                 14,791
wire length                    79,719 um              77,973 um
============================== ====================== ======================

The slice meets the specification's goal of at most 156 mW at 124.77 mW.
The top's own cells draw 0.80 mW more than in release 1.0. The tally's
breakdown puts it in the hold buffers (4,412 against 2,891, 0.90 against
0.34 mW) and the port buffers (1.06 against 0.82 mW), and the cause of the
extra hold repair was not traced in this run.

A third run at commit ``a3f138f`` (signoff-top-11), with the new record
compared, gave SIGNOFF PASS whitby_top with every check, 30 passed, and the
same figures.

6. Not Run
==========

The project's checks on this layout
(scan shift of the top, flat timing, the model timing check with the new
views, the tallies, Vt and leakage of the top) and the release run from a
clean checkout were not run. The top's Liberty models of this layout were
still being measured when the run ended.

