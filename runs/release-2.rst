====================================================================
release-2 : release 1.1, both levels rebuilt from a clean checkout
====================================================================

Release 1.1 is commit ``a79702b``. A fresh clone of ``5f3269e``, with
``build/`` pointing at an empty folder, started

.. code-block:: text

   make -j2 -k signoff SIGNOFF_FLAGS=--release

on the machine of release-1 (15 cores, 48 GiB). The run rebuilt the tile
from synthesis to GDS and its views, ran ``signoff run --release`` on the
tile, rebuilt the top from synthesis through its route, its ECO rounds,
fill, GDS and views, and ran every check of the project's own: scan shift
of both levels, the four-state reset check, the idle and clock gate checks,
Vt mix and leakage of both levels, the floorplan checks, the clock tree
check on the routed and the final top, flat timing, the model timing check
and the tally of each level.

Its first start (13:10:44, without ``-k``) was stopped at the tile's global
route, so that a failing sign-off of one level would not stop the rest, and
started again at 13:17:13 with ``-k``. The tile's ECO then repaired hold to
its new margin of 9 ps, and Vt recovery, reading setup with SS and FF in
one session, saw +4.4 ps against its floor of 5 ps and swapped no cell,
while SS alone read +7.8 ps. Commit ``8e37b15`` makes Vt recovery read SS
alone, as sign-off does, and the run was stopped at the tile's timing
models and started again at 13:54:17 on that commit. Each start kept every
stage whose inputs had the same content, so the tile was redone from its Vt
recovery stage on, and nothing else.

The tile's first sign-off failed only on the record check, because its
wire length had moved from 114,334 um to 118,251 um (the check allows 2%).
record-tile-3 wrote the new figures (SIGNOFF PASS whitby_tile, 27 checks,
record not compared) and commit ``146cd66`` holds them. The tile's sign-off
was then run again with ``--release`` at that commit, as the make target
runs it. The third start built the top through its
detailed route, and the top's shift ECO round then stopped with DRT-1231 on
``u_act_input.entries[341]$_DFF_P_/SE``, a net joined on that pin at a
global-route cell edge. Commit ``a79702b`` gives the top's ECO the tile's
step for such nets. A fourth start at 16:13:04 ran ``make -j2 -k top-gds
top-abstract``, since the make of ``signoff`` had queued the tile's sign-off
and the project checks ahead of the ECO, and redid the top from its ECO on.
The tile's ``--release`` sign-off was run again at ``a79702b`` (SIGNOFF PASS
whitby_tile, 28 checks, record compared). The top's first sign-off ran with
``--record`` (record-top-3), because its cell area had moved 7.4% from the
recorded figure with 2,068 fewer hold buffers, and commit ``7f4b14f`` holds
its figures. The top's ``--release`` sign-off at that commit then gave
SIGNOFF PASS whitby_top (30 checks, record compared). The top's scan shift check ran by its own command
lines, as make runs them, while the views were written, and the top's other
project checks, the model timing check and the tallies ran by make on the
same build afterwards (``make -j3 -k check-vt-top check-leakage-top check-floorplan-top
check-clock-tree check-flat-timing``, then ``make -j2 -k check-model-timing
tally``).

The commits between ``8e37b15`` and ``a79702b`` change the README, the
specification's text, the integration notes, the run records, the recorded
figures and the layout pictures, nothing that the build reads.

Timeline
========

.. code-block:: text

   13:10:44  first start (fresh clone of 5f3269e, empty build folder)
   13:17:13  second start with -k, from the tile's global route
   13:34:52  tile ECO: 618 cells changed (615 hold buffers), 23 nets joined on a pin
             routed again, 0 router violations
   13:54:17  third start at 8e37b15, from the tile's Vt recovery
   13:56:10  Vt recovery at SS: 2,218 cells back to RVT, setup +7.8 -> +5.3 ps
   13:59     tile GDS; 14:03 Liberty at SS, TT and FF
   14:03     top floorplan; 14:17 tree stage (874 hold buffers); 14:26 global route
             (1,458 hold buffers, setup +105.9 ps SS, hold +9.9 ps FF)
   14:13:35  SIGNOFF FAIL whitby_tile: 27 passed, failed: record (wire length)
   14:33:39  record-tile-3: SIGNOFF PASS whitby_tile, record written
   15:41:40  top detailed route, 0 violations (12 threads, 1 h 15 min)
   15:51     clock tree check on the routed top: tile pins 3.2 ps SS, 2.7 ps FF
   15:57:38  top shift ECO round stopped with DRT-1231; make exit 2
   16:13:04  fourth start at a79702b: make -j2 -k top-gds top-abstract
   16:13:41  first func ECO round: 4 cells changed, 8 nets routed again
   16:38:57  tile --release sign-off at a79702b; 16:58:03 SIGNOFF PASS whitby_tile, 28 passed
   16:58:14  shift ECO round: 6 cells, 13 nets joined on a pin routed again, 0 violations
   17:45:45  second func ECO round: 2 hold buffers, 0 violations; 17:46 final database
   17:47     GDS, LEF, SPEF and SDC views; 18:11 Liberty at SS and TT; 18:31 at FF
   17:51:54  record-top-3 (--record); 18:17:56 SIGNOFF PASS whitby_top, 29 passed
   18:03:41  scan shift of the top: SCAN PASS, 268 chains
   18:25:04  top --release sign-off at 7f4b14f; 18:50:09 SIGNOFF PASS whitby_top, 30 passed
   18:31     views make exit 0; project checks of the top and flat timing (FLAT PASS)
   18:56:14  model timing check (MODEL PASS) and tallies; make exit 0

Sign-off
========

Both levels ran with ``--release``, which applies the release bars and
fails any open item. ``signoff/pending`` is empty. The top's three ECO
rounds added 4, 6 and 2 hold buffers and no clock cell, and the tile's ECO
added 615 hold buffers and resized 4 cells.

.. code-block:: text

   whitby_tile (a79702b, 16:38:57 to 16:58:03)
   PASS  slack        30 of 30 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed          (VDD 0.39%, VSS 0.38%, at most 0.5)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 60 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
         note: survivor 6 (all): u_weight_port.g_entry[0].u_write_gate clock inverted
         note: survivor 99 (control): tile_control.sv:94 stuck at 1 (MAC row idle gate)
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS whitby_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   whitby_top (7f4b14f, 18:25:04 to 18:50:09)
   PASS  slack        30 of 30 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed          (VDD 1.29%, VSS 1.34%, at most 2.5)
   PASS  clocks       16 of 16 items passed        (port registers 22.1 ps SS, 12.1 ps FF)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 204 of the die's 1020 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS whitby_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project Checks
==============

.. code-block:: text

   XCHECK PASS
   CLOCK GATES PASS: 12 runs
   IDLE GATES PASS: 12 runs
   FLOORPLAN PASS            tile 58.0% at floorplan, 16 chains of 261 or 262 flops;
                             top channels 5.184 um, 268 chains
   SCAN PASS                 tile 16 chains; top 268 chains, 69,506 flops, bit by bit
   VT PASS (SLVT at most 32%, RVT at least 35%)      tile SLVT 0.5% RVT 99.0%
   VT PASS (SLVT at most 32%, RVT at least 35%)      top  SLVT 1.2% RVT 96.2%
   LEAKAGE PASS              tile 13.96 uW before and 5.40 uW after Vt recovery;
                             slice 98.2 uW
   CLOCK TREE PASS           routed, before any ECO round: pins 3.2 ps SS, 2.7 ps FF,
                             control region +5.6 / +4.1 ps
   CLOCK TREE PASS           final: pins 3.2 / 2.7 ps, control region +5.6 / +4.1 ps
   FLAT PASS                 func SS setup +5.96 ps (tile 0), FF hold +6.25 ps (control
                             region); ports +121.25 ps and +10.37 ps
   MODEL PASS                worst +0.90 ps (tile, early clock-to-output at 45/45/30),
                             top -0.09 ps setup SS, -1.17 ps hold FF, -0.76 ps
                             clock-to-output; every SDC view reads sign-off's slack

The tile's checks and the routed clock tree check ran in the third start
(on the tile of ``8e37b15``, whose build inputs equal ``a79702b``'s, and on
the routed top, which the fourth start did not redo). The top's scan shift
check ran from 17:51 to 18:03, the top's other checks and flat timing from
18:31, the model timing check and the tallies from 18:51.

Before and After
================

The tables below were written by ``runs/compare.py`` from release-1's
build folder (release 1.0, ``c7ad447``) and this run's, with release 1.0's
power breakdown computed by ``checks/power_breakdown.py`` from release-1's
sign-off power tables and its RTL.

Power in mW at TT on the workload (sign-off's power report).

====================  =======  =======
level and part        before   after
====================  =======  =======
tile, total           11.231   7.571
tile, clock           2.402    1.478
tile, sequential      4.049    2.430
tile, combinational   4.780    3.663
slice, total          183.279  124.962
slice, clock          0.919    0.897
slice, sequential     1.203    1.203
slice, combinational  1.460    1.730
top's own cells       3.582    3.831
====================  =======  =======

Power of the tile by kind (power breakdown of the tally).

========  ============  =========  ===========  ========
kind      cells before  mW before  cells after  mW after
========  ============  =========  ===========  ========
register  4182          4.049      4182         2.430
clock     639           2.402      946          1.478
repeater  2297          1.635      1790         0.716
port      335           0.086      335          0.099
hold      1719          0.241      3542         0.347
logic     17892         2.818      15048        2.500
macro     0             0.000      0            0.000
========  ============  =========  ===========  ========

Power of the top's own cells by kind (power breakdown of the tally).

========  ============  =========  ===========  ========
kind      cells before  mW before  cells after  mW after
========  ============  =========  ===========  ========
register  2594          1.203      2594         1.203
clock     575           0.919      583          0.897
repeater  429           0.203      432          0.199
port      3139          0.820      3139         1.222
hold      2891          0.336      2344         0.208
logic     3633          0.101      3633         0.101
macro     16            0.000      16           0.000
========  ============  =========  ===========  ========

Power of the tile by unit in mW (power breakdown of the tally).

==================  ======  =====
unit                before  after
==================  ======  =====
u_control           0.190   0.186
u_weight_port       2.043   0.886
u_codebook          0.391   0.127
u_lookup            0.431   0.345
g_row[0].u_mac_row  0.708   0.654
g_row[1].u_mac_row  0.705   0.646
g_row[2].u_mac_row  0.697   0.639
g_row[3].u_mac_row  0.701   0.655
g_row[4].u_mac_row  0.696   0.644
u_drain             0.255   0.098
clock               2.390   1.460
repeater            1.635   0.716
port                0.086   0.099
hold                0.241   0.347
physical            0.000   0.000
unattributed        0.063   0.068
==================  ======  =====

Worst slack in ps by level, mode and corner (sign-off).

=====  =====  ======  ============  ===========  ===========  ==========
level  mode   corner  setup before  hold before  setup after  hold after
=====  =====  ======  ============  ===========  ===========  ==========
tile   func   SS      +5.5          +25.4        +5.3         +29.0
tile   func   TT      +103.5        +15.5        +108.1       +18.4
tile   func   FF      +146.9        +5.8         +153.6       +5.8
tile   shift  SS      +5456.4       +25.4        +5455.3      +29.0
tile   shift  TT      +5614.9       +15.5        +5612.7      +18.4
tile   shift  FF      +5699.6       +5.8         +5700.6      +5.8
top    func   SS      +111.8        +32.1        +121.3       +29.3
top    func   TT      +210.7        +17.2        +220.6       +16.2
top    func   FF      +264.2        +5.6         +270.9       +6.3
top    shift  SS      +774.9        +32.1        +768.4       +29.3
top    shift  TT      +853.6        +17.2        +850.0       +16.2
top    shift  FF      +894.1        +5.6         +891.6       +6.3
=====  =====  ======  ============  ===========  ===========  ==========

Cells, area, Vt mix, leakage and IR drop (sign-off, tallies and project checks).

=====  =============================  ========  =======
level  figure                         before    after
=====  =============================  ========  =======
tile   synthesized cells              23987     20675
tile   placed cells                   27064     25843
tile   registers                      4182      4182
tile   cell area (um2)                4030.7    3888.3
tile   width (um)                     50.220    45.792
tile   height (um)                    112.860   112.860
tile   outline area (um2)             5667.8    5168.1
tile   utilization (%)                72.1      76.2
tile   static IR drop (%)             0.34      0.39
tile   cells SLVT (%)                 0.3       0.5
tile   cells RVT (%)                  99.6      99.0
tile   leakage at TT (uW, estimate)   4.2       5.4
top    synthesized cells              6730      6730
top    placed cells                   13261     12725
top    registers                      2594      2594
top    cell area (um2)                1946.0    1907.1
top    width (um)                     911.952   842.940
top    height (um)                    115.560   115.560
top    outline area (um2)             105385.2  97410.1
top    utilization (%)                88.8      87.7
top    static IR drop (%)             1.38      1.34
top    cells SLVT (%)                 1.2       1.2
top    cells RVT (%)                  96.3      96.2
top    leakage at TT with tiles (uW)  79.2      98.2
=====  =============================  ========  =======

Routed clock tree of the top before any ECO round in ps (clock tree check).

===============================  ======  =====
figure                           before  after
===============================  ======  =====
tile pin spread at SS            11.7    3.2
tile pin spread at FF            9.7     2.7
control region less tiles at SS  +6.2    +5.6
control region less tiles at FF  +2.6    +4.1
===============================  ======  =====

CI
==

``.ci/run`` ran from another fresh clone of ``8e37b15`` with an empty HOME
on the same machine during the release run, to ``make ci``'s end with exit
0 in 27 minutes.

Pictures
========

``runs/whitby_tile_placed.png``, ``whitby_tile_routed.png``,
``whitby_top_placed.png`` and ``whitby_top_routed.png`` were made from the
release build by the ``tile-picture`` and ``top-picture`` targets and
copied into ``runs/``.
