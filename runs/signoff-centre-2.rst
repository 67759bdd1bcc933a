======================================================================
signoff-centre-2 : sign-off of the centre-pin tree with the measured models
======================================================================

Both levels of branch ``merge-test`` at commit ``c4fed3d`` were signed off
on the layout of clock-centre-2, built stage by stage in a stored build
folder (not from a fresh clone): the tile of clock-centre-1 with the main
line's changes, and the top from the tree stage on with the changes of
clock-centre-2. The tile's run was started by ``make signoff`` and wrote its
report where the top's levels check reads it.

Tile
====

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed, 244 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=4030.7 ... power_mw=11.231 period_ns=1 setup_slack_ns=0.005463 hold_slack_ns=0.005775
   SIGNOFF PASS whitby_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
===

The first run of the top passed every check but the record, since the
layout has 6.6% less cell area and 3.1% less wire than the signoff-top-10
layout that ``runs/signoff.csv`` held:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 538 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 1946, recorded as 2083 (within 41.7)
           fail wire_length_um: 79719, recorded as 82249 (within 1.64e+03)
   SIGNOFF FAIL whitby_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The layout changed by design (fewer hold buffers, a new trunk), so the top
was run again with ``--record``, which writes this layout's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed, 442 s
   PASS  ir           2 of 2 items passed, 321 s
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1946 wire_length_um=79719 power_mw=183.28 period_ns=1 setup_slack_ns=0.11181 hold_slack_ns=0.005613 ...
   SIGNOFF PASS whitby_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against the signoff-top-10 layout are below.

============================== ================== ==================
Figure                         signoff-top-10     signoff-centre-2
============================== ================== ==================
setup, SS                      +116.1 ps          +111.8 ps
hold, FF                       +5.8 ps            +5.6 ps
hold, SS                       +23.6 ps           +32.1 ps
port registers, clk, SS        within 50 ps,      23.6 ps, from the
                               with ECO buffers   flow's own buffers
top cell area                  2,083 um2          1,946 um2
power                          184.7 mW           183.3 mW
wire length                    82,249 um          79,719 um
static IR drop, VDD            1.39%              1.38%
tile pins, routed, before ECO  38.8 ps            11.7 ps
cells added to clock nets by   buffers at the 16  none (385 before
the ECO                        tile pins          and after)
============================== ================== ==================

Project checks
==============

``make signoff`` then ran on the same build folder to its end without an
error. Beside the sign-off of both levels, whose top run now compared the
new record (``PASS  record  17 of 17``, ``SIGNOFF PASS whitby_top: 30
passed``), it ran the project's own checks, which all passed: the scan
shift of both levels (every chain bit by bit), the four-state reset check,
the idle gate check (12 runs), the Vt mix and leakage of both levels, the
floorplan checks of both levels, the clock tree check on the routed and the
final top (11.7 ps and 9.7 ps, control region +6.3 and +2.5 ps), flat
timing (setup +5.46 ps at SS and hold +5.82 ps at FF, both inside the
tiles), the model timing check on the new views (``MODEL PASS``, the top's
models within -0.04 ps of flat timing on setup at SS), and the tally of each
level. ``make ci`` ran from a clean clone of the branch at ``c4fed3d`` with
an empty HOME to its end without an error.

The layout was built stage by stage from stored databases, not from a fresh
clone, so this run stands for neither the clean rebuild nor the release.
