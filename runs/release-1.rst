====================================================================
release-1 : release 1.0, both levels rebuilt from a clean checkout
====================================================================

Release 1.0 is commit ``c7ad447``. A fresh clone of it, with ``build/``
pointing at an empty folder, ran

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release

on a newly set-up machine (15 cores, 48 GiB), with nothing else running
beside it but the CI run below for its first 13 minutes. The run rebuilt the
tile from synthesis to GDS and its views, ran ``signoff run --release`` on
the tile, rebuilt the top from synthesis through its route, its three ECO
rounds, fill, GDS and views, ran ``signoff run --release`` on the top, and
ran every check of the project's own: scan shift of both levels, the
four-state reset check, the idle gate check, Vt mix and leakage of both
levels, the floorplan checks, the clock tree check on the routed and the
final top, flat timing, the model timing check and the tally of each level.

The flow and the sources of ``c7ad447`` are those of ``4afc330``, and those
differ from ``c4fed3d`` (the build of signoff-centre-2) only in the comments
of two of the top's stage scripts. The commits after ``c7ad447`` change the
README, the integration notes, the run records and the layout pictures,
nothing that the build reads.

Timeline
========

.. code-block:: text

   18:09:55  start (fresh clone, empty build folder)
   18:40     tile final layout; 18:42 GDS; 18:46 Liberty at SS, TT and FF
   18:55     SIGNOFF PASS whitby_tile: 28 passed (--release)
   19:08     top global route (flow's estimate: setup +97.3 ps SS, hold +9.2 ps FF,
             no overflow on any layer)
   20:34     top detailed route, 0 violations (8 threads, 1 h 25 min, 22.6 GB peak)
   20:36     first func ECO round: 29 cells added or changed, 58 nets routed again
   21:27     shift ECO round: 7 hold buffers, 12 nets routed again, 0 violations
   21:28     second func ECO round: no cell changed; final database
   21:30     fill, GDS with the tiles merged, LEF, netlist, SPEF, SDC views
   21:33     tallies; 21:43 flat timing; 22:25 scan shift of the top
   22:00     top Liberty at SS; 22:10 at TT; 22:28 at FF
   22:34     model timing check (MODEL PASS)
   22:46:10  SIGNOFF PASS whitby_top: 30 passed (--release)
   22:46:14  make exit 0, 4 h 36 min 18 s of wall time, 23.1 GB at most in one process

Sign-off
========

Both levels ran with ``--release``, which applies the release bars and
fails any open item. ``signoff/pending`` is empty.

.. code-block:: text

   whitby_tile
   PASS  mutants      2 of 2 items passed, 431 s
         note: survivor 100 (control): rtl/tile_control.sv:94: 'act_out_valid || valid[1] ||
               valid[2]' stuck at 1, in the logic of g_row[0].u_mac_row.datapath_enable
   PASS  ir           2 of 2 items passed, 560 s
   PASS  drc          3 of 3 items passed, 296 s
         note: the deck ran on 36 of the die's 72 windows; --seed draws others
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS whitby_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   whitby_top
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed, 448 s
   PASS  ir           2 of 2 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  drc          3 of 3 items passed, 1087 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS whitby_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the two reports that the README's table uses:

=============================== ======================= =======================
Figure                          whitby_tile             whitby_top
=============================== ======================= =======================
setup, SS (func / shift)        +5.46 / +5456.4 ps      +111.82 / +774.86 ps
hold, FF (both modes)           +5.78 ps                +5.61 ps
hold, SS (both modes)           +25.44 ps               +32.11 ps
port registers' clock, clk      -                       23.6 ps SS, 12.1 ps FF
static IR drop (VDD / VSS)      0.34% / 0.34%           1.38% / 1.33%
die area                        5,667.8 um2             105,385.2 um2
cell area                       4,030.7 um2             1,946.0 um2
placed cells                    27,064                  13,261
synthesized cells               23,987                  6,730
utilisation                     72.1%                   -
power at TT, workload           11.23 mW                183.28 mW
wire length                     114,592 um              79,719 um
coverage, lines / branches      97.8% / 97.7%           99.2% / 98.3%
mutants, all / control          30 of 30 / 19 of 20     30 of 30 / 20 of 20
=============================== ======================= =======================

The shift figures are large because the constraints shift at 100 MHz
(a 10 ns period). The top's record check compared every recorded figure
and found each equal to the figure that signoff-centre-2 wrote to
``runs/signoff.csv``.

Project checks
==============

.. code-block:: text

   XCHECK PASS
   IDLE GATES PASS: 12 runs
   FLOORPLAN PASS            (tile 58.0% at floorplan; top channels 5.076 um)
   SCAN PASS                 (tile: 16 chains; top: 268 chains, 69,506 flops, bit by bit)
   VT PASS (SLVT at most 32%, RVT at least 35%)      tile SLVT 0.3% RVT 99.6%
   VT PASS (SLVT at most 32%, RVT at least 35%)      top  SLVT 1.2% RVT 96.3%
   LEAKAGE PASS              (4 runs: tile, its recovery, top)
   CLOCK TREE PASS           routed, before any ECO round: pins 11.7 ps SS, 9.7 ps FF,
                             control region +6.2 / +2.6 ps
   CLOCK TREE PASS           final: control region +6.3 / +2.5 ps
   FLAT PASS                 func SS setup +5.46 ps, FF hold +5.82 ps (inside the tiles);
                             ports +111.82 ps and +6.25 ps
   MODEL PASS                worst +1.25 ps (tile, early clock-to-output at 80/100/30),
                             top -0.04 ps setup SS, -1.02 ps hold, -0.74 ps clock-to-output

Tallies
=======

Excerpts of ``build/tally/whitby_tile.txt`` and ``build/tally/whitby_top.txt``:

.. code-block:: text

   whitby_tile  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
                func   SS          +5.46       0.00    +25.44      0.00
                func   FF        +144.74       0.00     +4.55      0.00
                shift  SS       +5456.44       0.00    +25.44      0.00
                shift  FF       +5701.82       0.00     +4.55      0.00
   whitby_top   func   SS        +111.82       0.00    +32.11      0.00
                func   FF        +263.00       0.00     +6.22      0.00
                shift  SS        +774.86       0.00    +32.11      0.00
                shift  FF        +894.05       0.00     +6.22      0.00

   top, clock insertion     pins  SS mean  SS skew  FF mean  FF skew
   tile clock pins            16    270.9     11.7    168.5      9.7
   every register on clk    2225    527.2     92.0    310.2     51.0
   every register, ring_clk  369    185.1     50.1     98.8     26.5

   Vt by cells              RVT     LVT     SLVT
   whitby_tile             99.6%    0.2%    0.3%
   whitby_top's own        96.3%    2.4%    1.2%

   leakage at TT (estimate)              before uW  after uW
   top's own cells (no recovery stage)      11.97     11.97
   one tile                                 15.81      4.20
   slice                                   264.98     79.22

The views' hold at FF (+4.55 ps tile, +6.22 ps top) differs from sign-off's
(+5.78 ps, +5.61 ps) because the SDC views fix the reference register that
sign-off picks at SS, and sign-off picks another at FF (integration notes,
section 2.1). The flow's own final timing of the top reads func setup
+111.8 ps SS and +264.2 ps FF, hold +5.6 ps FF and +32.1 ps SS, and shift
setup +774.9 ps SS and +894.1 ps FF, each within 0.05 ps of sign-off's
figure for the same mode and corner.

Against the README's figures
============================

Every figure that the README took from signoff-centre-2 came out the same
in this run: setup, hold and IR of both levels, the port registers' clock,
the clock tree check, flat timing, power, cell area and wire length (the
top's record check compared them to the last digit). The README's rows that
came from older runs differ where the layout changed since them:

================================ ========================= ============== =====================================
Figure                           README before             release-1      Cause
================================ ========================= ============== =====================================
tile placed cells                27,586 (signoff-tile-4)   27,064         tile rebuilt with the centre clock
                                                                          pin and derived budgets (fewer hold
                                                                          and repair buffers)
tile core filled                 72.8% (signoff-tile-4)    72.1%          same layout change
static IR drop, tile             0.33% (signoff-tile-4)    0.34%          same layout change; the clock
                                                                          buffers sit nearer the centre pin
tile leakage before recovery     15.6 uW (tile-route-3)    15.8 uW        same layout change
top's own cells                  13,805 placed, 15,100     13,261 final   centre-pin tree with fewer hold
                                 final (rebuild-prep-1)                   buffers (signoff-centre-2)
Vt mix, top's own cells          SLVT 1.0%, RVT 96.8%      1.2%, 96.3%    fewer RVT hold buffers, same SLVT
                                 (check-vt-top)                           repeaters and tree loads
timing models against flat       +0.74 ps tile, -0.03 ps   +1.25 ps tile, views of another tile layout
                                 top (model-timing-1)      -0.04 ps top   (model-timing-1 read signoff-top-10's)
flow timing against sign-off     0.0 ps (stored layout,    within 0.05 ps measured on this layout
                                 eco-shift-1)
ring clock                       signoff-top-10            release-1      rerun
================================ ========================= ============== =====================================

The stored build of signoff-centre-2 was lost with the earlier machine, so
its databases and views could not be compared byte for byte with this
run's. The figures above were compared instead.

CI and the record of the tile
=============================

``.ci/run`` ran from another fresh clone of ``c7ad447`` with an empty HOME
on the same machine at the start of the release run, to ``make ci``'s end
with exit 0 in 13 minutes.

After the release run the tile's sign-off was run again on the release
build with ``--record`` (``signoff run signoff/whitby_tile.toml --record -j 4
--out build/signoff/tile_record``, run record-tile-1), which gave SIGNOFF
PASS (27 passed, the record check not applicable) and wrote the released
tile's figures to ``runs/signoff.csv`` in place of those of signoff-tile-3
(cell area 4,070.6 to 4,030.7 um2, setup +5.22 to +5.46 ps, hold +4.5 to
+5.78 ps, power 11.28 to 11.23 mW). The top's rows are those that
signoff-centre-2 wrote and this run matched.

Pictures
========

``runs/whitby_tile_placed.png``, ``whitby_tile_routed.png``,
``whitby_top_placed.png`` and ``whitby_top_routed.png`` were made from the
release build by ``flow/tile/picture.py``, ``flow/tile/routed_picture.py``,
``flow/top/picture.py`` and ``flow/top/routed_picture.py`` with the settings
of the ``tile-picture`` and ``top-picture`` targets, writing outside the
clone, and then copied into ``runs/``.
