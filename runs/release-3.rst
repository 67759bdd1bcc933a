=====================================================================
release-3 : release 1.2, both levels rebuilt from a clean checkout
=====================================================================

Release 1.2 is commit ``c07bbb0``. Its flow, sources and constraints are
those of ``c56de5f``, the candidate of run hold-recovery-1; it adds only the
top's sign-off record (record-top-4). This run rebuilt both levels from a
fresh clone into an empty build folder, signed both off under the release
bars with the record compared, and ran every project check and tally, in
one uninterrupted make.

1. Start
========

A fresh clone of ``c56de5f``, with ``build/`` pointing at an empty folder
under ``/var/cache``, started at 08:25:02 on the machine of hold-recovery-1
(15 cores, 48 GiB):

.. code-block:: text

   make -j2 -k signoff SIGNOFF_FLAGS=--release

At 10:59:17, while the top was in its detailed route, the clone was
fast-forwarded to ``c07bbb0``. That commit adds only the top's sign-off
record (``runs/signoff.csv``) and a row of ``runs/runs.csv``, which nothing
in the build reads, so that the run's top sign-off compares the figures of
the candidate's top, written by its ``--record`` run. The make was not
stopped or started again, and it ended with exit 0 at 15:06:05, after
6 h 41 min of wall time, with the candidate's own runs beside it on the same
machine for the first three hours.

The clone sits outside the project's workspace, so the lock that the
project copies in has no source to be compared with there, and both
sign-off runs report ``lock`` as not applicable. ``signoff lock`` passes on
the main line at ``c07bbb0``.

2. Timeline
===========

From the make's log and the files' times in the run's build folder:

.. code-block:: text

   08:25  start (fresh clone, empty build folder)
   08:29  FLOORPLAN PASS (tile)
   09:08  tile final layout; 09:18 tile views (SS, TT, FF, a session each)
   09:12  the tile's project checks: XCHECK, CLOCK GATES, IDLE GATES, VT,
          LEAKAGE, SCAN PASS (16 chains, bit by bit)
   09:32  SIGNOFF PASS whitby_tile: 27 passed; not applicable: lock, frozen,
          macros, antenna, rebuilt, levels, faults (record 16 of 16)
   09:40  top global route
   11:48  top detailed route, 0 violations
   11:50  first func ECO round; CLOCK TREE PASS on the routed top
   12:57  shift ECO round
   13:48  second func ECO round
   13:49  top final layout; 13:51 GDS
   13:52  CLOCK TREE PASS (final top), VT PASS, LEAKAGE PASS, FLOORPLAN PASS,
          FLAT PASS
   14:43  top timing views (SS 14:17, TT 14:28, FF 14:43)
   14:44  SCAN PASS (top: 268 chains, bit by bit, 0 broken, no flop on no chain)
   14:59  SIGNOFF PASS whitby_top: 29 passed; not applicable: lock, frozen,
          antenna, rebuilt, faults (record 17 of 17)
   15:00  tallies of both levels
   15:06  MODEL PASS; make exit 0

The top's sign-off lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 67 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  drc          3 of 3 items passed, 931 s
         note: the deck ran on 204 of the die's 1020 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1799.3 wire_length_um=80023 power_mw=121.84 period_ns=1
            setup_slack_ns=0.12765 hold_slack_ns=0.007466 ...
   SIGNOFF PASS whitby_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing of the final slice (FLAT PASS):

.. code-block:: text

   mode   corner  check  worst    ports     reg-reg
   func   SS      setup  +5.21    +127.65   +5.21
   func   SS      hold   +32.14   +32.14    +33.06
   func   FF      hold   +6.57    +7.98     +6.57
   shift  SS      setup  +770.87  +5282.06  +770.87
   shift  FF      hold   +6.57    +7.98     +6.57

The model timing check (MODEL PASS) found each view within 0.001 ps of
sign-off's worst slacks, and the most optimistic model arc at +0.72 ps for
the tile and -0.06 ps for the top, against +2.0 ps.

3. Against the Candidate
========================

These files of this run's build folder were compared with the candidate's
(hold-recovery-1) by ``cmp``, and each is identical byte for byte:

.. code-block:: text

   whitby_tile/6_final.v   whitby_tile/6_final.def
   whitby_tile/whitby_tile_SS.lib   _TT.lib   _FF.lib
   whitby_top/5_2_route.odb   5_3_eco.odb   5_4_eco.odb
   whitby_top/6_final.odb   6_final.def   6_final.v
   whitby_top/whitby_top.lef   whitby_top_func_SS.sdc

The snapshot of this run (``runs/release-3.json``) equals the candidate's
(``runs/hold-recovery-1.json``) in every figure but the bench's simulation
time.

4. Against Release 1.1
======================

The tables are ``python3 runs/compare.py --before-snapshot
runs/release-2.json --after BUILD --snapshot runs/release-3.json`` on this
run's build folder. "before" is release 1.1 (release-2), read from its
snapshot, which holds release 1.1's hold buffer totals but not their
classes; "after" is release 1.2.

Power in mW at TT on the workload (sign-off's power report).

====================  =======  =======
level and part        before   after
====================  =======  =======
tile, total           7.571    7.400
tile, clock           1.478    1.454
tile, sequential      2.430    2.433
tile, combinational   3.663    3.513
slice, total          124.962  121.841
slice, clock          0.897    0.899
slice, sequential     1.203    1.209
slice, combinational  1.730    1.332
top's own cells       3.831    3.439
====================  =======  =======

Power of the tile by kind (power breakdown of the tally).

========  ============  =========  ===========  ========
kind      cells before  mW before  cells after  mW after
========  ============  =========  ===========  ========
register  4182          2.430      4182         2.433
clock     946           1.478      931          1.454
repeater  1790          0.716      1823         0.720
port      335           0.099      335          0.089
hold      3542          0.347      609          0.201
logic     15048         2.500      15048        2.503
macro     0             0.000      0            0.000
========  ============  =========  ===========  ========

Power of the top's own cells by kind (power breakdown of the tally).

========  ============  =========  ===========  ========
kind      cells before  mW before  cells after  mW after
========  ============  =========  ===========  ========
register  2594          1.203      2594         1.209
clock     583           0.897      578          0.899
repeater  432           0.199      429          0.200
port      3139          1.222      3139         0.910
hold      2344          0.208      864          0.120
logic     3633          0.101      3633         0.102
macro     16            0.000      16           0.000
========  ============  =========  ===========  ========

Power of the tile by unit in mW (power breakdown of the tally).

==================  ======  =====
unit                before  after
==================  ======  =====
u_control           0.186   0.189
u_weight_port       0.886   0.883
u_codebook          0.127   0.127
u_lookup            0.345   0.345
g_row[0].u_mac_row  0.654   0.654
g_row[1].u_mac_row  0.646   0.649
g_row[2].u_mac_row  0.639   0.640
g_row[3].u_mac_row  0.655   0.655
g_row[4].u_mac_row  0.644   0.646
u_drain             0.098   0.098
clock               1.460   1.436
repeater            0.716   0.720
port                0.099   0.089
hold                0.347   0.201
physical            0.000   0.000
unattributed        0.068   0.068
==================  ======  =====

Hold buffers by level and by the path class they serve (hold buffer classes of the final databases).

=============================  ============  =====
level and class                before        after
=============================  ============  =====
tile, from port to data        not recorded  552
tile, from port to mixed       not recorded  12
tile, from port to scan input  not recorded  26
tile, internal to data         not recorded  3
tile, internal to scan input   not recorded  16
tile, total                    3542          609
top, control data              not recorded  507
top, control logic             not recorded  214
top, control scan              not recorded  93
top, scan                      not recorded  47
top, several                   not recorded  3
top, total                     2344          864
=============================  ============  =====

Worst slack in ps by level, mode and corner (sign-off).

=====  =====  ======  ============  ===========  ===========  ==========
level  mode   corner  setup before  hold before  setup after  hold after
=====  =====  ======  ============  ===========  ===========  ==========
tile   func   SS      +5.3          +29.0        +5.2         +11.1
tile   func   TT      +108.1        +18.4        +117.7       +9.4
tile   func   FF      +153.6        +5.8         +160.6       +6.4
tile   shift  SS      +5455.3       +29.0        +5461.0      +11.1
tile   shift  TT      +5612.7       +18.4        +5626.2      +9.4
tile   shift  FF      +5700.6       +5.8         +5712.8      +6.4
top    func   SS      +121.3        +29.3        +127.7       +32.1
top    func   TT      +220.6        +16.2        +224.1       +17.5
top    func   FF      +270.9        +6.3         +272.4       +7.5
top    shift  SS      +768.4        +29.3        +770.9       +32.1
top    shift  TT      +850.0        +16.2        +850.1       +17.5
top    shift  FF      +891.6        +6.3         +891.9       +7.5
=====  =====  ======  ============  ===========  ===========  ==========

Cells, area, Vt mix, leakage and IR drop (sign-off, tallies and project checks).

=====  =============================  =======  =======
level  figure                         before   after
=====  =============================  =======  =======
tile   synthesized cells              20675    20675
tile   placed cells                   25843    22928
tile   registers                      4182     4182
tile   cell area (um2)                3888.3   3673.9
tile   width (um)                     45.792   45.792
tile   height (um)                    112.860  112.860
tile   outline area (um2)             5168.1   5168.1
tile   utilization (%)                76.2     72.0
tile   static IR drop (%)             0.39     0.37
tile   cells SLVT (%)                 0.5      0.5
tile   cells RVT (%)                  99.0     99.1
tile   leakage at TT (uW, estimate)   5.4      5.0
top    synthesized cells              6730     6730
top    placed cells                   12725    11237
top    registers                      2594     2594
top    cell area (um2)                1907.1   1799.3
top    width (um)                     842.940  842.940
top    height (um)                    115.560  115.560
top    outline area (um2)             97410.1  97410.1
top    utilization (%)                87.7     87.6
top    static IR drop (%)             1.34     1.12
top    cells SLVT (%)                 1.2      1.3
top    cells RVT (%)                  96.2     95.8
top    leakage at TT with tiles (uW)  98.2     90.9
=====  =============================  =======  =======

Routed clock tree of the top before any ECO round in ps (clock tree check).

===============================  ======  =====
figure                           before  after
===============================  ======  =====
tile pin spread at SS            3.2     3.2
tile pin spread at FF            2.7     2.7
control region less tiles at SS  +5.6    +10.9
control region less tiles at FF  +4.1    +6.6
===============================  ======  =====



5. Targets of Release 1.2
=========================

- Tile hold buffers: 609, against at most 1,700 (aim 1,000). Met, and the
  aim too.
- Tile power at TT under the workload: 7.400 mW, below release 1.1's
  7.571 mW. Tile cell area: 3,673.9 um2, below 3,888 um2.
- Top hold buffers: 864, below 2,344 (aim 1,200). None stands ahead of a
  tile weight pin.
- Top port buffer power: 0.910 mW, below 1.222 mW. Release 1.0's 0.82 mW
  (the aim) is not reached; 0.885 mW of it drives the tile pins.
- Slice power: 121.84 mW, below 124.96 mW.
- Setup at SS and hold at FF, both modes: tile +5.2 / +6.4 ps, top
  +127.7 / +7.5 ps, flat +5.21 / +6.57 ps, each at least +5 ps.
- Routed tree before any ECO round: tile clock pins 3.2 ps apart at SS and
  2.7 ps at FF (limit 20, aim 10). No ECO round added a clock cell.
- Vt mix, IR drop, scan, outline and throughput are kept (section 4).
  Mutants and coverage pass with the locked bench.

6. Not Run
==========

The tile's port budgets were measured on the routed top before its ECO
rounds (tile-budgets-3), not on this final top.
