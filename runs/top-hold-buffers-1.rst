=====================================================================
top-hold-buffers-1 : the top's extra hold and port buffers traced
=====================================================================

The top around the clock-gated tile (top-rebuild-1, signed off as
signoff-top-11) draws 4.38 mW in its own cells against 3.58 mW in release
1.0 (release-1). Its hold buffers rose from 2,891 to 4,412 and its port
buffers from 0.82 to 1.06 mW. This run traced both to the tile's weight
pins. It read the two stored builds and ran no flow stage.

Every figure below was written by ``flow/top/hold_report.py`` into
``runs/top-hold-buffers-1.txt``, from three kinds of input made for it:
``flow/top/hold_trace.py`` listed every hold and port buffer of each stage's
database (``4_2_cts`` to ``6_final``) with the tile pin or register that it
serves, ``flow/top/hold_paths.tcl`` reported the hold path into every tile
input pin of each ``6_final.odb`` at FF on its extracted SPEF, with the
flow's constraints, and ``flow/top/hold_tile_paths.tcl`` did the same from
every input of each tile's ``6_final.odb``. Each was run with ``openroad
-threads 2`` under ``nice -n 10`` and took under 30 s and 1.1 GB. The
report also read sign-off's power tables (``power/instances.tsv``), the
tile's Liberty views at SS and FF, and the tree stage's own hold report
(``reports/cts_hold.txt``).

1. Where the Buffers Sit
========================

The hold buffers of each final layout are listed below by the endpoint
that they serve, with sign-off's power at TT under the workload. The
weight pins of the tiles carry 1,309 of the 1,521 added buffers and
0.560 of the 0.561 mW added. The tile scan inputs carry 149 more, and the
16 drain credit inputs 16, but neither toggles under the workload.

================== ============ ========== ============ ==========
Endpoint           release-1    mW         current      mW
================== ============ ========== ============ ==========
tile weight pins   628          0.197      1,937        0.757
tile scan inputs   100          0.000      249          0.000
``res_credit``     0            0.000      16           0.000
control, D pins    511          0.122      509          0.118
control, SI pins   1,443        0.016      1,483        0.020
control, other     209          0.002      218          0.002
total              2,891        0.336      4,412        0.897
================== ============ ========== ============ ==========

The activation hop, ``stall`` and ``rst_n`` carry no hold buffer in either
layout. The hop keeps 104.3 ps of hold slack at FF without any buffer
(110.3 ps in release 1.0), since the tile's clock to output at FF is over
200 ps, so the shorter tile pitch plays no part. The control region's own
paths hold as many buffers as before.

Every weight, scan and drain buffer was added by the tree stage's repair
(``cts.tcl``), on its global route's estimate, before the global route
stage. The global route stage and the ECO rounds added the control
region's scan and data buffers, in nearly equal numbers in both layouts:

.. code-block:: text

   hold buffers of current by the stage that added them (added and later removed: 0)

   endpoint       tree stage  global route  ECO func  ECO shift  ECO func 2  final
   weight               1937             0         0          0           0   1937
   scan                  249             0         0          0           0    249
   control data          393           113         0          3           0    509
   control scan            0          1468        10          0           5   1483
   total                2809          1581        10          7           5   4412

In release 1.0 the tree stage added 602 weight buffers and the first ECO
round 26 more. The tree stage's log gives the same picture: 1,641
endpoints short of hold before its repair against 908.

The weight buffers grow from east to west. Tiles 12 to 15 carry 16 to 32
each, as in release 1.0 (10 to 36), and tiles 0 to 3 carry 192 to 208
against 29 to 56.

2. Why
======

The weight inputs are timed from the top's reference register (the
register nearest the mean clock arrival of the top's own registers) to the
tile's model, whose hold at the weight pins lies about 100 ps after the
tile's clock pin at FF. In both layouts the slack without any buffer sits
at the repair margin itself, 10.3 ps (release 1.0) and 12.3 ps (current)
on average at FF, so a few picoseconds decide whether each of the 1,952
pins gets no buffer, one or two. Two changes took those picoseconds away.

The first is the clock tree that the tree stage saw. Its worst paths after
repair give the reference register's clock and each tile's clock pin at FF
on the stage's estimate. Release 1.0 had 108.2 ps between them at tile 0
and 113.7 ps at tile 15, the current layout 96.2 ps at tiles 0 to 2 and
113.7 ps at tile 14:

.. code-block:: text

   layout     tile            from  reference  tile clk  difference  lib hold  slack
   release-1     0    wgt_data[53]      357.2     249.0       108.2     102.9   10.1
   release-1    15  wgt_data[1837]      357.2     243.5       113.7     108.4   10.1
   current       0     wgt_data[6]      338.1     241.9        96.2     113.9    9.9
   current       6   wgt_data[733]      338.1     236.7       101.4      96.0   10.1
   current      11  wgt_data[1433]      338.1     231.0       107.1     102.0   10.0
   current      14  wgt_data[1686]      338.1     224.4       113.7     108.3   10.0

The eastern tiles lost nothing and the western tiles 12 ps. Over the tiles
that each report lists, the tile pins spread 17.5 ps from west to east on
that estimate against 5.5 ps. This is the spread that top-rebuild-1 traced
to the status wires crossing the western tiles at the clock pin's height.
The balance of the control region also ended 4.1 ps before the tiles'
registers at SS (after three delay buffers) where release 1.0's ended 12.9
ps after them, which took a few more picoseconds from every tile. On the
routed wires the difference is smaller: the reference lies 101 ps after the
clock pin of tile 0 at FF (early against late), about 5 ps more than the
estimate read, so the tree stage buffered the western tiles for a margin
that the routed tree does not need.

The second is the tile's Liberty view. The mean hold at the weight pins did
not rise
(96.6 against 94.1 ps at 20 ps slews at FF), but its spread did. At the
slews of the routed top:

.. code-block:: text

   layout     pins   10%  median    90%    max  deviation
   release-1  1952  96.4   100.6  107.3  109.4        4.0
   current    1952  83.5   103.2  111.2  115.8       10.7

Only the upper half of the pins gets buffers, so the 4 to 6 ps added there
count and the lower tail gives nothing back. Inside the tile the weight
port registers now see the clock 182.6 ps after the clock pin at FF against
164.0 ps, because the free-running register branch (``clk_regs``) starts
with four delay buffers (``delaybuf_5`` to ``delaybuf_8``) instead of two,
so that it matches the branches behind the new FIFO write gates. The tile's
own hold repair answered with about one more buffer on each weight input
(5.0 against 4.1 on the worst path, 88.1 against 63.1 ps from pin to D), to
its own reference register and margin, pin by pin, which left the wider
spread at the pins. The clock to output of the hop pins moved by 3 to 4 ps
on average and needs no buffer.

The routed timing of the current layout shows the shares. The table below
counts the buffers that each pin would need at FF on the routed wires, from
its slack without its buffers over one buffer's mean delay (11.6 ps), with
terms of that slack taken from the same pin of release 1.0:

============================================ ============== ==============
Case (weight, scan and drain pins)           need at 10 ps  need at 6 ps
============================================ ============== ==============
current layout as routed                     1,391          925
with release 1.0's clock difference          1,427          894
with release 1.0's tile view hold            1,086          565
with release 1.0's clock, hold and path      1,024          509
in place, current layout                     2,202
in place, release 1.0                        728
============================================ ============== ==============

On the routed wires the tile view's spread accounts for about 300 of the
buffers at the flow's margin of 10 ps (360 at the ECO's 6 ps), and the
clock spread for few, since the western tiles lose what the eastern tiles
gain. The rest of the 2,202 in place, about 800, is the tree stage
repairing on an estimate that read the western tiles' margin about 5 ps
short. Release 1.0's estimate read it about 4 ps long, so it placed fewer
buffers than its routed wires need at 10 ps (728 against 1,024) and its
first ECO round added 26.

3. Port Buffers
===============

The port buffer count is unchanged (3,139), and 0.231 of their 0.235 mW
rise lies in the 1,952 input buffers of the weight pins, nearly all of it
switching (0.273 against 0.495 mW). A cell that drives a tile weight pin
now switches 0.343 uW (a port buffer) or 0.294 uW (a hold buffer) against
0.140 uW, because the tile's weight pins present more wire. The tile's
model lumps each input's own net into its pin capacitance:

.. code-block:: text

   pins        layout  nets  pins fF  wire fF  distance
   weight   release-1   122    0.441    0.577       4.1
              current   122    0.441    2.135      11.9

The cell on each weight pin's net (a hold buffer of the tile) lies 11.9 um
from the pin on average against 4.1 um. The other input groups are as
before. Why the tile's placement moved those cells was not traced.

4. Fix
======

Three changes would recover most of the 0.80 mW. None was applied, and each
saving below is an estimate from sign-off's power table, at 0.391 uW for
each weight hold buffer of the current layout.

- Repair the tile input pins' hold once, in the first func ECO round on the
  extracted wires, and keep the tree stage and the global route stage from
  buffering them. At the ECO's 6 ps the routed wires need about 825 weight
  buffers against 1,937 (0.43 mW less), at 10 ps about 1,234 (0.27 mW
  less). The ECO would then route about a thousand more nets, and the
  tile's weight budget, which counts the top's hold buffers, would need
  measuring again.
- Keep the tile's first cell at each weight pin, as the top places its own
  port buffers, so that the pin's wire returns to about 0.6 fF. The cells
  that drive the weight pins would then switch about 0.27 mW against 0.64
  mW (0.36 mW less, 0.27 mW of it in the port buffers).
- Narrow the tile view's spread at the weight pins, for instance by
  clocking the weight port registers from a branch without the four delay
  buffers. On the routed wires release 1.0's view would save about 360
  more weight buffers at 6 ps (0.14 mW), and the tile would need fewer hold
  buffers of its own on these pins. This was not measured.

Moving the tile's status pins off the clock pin's height would remove the
west to east spread of the tree stage's estimate. With the reference kept at
the tiles' mean, each tile would then need about what a tile at the mean
margin needs, about 100 by interpolation between tiles 6 and 11 on that
estimate, or about 1,600 in all (0.14 mW less). This is the weakest of the
estimates, since the estimate's arrivals at the other tiles were not read.

5. Read and Not Run
===================

The inputs of the report were made with the commands below, ``$REL`` and
``$CUR`` being the release-1 and current build folders, each layout named
``release-1`` or ``current`` in ``build/hold_trace`` and
``build/hold_paths``. The tile's command ran with ``CHECK_SDC`` set to
``constraints/whitby_tile_func.sdc`` and its own ``6_final`` database and
SPEF.

.. code-block:: text

   INPUT=$CUR/whitby_top/5_1_grt.odb OUTPUT=build/hold_trace/current/5_1_grt.tsv \
     openroad -threads 2 -python -no_splash -exit flow/top/hold_trace.py
   FLOW_DIR=flow THREADS=2 CORNER=FF PLACE_VTS="R L SL" FLOW_SDC=constraints/whitby_top_func.sdc \
     TILE_LEF=$CUR/whitby_tile/whitby_tile.lef TILE_LIB=$CUR/whitby_tile/whitby_tile_FF.lib \
     INPUT=$CUR/whitby_top/6_final.odb SPEF=$CUR/whitby_top/6_final_FF.spef \
     OUTPUT_PREFIX=build/hold_paths/current_FF openroad -threads 2 -no_splash -exit flow/top/hold_paths.tcl
   python3 flow/top/hold_report.py --layouts release-1 current --traces build/hold_trace \
     --paths build/hold_paths --liberty $REL/whitby_tile $CUR/whitby_tile \
     --power $REL/signoff/whitby_top/power/instances.tsv $CUR/signoff/whitby_top/power/instances.tsv \
     --tree-hold $REL/whitby_top/reports/cts_hold.txt $CUR/whitby_top/reports/cts_hold.txt \
     > runs/top-hold-buffers-1.txt

No flow stage, ``make`` target or sign-off run was started, and nothing
was written into either build folder. The tree stage's figures come from
its stored report, which lists only its ten worst paths, so its clock
arrival at the other tiles was not read, and no fresh global route of its
database was made. The counts of buffers needed rest on one buffer's mean
delay and leave the shorter wires of a path without buffers out, so they
are estimates. Only FF was analysed, where hold binds (+6.5 ps against
+31.1 ps at SS), and only func with scan enable free, as the flow repairs.
The power is sign-off's, from a workload without scan traffic, so the scan
and drain credit buffers show no power. In release 1.0's first ECO round
the databases hold 29 new hold buffers where its log reads 20 inserted.
The tile's port budgets were not measured on this layout.
