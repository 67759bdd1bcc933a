==================================================================
power-estimate-1 : the flow's tile power against release 1.0
==================================================================

``make tile-power`` gives the tile's power at TT on the workload at any
stage from placement on, so that a change can be judged before routing and
sign-off. This run holds it against sign-off's power check of release 1.0
(release-1, 11.23 mW a tile) on the release build's own databases, read as
given, on 4 threads of a 15-core machine.

Method
======

The locked bench runs ``+test=workload`` on the RTL under Verilator with
``flow/tile/power_ports.sv`` bound to every tile. The monitor writes each
tile's ports just ahead of every rising edge, 6,163 edges in all, from reset
to the end of the run. ``flow/tile/power_replay.py`` replays one tile's
record on the stage's gate netlist in Icarus (the kit's RVT models for every
Vt, through the simulation copy that the scan check uses). Inputs change
20 ps after each edge with the flops, outputs are sampled 50 ps ahead of the
next, and every output bit must equal the RTL's from the first cycle in
which the gates give it a value. The replay dumps every pin of every cell.
``flow/tile/power.tcl`` reads the TT libraries of the three Vts, the func
SDC, the stage's parasitics and the VCD, and fails when fewer than 95% of
the cells' pins take their activity from it.

=========== ======================== ==========================
Stage       Wires                    Clocks
=========== ======================== ==========================
3_3_place   placement estimate       ideal, no tree
4_1_cts     placement estimate       propagated
5_1_grt     stored global route      propagated
6_final     ``6_final_TT.spef``      propagated
=========== ======================== ==========================

Results
=======

The table gives each stage against sign-off's figures for the released
tile (tile 0 replayed, mW, ratio to sign-off in parentheses).

========= =============== ============== ============== ============== =========
Stage     Total           Clock          Sequential     Combinational  Pins
========= =============== ============== ============== ============== =========
3_3_place  8.919 (0.794)  0.132 (0.055)  4.168 (1.029)  4.619 (0.966)  97.88 %
4_1_cts   11.301 (1.006)  2.429 (1.011)  4.068 (1.005)  4.803 (1.005)  97.69 %
5_1_grt   11.624 (1.035)  2.519 (1.049)  4.063 (1.003)  5.043 (1.055)  97.70 %
6_final   11.223 (0.999)  2.402 (1.000)  4.039 (0.998)  4.782 (1.000)  97.71 %
sign-off  11.231          2.402          4.049          4.780          100 %
========= =============== ============== ============== ============== =========

At the final stage internal, switching and leakage power read 7.050,
4.169 and 0.0045 mW against 7.058, 4.169 and 0.0046 mW. The largest
instance groups agree to 4 uW:

====================== ======== ======== ======== ========
Instances              Sign-off 6_final  5_1_grt  3_3_place
====================== ======== ======== ======== ========
synthesized gates      2.818    2.820    2.989    2.868
u_weight_port.entry*   1.530    1.528    1.526    1.570
clkbuf_leaf_*          1.355    1.355    1.409    0.000
load_slew*             1.108    1.108    1.179    1.139
g_row*                 1.068    1.064    1.081    1.229
clkbuf_* (not leaf)    0.938    0.938    0.979    0.000
wire*                  0.395    0.395    0.417    0.406
hold*                  0.241    0.241    0.224    0.040
====================== ======== ======== ======== ========

Placement has no clock tree and fewer hold buffers, and reads 2.31 mW low,
almost all of it the tree. Its sequential and combinational power together
read 8.787 mW against 8.829 mW (0.995). The clock tree stage is the
earliest stage with the whole tile, within 0.6% of sign-off. The global
route reads 3.5% high, from its wire estimate on combinational nets and the
leaf nets of the tree, which extraction brings down. Leakage before Vt
recovery is about 3.5 times the final figure, 0.015 mW, which does not move
the total.

Tiles
=====

Tiles see the same stream one cycle apart, and the later tiles' last
vectors fall after the end of the run. Four tiles replayed on the final
netlist read 11.223 (g_tile[0]), 11.217 (g_tile[5]), 11.191 (g_tile[10])
and 11.185 mW (g_tile[15]), 0.3% apart. Sign-off averages the sixteen and
reads 11.231 mW, so tile 0 is replayed by default. It has the most
activity of the four and lies within 0.1% of sign-off. ``POWER_TILES`` replays
others.

Time
====

The port record is built once for each change of the RTL or the bench
(44 s for Verilator, under 1 s to run). The stages then take:

=================== =========== =========== =========== ===========
Step                3_3_place   4_1_cts     5_1_grt     6_final
=================== =========== =========== =========== ===========
netlist             flow's      under 1 s   under 1 s   flow's
replay compile      6 s         6 s         5 s         5 s
replay simulation   345 s       292 s       353 s       297-371 s
report              37 s        about 40 s  50 s        54 s
make in all         6 min 28 s  5 min 36 s  6 min 50 s  6 to 7 min
=================== =========== =========== =========== ===========

Several replays ran at once on this machine, one thread each. The
simulation is the bulk of the time. A Verilator build of the same netlist
simulates the run in 10 s but takes 5.5 min to compile at -O1 on 2 jobs,
so it pays only for several tiles.

Failing cases
=============

``make tile-power-negative`` replays the first 1,000 cycles of tile 0's
record on the placed tile, once as recorded (which passes), once with the
tile's reset asserted for one cycle at cycle 620 and once with ``stall``
held for ten cycles from there. Both corrupted replays fail with "outputs
differ from the RTL", and a missing record fails. The report fails with
"POWER FAIL: 0 of ..." when the VCD is read at the bench's scope instead of
the tile's, and on a missing VCD. It took 2 min 11 s on the release's
placed tile.

Unchecked and weak points
=========================

- 2,201 pins on ungated clock nets (1,939 at placement) take the SDC's
  clock activity, which equals the replay's, and are not counted as
  annotated, so every stage reads 97.7 to 97.9% against sign-off's 100%.
- The replay's flops start unknown where the RTL's start at zero, and the
  VCD reader counts the transitions out of the unknown state by its own
  rule. The record starts at time zero like sign-off's run, so the reset
  cycles are included.
- Zero-delay models count no glitches, as sign-off does not.
- One tile is replayed. A change that moves activity between tiles, or
  that the later tiles see less of, is seen only with ``POWER_TILES``.
- Placement leaves out the tree, and the global route's wire estimate
  reads 3.5% high on this layout. The ratios above are of this one
  layout, and a change that moves wire length moves them.
- The stage's own build was not run here. Only the release's stored
  databases were read.
