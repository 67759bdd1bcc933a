==========================================
Whitby-GEMM Integration Notes
==========================================

1. Design
=========

The chip places ``whitby_top`` as one hard macro per slice, 24 times. The slice is a strip of 842.940 x 115.560 um that lies between the weight buffer
on the north and the vector unit on the south, with the feature-gather stage
and the register ring reached from its west end. It holds 16 copies of the
hardened ``whitby_tile`` in one east-west row and a control region at the
west end, and its own GDS already contains the tiles' layout.

The slice runs on ``clk`` (1.0 GHz at SS, 0.63 V, 100 C) and its ring node
on ``ring_clk`` (200 MHz, asynchronous to ``clk``). Every port is registered
at the slice's side, except that a ring byte passes through the node's logic
on its way to the forwarding register. The port protocols and the reset
rules are specified in Whitby-GEMM Ports and Registers. Every figure below
belongs to release 1.2, built and signed off from a clean checkout in run
release-3 (commit ``c07bbb0``), and is read from its sign-off
reports, its tallies, its project checks and its views, unless another run
is named. Release 1.0 (commit ``c7ad447``, run release-1) handed over one
SDC view per mode, read at SS, a strip of 911.952 um and a tile of 50.220
um.

2. Views
========

``make views`` builds the views of both levels into ``build/whitby_tile/``
and ``build/whitby_top/``, and ``make tally`` writes the timing, clock, Vt
and leakage tally of each level into ``build/tally/``, with sign-off's power
of the level by kind and unit. The chip needs the
top's views. The tile's views serve flat timing, LVS and netlist simulation
of the slice, because the top's netlist, SPEF and timing model treat the 16
tiles as instances of ``whitby_tile``. The views of each level are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Made by
   * - GDS
     - ``whitby_X.gds``
     - ``flow/X/gds.py`` streams the final DEF with the kit's cell layouts.
       The top's stream merges the tile's GDS.
   * - LEF abstract
     - ``whitby_X.lef``
     - ``flow/X/abstract.tcl`` (``write_abstract_lef -bloat_occupied_layers``)
       on the final database.
   * - Liberty
     - ``whitby_X_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``flow/common/timing_model.tcl`` measures the final netlist with the
       SPEF and the func SDC view of its own corner, one corner per session,
       and ``flow/common/timing_model.py`` writes the model.
   * - netlist
     - ``whitby_X.v``
     - ``flow/X/fill.tcl`` writes the final database's netlist, taps and fill
       left out.
   * - SPEF
     - ``whitby_X_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``flow/X/extract.tcl`` extracts the final database with the kit's
       rules. Each level's file holds its own nets only.
   * - SDC
     - ``whitby_X_func_C.sdc``, ``whitby_X_shift_C.sdc`` (C = SS, TT, FF)
     - ``flow/X/abstract.tcl`` reads the mode's constraints on the routed
       database with the parasitics of corner C, in a session of that corner
       alone (at the top with the tile's model of that corner), and writes
       them out with the port budgets fixed to the register that sign-off
       picks at that corner. Each view holds for its own corner only.

2.1 Trust
---------

The layout views are exact. The GDS and the database agree wire for wire
and cell for cell at sign-off, DRC ran on a sample of windows (36 of 60 on
the tile, 204 of 1,020 on the top), and LVS traced the metal to the cells'
pins, since the kit has no LVS deck and no device was extracted. The
netlists were proved equivalent to the RTL with ``scan_en`` and
``test_mode`` at 0 and passed the testbench as gate-level simulations.

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction and only the cell libraries differ by corner.

The timing models are measured on each level's own netlist, SPEF and func
constraints, one corner a session, with the derates on the checks, tables
over the clock slew and the load, and an early clock-to-output group. The
top's model is measured on the flat slice. The model timing check compares
every port's slack through each model with the same slack read flat, and
fails where a model reads more than 2 ps better. On the views of this
layout the worst figures, model less flat in ps, are below. The tile's are
the worst over the constraints' drivers and four points of clock slew,
input slew and load that the top presents. A positive figure is optimistic.

=========== ===================== ===================== =====================
Model       Setup at SS           Hold at FF            Clock-to-output,
                                                        SS and FF
=========== ===================== ===================== =====================
whitby_tile +0.07                 +0.03                 +0.72
whitby_top  -0.09                 -0.85                 -0.57
=========== ===================== ===================== =====================

The tile's +0.72 ps is its early clock-to-output at a 30 fF load. Above
about 50 fF its early clock-to-output read up to 3 ps optimistic on the
views of signoff-top-10 (run record model-timing-1). With the constraints'
BUFx4 drivers the models read up to 7.8 ps (tile) and 12.1 ps (top)
pessimistic at SS. The models were written from the func constraints, so
the shift mode is not modelled and must be timed on the netlists and SPEF.
Flat timing of the slice, with the tiles read from their netlists and SPEF,
gives setup +5.21 ps at SS in func and hold +6.57 ps at FF in both modes,
each on a path inside a tile and equal to the tile's own sign-off figure
read alone. The slice's ports keep +127.65 ps and +7.98 ps.

The port budgets count from the register nearest the mean clock arrival at
the level's registers, which sign-off picks again at every corner. Each SDC
view therefore counts from the register of its own corner, the same in func
and in shift. The registers of the release layout are below.

=========== ====== ======== ==========================================================
Level       Corner Clock    Reference register
=========== ====== ======== ==========================================================
whitby_tile SS     clk      ``g_row[1].u_mac_row.g_slot[2].single_q[2]$_DFF_P_/CLK``
whitby_tile TT     clk      ``u_weight_port.entry[815]$_DFF_P_/CLK``
whitby_tile FF     clk      ``u_weight_port.entry[263]$_DFF_P_/CLK``
whitby_top  SS     clk      ``u_reset.u_core_sync.stage1_q$_DFF_P_/CLK``
whitby_top  SS     ring_clk ``u_ring_regs.layer_q[10]$_SDFFE_PN0P_/CLK``
whitby_top  TT     clk      ``u_act_input.pin_data_q[55]$_DFF_P_/CLK``
whitby_top  TT     ring_clk ``ring_write_data[4]$_DFFE_PP_/CLK``
whitby_top  FF     clk      ``u_act_input.pin_data_q[32]$_DFF_P_/CLK``
whitby_top  FF     ring_clk ``u_ring_regs.layer_q[48]$_SDFFE_PN0P_/CLK``
=========== ====== ======== ==========================================================

The model timing check times every view on its level's netlist with the
SPEF of its corner, the top with the tiles by their models as at sign-off,
and fails where the worst setup or hold slack reads more than 0.05 ps better
than sign-off's figure for the same level, mode and corner. Each view of
release-3 reads exactly sign-off's worst setup and hold slack, to the
0.001 ps of its report, at SS, TT and FF in both modes.

A view read at another corner counts from a register that sign-off does not
pick there. Release 1.0 handed over its SS views for every corner. At FF
they read hold at the top 0.61 ps better than sign-off (+6.22 ps against
+5.61 ps) and shift setup in the tile 2.21 ps better (1.74 ps at TT), while
the tile's hold at FF read 1.22 ps worse (+4.55 ps against +5.78 ps). The
timing models do not depend on the reference register, since their
measurement sets every port delay to 0 from the ideal clock edge, so the
three func views of a level give one model.

Some figures rest on estimates. Leakage comes from the kit's TT
Liberty without temperature or IR correction. The IR figures feed each bump
as points on the M9 straps under its pad, with an ideal supply behind them.
The power that sign-off reports, 121.84 mW at TT for the workload (7.400 mW
for each tile), comes from a simulation without cell delays and leaves out
glitch power. The tally puts the slice's leakage at TT at 90.9 uW, of which
each tile has 5.0 uW after its Vt recovery (13.7 uW before).

3. Outline, Pins and Layers
===========================

3.1 Outline
-----------

The slice was built and signed off in R0, which the rest of this section
assumes. Its sizes are below.

=================== ======================= ===============================================
Item                Size (um)               Placement
=================== ======================= ===============================================
whitby_top          842.940 x 115.560       die origin at the slice's south-west corner
core                842.508 x 115.020       inset 0.216 from the west and east edges and
                                            0.270 from the north and south edges
control region      21.708 x 115.020        at the west end of the core
whitby_tile         45.792 x 112.860        tile k at x = 27.108 + 50.976 k, y = 1.350, R0
channel             5.184                   west of every tile and east of tile 15
=================== ======================= ===============================================

The strip is 7.29:1, narrower than the specification's strip of about 8:1,
because the clock-gated tile is 45.792 um wide at the specification's starting
utilization of 58% and the height is kept.

3.2 Pins
--------

The slice has 3,154 signal pins. Each per-tile port lies on the die edge
straight across from the tile pin that it serves, so the pins of tile k lie
within that tile's span and keep the tile's bit order from west to east. The
pins are placed by ``flow/top/pins.py`` in the order below.

================= ====== ===== ==============================================================
Interface         Edge   Layer Order
================= ====== ===== ==============================================================
weight ports      north  M5    per tile, from x = 27.648 + 50.976 k to 72.384 + 50.976 k:
                               ``wgt_valid[k]``, ``wgt_kind[k]``, ``wgt_data`` bits 120 k to
                               120 k + 119, ``wgt_credit[k]``, ``wgt_cb_credit[k]``
core clock        north  M5    ``clk`` at x = 432.336, above channel 8
result drains and south  M5    per tile, from x = 27.792 + 50.976 k to 71.568 + 50.976 k:
tile scan                      ``res_valid[k]``, then the ``res_data`` bits 32 k to 32 k + 31
                               interleaved with ``scan_in`` and ``scan_out`` bits 16 k to
                               16 k + 15, then ``res_credit[k]`` and the last scan bits
activation input  west   M4    from the north: ``act_valid`` at y = 113.538, ``act_data``
                               bits 0 to 63 from y = 112.530 to 49.842, ``act_ready``
resets and ring   west   M4    ``rst_n``, ``ring_clk`` (y = 46.818), ``ring_rst_n``,
                               ``ring_in_valid``, ``ring_in_data`` bits 0 to 7,
                               ``ring_out_valid``, ``ring_out_data`` bits 0 to 7
test              west   M4    ``scan_en``, ``test_mode``, ``scan_in`` bits 256 to 267,
                               ``scan_out`` bits 256 to 267, ending at y = 2.034
================= ====== ===== ==============================================================

The west pins are spread evenly over the M4 tracks between 2 um from the
south and north edges, about 1.0 um apart. The east edge has no pins. The
slice's port buffers and the top's registers at the west pins lie inside the
slice, so a neighbour's pins should face the slice's pins straight across to
keep the wire within the budgets of section 5.3.

3.3 Layers
----------

The slice uses every routing layer of the kit. Its use of them is below.

======== =============================================================================
Layer    Use
======== =============================================================================
M1       cell rails and pin access
M2, M3   signals of the tiles, and of the top outside the tiles
M4       signals, the slice's west pins, the tiles' west and east pins
M5       signals, the tiles' supply straps, the north and south pins of the slice and
         of the tiles
M6       top signals, supply straps over the tiles
M7       top signals, supply straps
M8       supply mesh
M9       supply mesh, and the slice's VDD and VSS pins
======== =============================================================================

No layer is left free above the slice. Its LEF abstract obstructs M1 to M9
over the whole outline up to x = 842.724 um, so chip signals must route
around the strip, and the chip's supply reaches the slice only through the
bumps over its M9 straps.

3.4 Keep-outs
-------------

The abstract carries no halo. A neighbour that abuts the slice must keep its
own shapes at the kit's spacing from the slice's edge pins, on M4 along the
west edge and on M5 along the north and south edges. Inside the slice, the
cells and their rails stay in the core, 0.216 um from the west and east edges
and 0.270 um from the north and south edges, and the M9 straps end 0.261 um
inside the north and south edges. No chip wire may cross the slice on any
layer.

4. Power
========

4.1 Grid
--------

The tile has M1 and M2 rails and M5 straps, 0.12 um wide on a 5.4 um pitch,
which are its supply pins. The top adds M6 straps over the tiles, M7 straps
(0.544 um wide, four pairs to a tile pitch) that drop onto the rails through
stacked vias, and a mesh on M8 (horizontal) and M9 (vertical). The M8 and M9
straps are 1.6 um wide and stand 4.375 um apart, VDD and VSS alternating, so
each rail repeats every 8.75 um. The M9 straps run the full height of the
slice and are its supply pins in the LEF.

4.2 Bumps
---------

The IR figures assume the bump map below, which ``flow/top/bumps.tcl``
defines and ``flow/top/bumps.py`` turns into the feed points of the IR
analysis. Whitby-GEMM Specification, section 12, derives it.

================ ============================================================
Item             Value
================ ============================================================
grid             35 um in both directions, centred on the die
pad              16 um square
columns          24, at x = 18.970 + 35 i um (i = 0 to 23)
rows             3, at y = 22.780, 57.780 and 92.780 um (j = 0 to 2)
rails            VDD where i + j is even, VSS otherwise, 36 bumps each
same-rail pitch  49.5 um to the nearest bump of the same rail
feed points      each bump covers two M9 straps of its own rail and feeds
                 each at five points 3.5 um apart, 360 points per rail
================ ============================================================

The chip's bumps over the slice must land on these centres with pads of at
least this size. A sparser map or smaller pads invalidate the IR figures of
section 4.3.

4.3 IR Drop
-----------

The specification's limit of 3% static IR drop per rail is shared between
the levels, whose drops add. The shares and the figures of sign-off are
below.

========== ========= ====================== ======================
Level      Share     VDD                    VSS
========== ========= ====================== ======================
tile       0.5%      0.36% (2.51 mV)        0.37% (2.58 mV)
top        2.5%      1.12% (7.86 mV)        1.05% (7.32 mV)
sum        3.0%      1.48%                  1.42%
========== ========= ====================== ======================

The analysis holds the supply ideal at the bumps, so nothing of the 3% is
left to the chip. The drop in the package, the bumps and any chip wiring
ahead of them belongs to the chip's own budget and adds to these figures.
The slice uses 1.5% of its 3%.

4.4 Power
---------

Release 1.1 gates the clock of the tile's weight FIFO entries and holding
registers and holds its codebook and index data paths still (Whitby-GEMM
Specification, section 8). Sign-off's power of the tile at TT on the
workload was 7.571 mW in release 1.1 against 11.231 mW in release 1.0
(release-2 and release-1). The table below gives both by kind, from the tally's breakdown
of each sign-off power table (mW).

=========================== ================ ================
Kind                        Release 1.0      Release 1.1 tile
=========================== ================ ================
registers                   4.049            2.430
clock buffers and gates     2.402            1.478
repeater and slew buffers   1.635            0.716
port buffers                0.086            0.099
hold buffers                0.241            0.347
other logic                 2.818            2.500
total                       11.231           7.571
=========================== ================ ================

The tile's power follows its activity. The workload keeps every FIFO ahead
of its vectors and sends random data in cycles without a word, and a layer
stream with fewer valid vectors or more codebook swaps moves these figures.
In release 1.2 the tile draws 7.400 mW (release-3), with 609 hold buffers at
0.201 mW against release 1.1's 3,542 at 0.347 mW. The slice draws
121.84 mW, 16 tiles at 7.400 mW and 3.44 mW in the top's own cells, against
124.96 mW in release 1.1 and 183.28 mW in release 1.0.

5. Clocks
=========

5.1 Clock Pins
--------------

The slice has the two clocks below. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both, with 5% early and late derates on cells and wires.

=========== ====== ============== ========= ========== ===================================
Clock       Edge   Location       func      shift      Domain
=========== ====== ============== ========= ========== ===================================
clk         north  x = 432.336 um 1.0 ns    10.0 ns    tiles, activation input, sequencer
ring_clk    west   y = 46.818 um  5.0 ns    10.0 ns    ring node, asynchronous to clk
=========== ====== ============== ========= ========== ===================================

Inside the slice, ``clk`` runs from the north pin through the top's tree to
each tile's clock pin, an M5 pin on the tile's vertical centre line
(x = 22.908 um, y = 59.036 um in the tile), which the top reaches from M6.
The tile's control pins (``rst_n``, ``stall``, ``hold_req`` and
``cb_full``) lie on its west edge at 27.1 to 31.6 um, below the rows of the
top's clock trunk.

5.2 Insertion Delay
-------------------

The insertion delays of the release layout are below, from its
clock tree check on the final database and its sign-off report, in ps from
the clock pin of the slice. Each register's figure is taken midway between
its early and late arrival.

============================================ ======================== ========================
Point                                        SS mean (min to max)     FF mean (min to max)
============================================ ======================== ========================
tile clock pins                              250.1 (248.8 to 252.1)   153.6 (152.6 to 155.3)
tile registers, from the tile's clock pin    253.7                    139.7
tile registers, from the slice's clock pin   503.7                    293.2
top's registers on clk                       514.6 (444.8 to 540.5)   299.6 (260.9 to 316.7)
top's port registers on clk, from that mean  at most 24.2             at most 15.5
registers on ring_clk                        183.2 (140.0 to 187.1)   98.2 (76.2 to 100.8)
============================================ ======================== ========================

The 16 tile clock pins lie within 3.2 ps of each other at SS and 2.7 ps at
FF, and the top's registers on ``clk`` arrive 10.8 ps (SS) and 6.4 ps (FF)
after the tiles' registers. For the chip's clock tree the slice is one sink
on ``clk`` with about 504 to 515 ps of insertion delay at SS (293 to 300 ps
at FF), and one on ``ring_clk`` with about 183 ps (98 ps).

5.3 Port Budgets
----------------

Every port budget counts from the slice's reference register, the register
whose clock arrives nearest the mean arrival of all the top's own registers
at that corner, in func, against that port's own neighbour. An input budget is
the time from that arrival to the data at the slice's pin, and an output
budget the time that the neighbour needs from the slice's pin to its own
capture edge. Inputs are timed as driven by a BUFx4 and outputs with a 4 fF
load. The minimum delay is 0 on every port, so data at an input may change
no earlier than the reference register's clock arrival. The weight and
drain inputs run straight to the tiles' pins, and the slice repairs their
hold after routing, so a neighbour that launches earlier than that arrival
takes the difference from the slice's hold slack below. Any skew between a neighbour's registers and the slice's port
registers is spent from these budgets. The budgets and the slack in ps that
the slice keeps inside beyond them (func, setup at SS and hold at FF) are
below, from release 1.2's run records named under the table. A figure that
release 1.2 did not record is marked missing.

================ ============== ======= ======= ================== ==================
Interface        Neighbour      Input   Output  Setup slack SS     Hold slack FF
================ ============== ======= ======= ================== ==================
weight ports     weight buffer  350 ps  350 ps  missing            +8.18 (inputs)
result drains    vector unit    400 ps  400 ps  missing            missing
activation input gather stage   550 ps  500 ps  missing            missing
register ring    ring nodes     2.5 ns  2.5 ns  +1869.2 (lowest)   missing
every port       all            -       -       +127.65 (lowest)   +7.98 (lowest)
================ ============== ======= ======= ================== ==================

The last row is the flat read of the final slice in run release-3
(section 2.1): the lowest slack of the paths from every input and to every
output, which that read does not give by interface. The ring's +1869.2 ps is
the lowest setup slack of its paths in release 1.2's tally (run release-3).
The weight inputs' +8.18 ps was read flat on release 1.2's routed top,
before its ECO rounds (run hold-recovery-1). Until each interface's figures
are recorded, a neighbour that launches early takes the difference from
+7.98 ps, the lowest hold slack of any port.

The weight and result ports lead straight to the tiles' pins, so their
slacks in the top's views rest on the tile's timing model (section 2.1). The reset pins have no budget. In func they are bounded to
1.0 ns from the pin to their synchronizers, without a hold check.

The neighbours must also match the slice's cycle timing. A vector reaches
tile k exactly k cycles after tile 0, so the weight buffer sends tile k's
weight stream k cycles behind tile 0's, and it must answer each weight credit
with a word within five cycles to sustain one vector per cycle (Whitby-GEMM
Ports and Registers, section 8.2). The vector unit gives its first drain
credit no earlier than cycle F + 8 of its own reset (section 9 there).

6. Resets
=========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins,
and each passes through a two-stage synchronizer in its own domain. Their
rules, from Whitby-GEMM Ports and Registers, section 15, are below.

============ =============== ============================================================
Reset        Low for at      Release
             least
============ =============== ============================================================
rst_n        32 clk cycles   the slice's first normal cycle F is 3 cycles after the pin
                             is first sampled high
ring_rst_n   4 ring_clk      F is 2 ring_clk cycles after the pin is first sampled high
             cycles
============ =============== ============================================================

Both clocks must run while either reset is low, and an asynchronous edge can
add one cycle to the counts. ``rst_n`` is shared with the weight buffer, the
vector unit and the gather stage. Their first normal cycles must lie within
7 ``clk`` cycles of the slice's, because every unit waits 8 cycles after its
own reset before its first credit, and a wider release skew loses credits at
a unit still in reset.

A reset of one domain alone leaves the other running. A core reset clears the
sequencer, the activation buffer, the counters and every tile, and the
results of unfinished layers are lost. The ring node keeps forwarding, its
registers keep their values, and it replays the whole configuration to the
core, the run enable last, once the core is out of reset. A ring reset
clears the ring registers. The core finishes the layer that it is running,
stops at the next layer start, and waits for the cleared table and a new run
enable. No port accepts a transfer while the logic behind it is in reset,
and ``act_ready`` rises in cycle F + 1.

7. Scan
=======

The slice is full scan with 268 chains, each on one clock, none longer than
300 flops. In shift both ``scan_en`` and ``test_mode`` are held at 1 and every
chain shifts at 100 MHz on its own domain's clock. ``test_mode`` also passes
the reset pins around their synchronizers so that the tester controls the
resets, and every clock gate takes ``scan_en`` as its test enable. In func
both pins are 0. The chains of the final netlist are below.

================== ============= ============ ========= ==========================
Chains             Scan bits     Pins         Clock     Flops per chain
================== ============= ============ ========= ==========================
16 in each tile    0 to 255      south, under clk       261 or 262
                   (16 k to      tile k
                   16 k + 15)
control region     256 to 265    west         clk       222 or 223
ring node          266, 267      west         ring_clk  185 and 184
================== ============= ============ ========= ==========================

The chains link each flop's inverted output to the next flop's scan input,
so a chain with an odd number of flops inverts the data that it shifts
(164 chains of the final netlist invert and 104 do not). The chains are stitched
after placement, so the RTL ties ``scan_out`` low and the chains exist only
in the final netlist, which the scan shift check has shifted bit by bit
through every chain. A tile's chains run through the flops of one clock
branch (the flops behind one clock gate, or on the free clock) before the
next, so a chain crosses between branches at most 4 times and the 16 chains
29 times in all. The order of the flops in each chain is listed in the
tile's stitch report (``scan_chains.txt``), which pattern generation reads
with the final netlist. In shift every port has 40% of the 10 ns period
(4.0 ns, 4.01 ns at the tile's scan ports). Only the func and shift modes are
constrained and signed off. A capture mode is not.

8. Register Ring
================

The ring node sits between ``ring_in_*`` and ``ring_out_*`` on ``ring_clk``
and forwards every byte one cycle later. A frame is exactly six consecutive
valid bytes (command, address and four data bytes) followed by at least one
idle cycle, which the chip's ring must keep. A frame whose hop count is zero
and which is not marked done is executed here and marked done, and any other
frame not yet done passes with its hop count lowered by one. A frame cut
short or run on never writes. ``ring_out_data`` is meaningless while
``ring_out_valid`` is low. The frame and the register map are given in
Whitby-GEMM Ports and Registers, sections 11 and 12.

Each ring port has 2.5 ns outside the slice, and a ring byte passes through
the node's command and read-data logic inside, where it keeps the
setup slack at SS that section 5.3 gives. The node's neighbours are the previous
and the next node of the chip's ring, on the same ``ring_clk``.

9. Known Weaknesses
===================

The points below are open in release 1.2 and bear on integration.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Effect on integration
   * - The tile keeps +5.2 ps of setup at SS and +6.4 ps of hold at FF
       alone, and read flat in the slice its paths keep +5.21 ps of setup
       and +6.57 ps of hold.
     - Clock uncertainty or derate that the chip adds beyond the slice's
       own (section 5.1) is taken from these margins inside the tiles, where
       it cannot be repaired from outside the macro.
   * - The tree's balance rests on the global router keeping the trunk on
       its rows at the tile clock pins' height. The routed tree spreads the
       pins 3.2 ps at SS, and fresh global routes of release 1.0's earlier
       databases spread them 16.3 and 22.4 ps.
     - The insertion delays of section 5.2 hold for this layout only. A
       rebuilt top must pass its clock tree check again and give its own
       figures.
   * - The timing models are func only, and the top's Liberty views are
       about 15.7 MB each.
     - Shift is timed on the netlists and SPEF (section 2.1).
   * - Each SDC view holds for its own corner only (section 2.1).
     - Read at another corner, a view counts the port budgets from a
       register that sign-off does not pick there. Release 1.0's single
       views read the top's hold at FF 0.61 ps better than sign-off.
   * - The tile's power follows its activity, and sign-off's figure comes
       from the workload without cell delays (section 4.4).
     - A layer stream with fewer valid vectors, more codebook swaps or
       glitches draws more than the figures of section 4.4.
   * - With a new codebook for every slice the bench measures 800 vectors
       per 1,000 cycles against the port's limit of 842, with the
       workload's weight buffer timing (Whitby-GEMM Specification,
       section 6).
     - The sustained rate with changing codebooks is below one vector per
       cycle.
   * - DRC ran on a sample of windows and LVS without device extraction
       (section 2.1).
     - A full DRC and a device-level LVS of the slice are still to be run,
       at the latest in the chip's own runs.
   * - One run of the ECO's func round stopped with a Tcl dictionary error
       that did not recur on the same inputs. The release runs' rounds ran
       through.
     - A rebuild of the top may need that stage rerun.
