==========================================
releases : release history of Whitby-GEMM
==========================================

Each release of Whitby-GEMM is built from a fresh clone into an empty build
folder with ``make signoff SIGNOFF_FLAGS=--release``, which signs off both
levels under the release bars and runs every check of the project's own. The
releases are below, and the run records release-1, release-2 and release-3
hold each run's reports, timeline and figures.

======= =========== =========== ============================ ==========================================
Release Commit      Run         Wall time                    Sign-off
======= =========== =========== ============================ ==========================================
1.0     ``c7ad447`` release-1   4 h 36 min                   SIGNOFF PASS, tile 28 and top 30 checks
1.1     ``a79702b`` release-2   5 h 45 min, in four starts   SIGNOFF PASS, tile 28 checks at
                                                             ``a79702b``, top 30 at ``7f4b14f``
1.2     ``c07bbb0`` release-3   6 h 41 min, in one start     SIGNOFF PASS, tile 27 and top 29 checks
                                                             (lock not applicable in the clone)
======= =========== =========== ============================ ==========================================

1. Release 1.2
==============

Release 1.2 recovers the hold buffers and power that release 1.1 spent on
hold, at their causes, with the RTL unchanged. Run hold-recovery-1 built the
candidate and run release-3 rebuilt it byte for byte from a fresh clone;
``runs/release-3.rst`` sets its figures beside release 1.1's.

Changes, each in the Whitby-GEMM Specification where it names a section:

- Scan chains ordered by clock branch and by placement inside a branch, at
  both levels, with the crossings counted by the floorplan check (section 8).
- The tile tree's padding delay buffers trimmed where a group lies more than
  half a buffer after the mean arrival (section 13).
- The tile's ECO reads each corner in a session of its own, with a hold
  margin of 6 ps and a setup margin of 5 ps (section 14.3).
- The tile's port nets run only from the pin to the buffer beside it.
- The top's tree and global route stages leave the hold of the tile weight
  inputs to the first func ECO round, on the routed wires.
- Tile hold classes and the top's hold trace are written by the flow, and
  ``runs/compare.py`` sets them side by side.

Figures against release 1.1: tile hold buffers 609 against 3,542, top hold
buffers 864 against 2,344, tile power 7.400 against 7.571 mW, top port
buffers 0.910 against 1.222 mW, slice power 121.84 against 124.96 mW. The
open points are in the README's known weaknesses.


2. Release 1.1
==============

Release 1.1 recovers power in the tile with the timing, the outline and every
other target of release 1.0 kept. The tile draws 7.571 mW at TT under the
workload against 11.231 mW, and the slice 124.96 mW against 183.28 mW, within
the specification's goals of 9.5 mW and 156 mW. The RTL is frozen at commit
``60a1fb2`` (Whitby-GEMM Specification, section 16), and CI runs the coverage
check with the bench from then on. Every figure in the README's table of
targets and results is release-2's.

2.1 Release Run
---------------

The release run (release-2) built commit ``a79702b`` from a fresh clone into
an empty build folder with ``make -j2 -k signoff SIGNOFF_FLAGS=--release``:
both levels from synthesis to GDS and their hand-off views, ``signoff run
--release`` on the tile and then the top, and every check of the project's
own, the model timing check and the tally of each level among them. It took
5 h 45 min from its first start to its last check on 15 cores, the top's
detailed route at 12 threads.

The run was stopped or ended three times and started again in the same clone
and build folder, and each stage was redone only where the content of its
inputs had changed. Its first start built commit ``5f3269e`` up to the tile's
global route. The second added ``-k``, so that a failing sign-off would not
stop the other levels, and built the tile through its ECO, where Vt recovery
swapped no cell. Commit ``8e37b15`` changed only the Vt recovery stage, and
the third start redid the tile from that stage on and built the top through
its route, where the top's ECO router stopped with DRT-1231. Of the build's
inputs, commit ``a79702b`` changed only the top's ECO script, and the fourth
start, ``make -j2 -k top-gds top-abstract``, redid the top from its ECO on.
The sign-offs, the top's project checks, the model timing check and the
tallies then ran on the same build by their own make targets and commands.

The tile's first sign-off failed only on the record check, because its wire
length had moved 3.4% with the new pins. record-tile-3 wrote the new figures,
and record-top-3 wrote the top's before its first sign-off with the release
bars, since its cell area had moved 7.4% with fewer hold buffers. Sign-off
then gave SIGNOFF PASS at both levels under the release bars, with the record
compared (tile 28 checks at ``a79702b``, top 30 at ``7f4b14f``), and every
project check passed. The commits that completed the release after
``a79702b`` change the README, the integration notes, the run records, the
recorded figures, the layout pictures and the labels of ``runs/compare.py``,
nothing that the build reads. ``make ci`` passed from fresh clones of
``8e37b15`` and ``a79702b`` with an empty HOME (release-2).

2.2 Changes
-----------

Release 1.1 brought the changes below over release 1.0.

- Each weight FIFO entry of the tile has a clock gate that opens only in the
  cycle that writes it, the drain's holding registers have one on the copy,
  the codebook banks see the port register's data only while it holds a
  codebook word, and bubbles leave the lookup's index register still
  (Whitby-GEMM Specification, section 8, and review findings 23 to 33). They
  took the tile from 11.23 to 7.52 mW in the layout of power-recovery-1.
- The tile's control pins sit a quarter of the way up its west edge, off the
  rows of the top's clock trunk, whose western branches the status wires
  loaded at mid height (Whitby-GEMM Specification, sections 11.3 and 13, and
  review findings 34 to 43). The routed tree before any ECO round spreads the
  tile clock pins 3.2 ps at SS and 2.7 ps at FF, against 19.8 and 16.9 ps
  with the pins at mid height (top-rebuild-1).
- The tile's ECO repairs hold to 9 ps, so that the slice keeps 5 ps of hold
  at FF read flat, where the clock-gated tile read 1.8 ps worse than alone.
  Vt recovery judges setup at SS alone, as sign-off does.
- The ECO of both levels routes again every net whose first-route joint lies
  on one of its own pins at a global-route cell edge. Such joints stopped the
  ECO router with DRT-1231, in the tile and in the top.
- ``make tile-power`` reports the tile's power at TT on the workload from any
  stage (power-estimate-1), and the tally gives each level's power by kind
  and unit (power-before-1). The tile-power report goes into
  ``build/whitby_tile/reports/power_STAGE.txt`` from a replay of tile 0's
  ports on the stage's netlist, and on release 1.0 it read 0.794, 1.006,
  1.035 and 0.999 of sign-off's 11.23 mW at ``3_3_place``, ``4_1_cts``,
  ``5_1_grt`` and ``6_final``.
- The SDC views are written one per mode and corner, each read at its own
  corner, and the model timing check compares every view with sign-off
  (views-1).
- The clock gate check holds every new gate's edges to what the tile's pins
  show, and fails a gate held open, stuck closed or clocked on the inverted
  clock (clock-gates-1).
- The top's extra hold buffers of the first rebuild were traced to the tile
  weight pins (top-hold-buffers-1). No fix was applied.

2.3 Open Points
---------------

The points below are open in release 1.1. They were found by the runs, the
checks or by reading. None of them fails a target of the specification or a
check, and ``signoff/pending`` is empty.

- The tile keeps +5.3 ps of setup at SS and +5.8 ps of hold at FF alone, and
  read flat in the slice its paths keep +5.96 ps of setup and more than
  +13.4 ps of hold (release-2). Clock uncertainty or derate that the chip adds
  beyond the slice's own is taken from these margins.
- The tile's ECO and its timing reports read both corners in one session, and
  the SDC then picks its reference register over both, which moved the port
  budgets at SS by 3.4 ps in the release layout. The ECO's margins (3 ps
  setup, 9 ps hold) leave room for it, and Vt recovery reads SS alone, but the
  flow's two-corner figures for port paths differ from sign-off's.
- The clock-gated tile carries 3,542 hold buffers against 1,719 in release
  1.0. Most serve scan inputs, because the chains are stitched by placement
  and cross between the branches of the FIFO write gates at almost every
  flop. Stitching each chain by clock gate would remove most of them
  (power-recovery-1).
- The top's hold buffers on the tile weight pins follow the tree stage's
  estimate, which read the western tiles' margins about 5 ps short of the
  routed wires. In the first rebuild around the clock-gated tile they drew
  0.56 mW more than in release 1.0 (top-hold-buffers-1). Repairing those pins
  only on extracted wires would save an estimated 0.27 to 0.43 mW, and has
  not been done. In release-2 the top has 2,344 hold buffers.
- No bench run has a weight word that leaves the port register at once, since
  the weight buffer model keeps every FIFO ahead of its vectors, so the write
  gates' exclusion of such a word is exercised by no run (clock-gates-1).
- The clock-gated tile is 45.792 um wide at the specification's starting
  utilization of 58%, and with the height kept the strip becomes 7.29:1,
  narrower than the specification's strip of about 8:1.
- The tree's balance rests on the global router keeping the trunk on its rows
  at the pin height. The routed tree of release-2 spreads the tile pins 3.2 ps
  at SS and 2.7 ps at FF. In release 1.0's layout fresh global routes of the
  tree stage's and the stitch's databases spread them 16.3 and 22.4 ps
  (clock-centre-2), so a rebuilt top must pass the check again.
- The control region's balance and the port registers' chains are judged on
  the global route's estimate, which read the control region 11 ps later
  against the tiles than the routed wires did in release 1.0 (+17.2 ps
  against +6.2 ps, clock-centre-2). The port registers are matched twice, in
  the tree stage and after the scan stitch.
- The top's timing model is measured on the flat slice and takes about
  25 minutes a corner, and its Liberty view is about 15.7 MB. The models are
  func only, and shift is timed on the netlists and SPEF.
- The tile's port budgets rest on the top's hold buffers ahead of the tile
  pins. Every sum lay 10 to 46 ps within them on release 1.0's layout
  (tile-budgets-2), and they were not measured again on release 1.1's.
- The control region's rows are filled to 66 to 70%, and the grid's stacked
  vias to the first M7 strap cross it on every row. The router's last markers
  have sat there in earlier layouts.
- With a new codebook for every slice the bench measures 800 vectors per
  1,000 cycles against the port's limit of 842, because the weight buffer
  model sends a codebook word at most every fourth cycle.
- The control region's units are placed north to south beside their pins, not
  west to east as planned, since the region is 21.7 um wide.
- Two mutants survive sign-off's mutant check of the tile (29 of 30, and 19 of
  20 control mutants, release-2). Mutant 99 holds the MAC rows' idle clock
  gate open, and mutant 6 clocks a FIFO write gate on the inverted clock. Both
  change power and no port, and sign-off's bench may not reach inside the
  design. The project's idle gate check and clock gate check, which bind
  monitors to the gates, catch them.
- On the layout of eco-shift-1 the first func ECO round read its port
  reference register before its own port clock buffers went in, and later
  sessions picked another, so the next round repaired about 1,620 port paths
  on nets without parasitics, at a cost of 29 ps of setup at SS. The ECO no
  longer adds clock buffers, and in release-2 its rounds changed 4, 6 and 2
  cells. Which register each round picks in this layout was not read.
- The codebook word layout at ROWS = 3 is specified but not simulated.
- The DRC deck was run on a sample of windows, 36 of 60 on the tile and 204 of
  1,020 on the top, as the sign-off draws them, and LVS traced the metal to
  the cells' pins without device extraction, since the kit has no LVS deck.
- One run of the ECO's func round stopped with a Tcl dictionary error after
  its repair, which did not recur on the same inputs. Its cause was not found
  by reading every dictionary access against its data. The one read that data
  can fail now stops with the pin's name, and five runs of the round at 4, 8
  and 12 threads gave databases identical to the stored one (eco-shift-1).
  The release runs' rounds ran through.

3. Release 1.0
==============

Release 1.0 is commit ``c7ad447``, built and signed off from a clean checkout
in run release-1. It took 4 h 36 min with ``make -j2 signoff
SIGNOFF_FLAGS=--release`` on 15 cores, the top's detailed route at 8 threads.
It is rebuilt from a fresh clone of that commit, with ``build/`` pointing at
an empty folder, by the same command. Its figures are in run record
release-1 and, set against release 1.1's, in run record release-2.

3.1 Changes
-----------

The closure work that release 1.0 brought after the first signed-off layouts
(signoff-top-10) is below.

- The specification's limits hold the outline fixed at RTL freeze as a
  die-area goal, and both levels meet it (outline-goals-1, release-1).
- Each level's timing model is measured on its own netlist, SPEF and
  constraints with the derates, the top's on the flat slice, one corner a
  session. The model timing check compares every port with flat timing at SS
  and FF and fails where a model reads more than 2 ps better. It fails on the
  tile's model as the tool writes it, which its negative cases rebuild
  (model-timing-1). The ECO's 30 ps of extra hold uncertainty at the tile
  clock pins is removed.
- The clock tree is balanced by its structure. The tile's clock pin lies on
  its vertical centre line, the top's trunk is a binary tree of buffers over
  the channels whose branches of a level have the same length, and no ECO
  round adds a clock cell (clock-centre-1, clock-centre-2).
- The flow reads the clock gates' Liberty so that a gate whose test enable is
  held at 1 passes its rising edge. The flow's shift timing then counts the
  port budgets from sign-off's reference register, and the ECO's shift round
  repairs every endpoint as sign-off reads it (eco-shift-1).
- The ECO's one data-dependent dictionary read stops with the pin's name, and
  runs of its func round at 4, 8 and 12 threads gave identical databases
  (eco-shift-1).
- The project's idle gate check counts the edges of all 80 MAC row idle gates
  over the 12 bench runs and catches a gate held open while idle or stuck
  closed, which sign-off's mutant check of the tile cannot see (mutant 100).
  On the RTL after release 1.0 it also holds the edges of every tile's 11 FIFO
  write gates and its copy gate, cycle by cycle, to the weight words, copies
  and results that the tile's pins show (clock-gates-1).
- The tile's weight and drain budgets are derived from the routed top's delays
  between its ports and the tile pins (Whitby-GEMM Specification, section
  14.2, and tile-budgets-1) and were measured again on this layout
  (tile-budgets-2).
- ``make views`` builds both levels' hand-off views (GDS, LEF abstract,
  Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each
  mode), ``make tally`` writes the timing, clock, Vt and leakage tally of each
  level from them, and the integration notes tell chip integration how to
  place, connect and time the slice.
