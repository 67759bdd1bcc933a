==================================================================
hold-recovery-1 : release 1.2's candidate, hold and scan recovery
==================================================================

Release 1.1 paid for hold with area and power. The tile carried 3,542 hold
buffers, most of them on scan inputs, because its chains were stitched by
placement and crossed between clock gate branches at nearly every flop. Its
ECO repaired every path to 9 ps in a session that loaded SS and FF together,
and the top carried 2,344 hold buffers, most of them on its own scan inputs
for the same reason. This run is the candidate of release 1.2. It rebuilt
both levels from synthesis in an empty build folder on a fresh machine
(15 cores, 48 GiB), with the changes below, and judged each at the stage
where it acts.

1. Causes and Fixes
===================

Scan order. The tile's stitch (``flow/common/scan.py``) now orders each
chain by clock branch, a serpentine inside the branch, the branches by the
height of their centre, and cuts the sequence into the 16 chains. The first
stitch crosses between branches 29 times in all (at most 3 in a chain),
where every chain stitched by placement crossed at nearly every flop. The
top's chains (``flow/top/stitch.py``) follow the same order inside each
clock domain and cross 27 times in all. The floorplan check counts the
crossings against the specification's bound of 4 a chain and 29 in all, and
fails on a chain stitched by placement alone (``stitch_by_placement``).

Tree trim. The tree stage's own report showed the free branch 17 ps after
the mean arrival of all registers at SS, behind four delay buffers that the
tree builder's latency balancing had placed, and three codebook branches
16 to 19 ps after it behind one or two. The free branch holds the weight
port registers, so every weight input paid for that offset with hold
buffers:

.. code-block:: text

   4_1_cts_trim.txt
   delaybuf_8_clk   removed:  442 sinks at 273.3 ps against the mean of 256.1 ps, buffer 23.7 ps
   delaybuf_5_clk   removed:  120 sinks at 270.9 ps against the mean of 253.6 ps, buffer 25.0 ps
   delaybuf_3_clk   removed:  120 sinks at 271.6 ps against the mean of 252.9 ps, buffer 27.0 ps
   delaybuf_1_clk   removed:  120 sinks at 268.8 ps against the mean of 252.2 ps, buffer 28.1 ps

The tree stage now removes such buffers while a group lies more than half
its buffer's delay after the mean. Its hold repair added 443 buffers against
642 on the same placement without the trim.

ECO by corner. The tile's ECO now repairs hold in a session at FF alone and
then setup and hold at SS alone, as sign-off picks the port budgets'
reference register at each corner, with a margin of 6 ps. A first version
repaired hold at FF only and left a scan input path at -13.7 ps at SS,
which the routed timing of that attempt showed. The second session now
repairs hold at SS as well.

Port nets. Each of the tile's port nets now runs only from its pin to the
buffer beside it, and no repair puts a cell on it. The weight pins' cells
lie 5.9 um from their pins on average against 11.9 um in release 1.1, and
the tile's Liberty view gives the weight inputs 1.52 fF on average (pin and
wire) against 2.58 fF.

Top weight inputs. The top's tree and global route stages leave the hold of
the 1,952 tile weight inputs to the first func ECO round. On the routed top
that round read hold at +6.5 ps with both corners loaded and found nothing
to repair, so no hold buffer stands ahead of a tile weight pin.

2. Tile
=======

The tile's hold buffers by stage and by the path class they serve are
below (``6_final_hold_classes.txt``).

=========================== =======
Stage                       Added
=========================== =======
placement (ideal clocks)    125
tree                        443
global route                30
ECO at FF                   11
ECO at SS                   0
final                       609
=========================== =======

========================= ========= ======
Class                     End       Final
========================= ========= ======
from port                 data      552
from port                 scan in   26
internal                  scan in   16
from port                 several   12
internal                  data      3
========================= ========= ======

The 552 are the weight inputs' buffers (four or five BUFx2 on each of the
122 pins). The weight port registers sit in the tile's north band, beside
their pins and about 50 um from the clock pin at the tile's centre. The six
leaves of the free branch that clock them hold compact clusters (5 x 11 um
at most), but the wire up to them makes their buffers the slowest of the
branch (49 to 62 ps at FF against about 20 ps), so those registers see the
clock about 30 ps after the reference register at FF, early against late.
Clocking them nearer the mean, or placing them nearer the centre, would
remove most of these buffers. Neither was tried.

The tile's sign-off (record-tile-4 with ``--record``, then ``--release``)
passed all 28 checks with the record compared. Its figures against
release 1.1:

=========================== ============= =============
Figure                      release-2     this run
=========================== ============= =============
power at TT, workload       7.571 mW      7.400 mW
hold buffers                3,542         609
hold buffer power           0.347 mW      0.201 mW
clock buffers and gates     946, 1.478 mW 931, 1.454 mW
cell area                   3,888.3 um2   3,673.9 um2
wire length                 118,251 um    114,760 um
setup at SS                 +5.3 ps       +5.2 ps
hold at FF                  +5.8 ps       +6.4 ps
hold at SS                  +29.0 ps      +11.1 ps
leakage at TT (estimate)    5.4 uW        5.0 uW
=========================== ============= =============

The project's checks of the tile passed: scan shift (16 chains, bit by
bit), Vt mix (SLVT 0.5%), leakage and floorplan (29 crossings, at most 3 a
chain).

Rebuilt from synthesis a second time, after the ECO's setup margin rose
from 3 to 5 ps (its SS session had read +12.7 ps and repaired nothing) and
the scan order took its edge argument, the tile's final netlist, DEF and
Liberty views came out byte for byte the same.

3. Top
======

The top's hold buffers by stage are below, with release 1.1's.

================ =========== =========
Stage            release-2   this run
================ =========== =========
tree             874         727
global route     584         132
ECO rounds       12          see below
================ =========== =========

On the routed top, before any ECO round, the hold buffers serve the
control region's data inputs (505), its other logic (214), its scan inputs
(93) and the tile scan inputs (47), where release 1.1's final top had 1,483
on the control region's scan inputs alone.

The clock tree check on the routed top passed: the tile clock pins lie
within 3.2 ps at SS and 2.7 ps at FF, and the control region's registers
+10.9 ps and +6.6 ps after the tiles'.

Flat timing was read on the routed top before any ECO round, from a netlist
written from its database, with the same script and limits as the project's
check (``checks/flat_timing.py``). It gives setup +5.21 ps at SS on a path
inside tile 0 and hold +6.57 ps at FF on a path inside tile 10 (a scan input
after a lookup register). The tile alone reads that same path at +6.57 ps
and the same setup path at +5.21 ps, so the flat read adds nothing to the
tile's paths. The weight inputs read flat keep +8.18 ps of hold at FF
without a buffer of the top. The same read in ``shift`` fails, by 27.4 ps
at FF from ``rst_n`` to the core reset synchronizer and at 3 endpoints in
all, because this database does not yet hold the shift ECO round's repairs
(that round read the top's shift hold at -42.4 ps before it and added 5
cells). The flat check of the final top judges the shift mode.

The first func ECO round read setup +126.7 ps and hold +6.5 ps with both
corners loaded and changed no cell. The shift round then read hold at
-42.4 ps in shift, changed 5 cells, routed 23 nets again (14 of them joined
on a pin), and ended with 0 router markers after several optimization
passes on about 200. It added no clock cell. The second func round, on the
shift round's extracted wires, read setup +126.6 ps and hold +6.7 ps with
both corners loaded and needed no repair. Its router was still clearing the
markers left around nets joined on a pin when this record was written.

4. CI
=====

``.ci/run`` ran from a fresh clone of ``f13656f`` into an empty build folder
with an empty HOME and passed in about 14 minutes, with the top's ECO
running beside it. The floorplan check passed with its new crossing count,
and its failing cases include the chains stitched by placement.

5. Top, Final and Sign-off
==========================

The second func ECO round routed its 5 nets to 0 router markers and changed
no cell (``5_4_eco_summary.txt``). The final stage, the GDS and the views
followed, and the top's sign-off ran with ``--record``:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1799.3 wire_length_um=80023 power_mw=121.84 period_ns=1
            setup_slack_ns=0.12765 hold_slack_ns=0.007466 timed_endpoints=18861 ...
   SIGNOFF PASS whitby_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Commit ``c07bbb0`` holds those figures (record-top-4). On the same build the
project's checks gave SCAN PASS (268 chains, each pattern shifted through and
checked bit by bit, 0 broken, no flop on no chain), VT PASS (SLVT 1.3%, RVT
95.8% of 11,237 cells), LEAKAGE PASS, FLOORPLAN PASS (tile and top, channels
5.184 um), CLOCK TREE PASS on the final top (control region less tiles
+10.8 ps at SS, +6.4 ps at FF) and FLAT PASS:

.. code-block:: text

   mode   corner  check  worst    ports     reg-reg
   func   SS      setup  +5.21    +127.65   +5.21
   func   FF      hold   +6.57    +7.98     +6.57
   shift  SS      setup  +770.87  +5282.06  +770.87
   shift  FF      hold   +6.57    +7.98     +6.57

The shift miss of the routed top's flat read (from ``rst_n``) is gone on the
final top, whose shift ECO round repaired it. The tallies ran as well. The
top's port buffers draw 0.910 mW against 1.222 mW in release 1.1, 0.885 mW
of it on the tile pins; release 1.0's 0.82 mW is not reached. The top has
864 hold buffers, none ahead of a tile weight pin.

The tables below are ``runs/compare.py --before-snapshot runs/release-2.json
--after build --snapshot runs/hold-recovery-1.json`` on this build; "before"
is release 1.1 (release-2), "after" the candidate.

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



6. Timing Models
================

``make check-model-timing`` on the same build gave MODEL PASS. Every view of
both levels reads sign-off's worst setup and hold slack in each mode and
corner within 0.001 ps, and the most optimistic arc of each level's model
against its netlist with the SPEF is +0.72 ps for the tile (``res_data[24]``,
clock-to-output early at SS, 80 ps clock slew, 100 ps input slew, 30 fF)
and -0.06 ps for the top (``rst_n``, setup at FF), against the limit of
+2.0 ps. Release 1.1 read +0.90 and -0.09 ps.

7. Not Run
==========

The tile's port budgets were measured on the routed top before its ECO
rounds (tile-budgets-3), not on the final top.
