==================================================================
power-recovery-1 : the tile's power from 11.23 mW to 7.52 mW
==================================================================

Release 1.0's tile drew 11.23 mW at TT on the workload (power-before-1). The
breakdown put the weight FIFO's 1,320 entry flops first (1.53 mW), clocked
in every cycle behind their feedback muxes although each entry is written
about once in eleven cycles, with the clock tree's leaves behind them. The
repeaters came next (1.64 mW), and the trace of the repeater groups
(repeaters-1) found their largest branches on the index registers (0.62 mW)
and on ``load_word`` to the codebook banks (0.56 mW), both driven from
registers that follow ``wgt_data`` in cycles with no word.

Two RTL changes were made, largest first, and each was judged at global
route with the flow's own power report at TT on the workload's activity
(``make tile-power POWER_STAGE=5_1_grt``, power-estimate-1), which reads
3.5% high at that stage against sign-off on release 1.0's layout.

1. Changes
==========

The first change (commit ``252d0ea``) gives each weight FIFO entry its own
clock gate, enabled in the cycle that writes it, and drops the entries'
feedback muxes. The drain's 160 holding flops get a gate on the copy.

The second change (commit ``60a1fb2``) holds two data paths still. The
codebook banks now see the port register's data only while it holds a
codebook word and zeros otherwise, so the 1,280 codebook data pins and their
repeaters no longer follow the port's data in every cycle. The index register
takes the port register's word by fall-through only when it is a weight
word, so bubbles with an empty FIFO leave it still. The FIFO write gates also
stay closed for a word that leaves at once, which review finding 27 asked
for, although no bench run has such a word (clock-gates-1).

The specification's clock gating section gives every gate, its enable, its
reset and its test-mode behaviour, and review findings 23 to 33 cover the
changed sections.

2. Judged at Global Route
=========================

The table gives the flow's estimate at global route for each step, on the
same workload replay of tile 0 (mW).

================ =========== ======== ========== ============= =========== ======
Layout           Commit      Total    Clock      Sequential    Combin.     Cells
================ =========== ======== ========== ============= =========== ======
release 1.0      ``c7ad447`` 11.624   2.519      4.063         5.043       26,880
FIFO and drain   ``252d0ea``  9.268   1.530      2.811         4.927       24,833
gates
held data paths  ``60a1fb2``  7.785   1.512      2.438         3.835       25,070
================ =========== ======== ========== ============= =========== ======

Both steps went on to the full run. The first took 2.36 mW off at global
route, mostly from the entries' clock pins and the leaves behind them. The
second took 1.48 mW more, mostly from the codebook branch (the ``load_slew``
and ``wire`` repeaters fell from 1.38 to 0.61 mW and the codebook flops from
0.33 to 0.04 mW).

3. Sign-off
===========

The tile was built from synthesis to its views with the RTL of
``60a1fb2`` (the build started at commit ``592115c``) on 8 threads, and
``signoff run`` (signoff-tile-5) passed every check but the record, whose figures moved by more than their tolerance (cell area
3,838.2 against 4,030.7 um2, die 5,168.1 against 5,667.8 um2, power 7.524
against 11.231 mW, synthesized cells 20,675 against 23,987). The run with
``--record`` (record-tile-2) then gave SIGNOFF PASS whitby_tile, 27 checks
passed, and wrote
the new figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 6 (all): rtl/whitby_clock_gate.sv:12: ... inverted at pin CLK
               of u_weight_port.g_entry[0].u_write_gate.u_icg
         note: survivor 99 (control): rtl/tile_control.sv:94: ... stuck at 1, in the
               logic of g_row[0].u_mac_row.datapath_enable
   PASS  power        3 of 3 items passed
   PASS  goals        2 of 2 items passed
   figures: synth_cells=20675 die_area_um2=5168.1 cell_area_um2=3838.2
            wire_length_um=1.1433e+05 power_mw=7.5238 setup_slack_ns=0.005736
            hold_slack_ns=0.00595
   SIGNOFF PASS whitby_tile: 27 passed

Mutant 6 writes the same words half a cycle early and changes no port. The
clock gate check fails it, and it is one of that check's failing cases
(clock-gates-1). Mutant 99 is release 1.0's mutant 100, which the idle gate
check catches.

The table below sets sign-off's breakdown of the new tile against release
1.0's (``checks/power_breakdown.py`` on each sign-off power table, mW).

=========================== ================ ================
Kind                        Release 1.0      New tile
=========================== ================ ================
registers                   4.049            2.425
clock buffers and gates     2.402            1.454
repeater and slew buffers   1.635            0.716
port buffers                0.086            0.095
hold buffers                0.241            0.332
other logic                 2.818            2.502
total                       11.231           7.524
=========================== ================ ================

The largest register groups moved as below.

=========================== ================ ================
Register group              Release 1.0      New tile
=========================== ================ ================
``u_weight_port.entry``     1.530            0.434
codebook                    0.329            0.041
``u_drain.hold``            0.180            0.017
index register entries      0.177            0.143
port data register          0.294            0.280
=========================== ================ ================

4. What It Cost
===============

The tile's outline follows its netlist at 58% utilization, and the netlist
lost the 1,320 feedback muxes, so the tile is now 45.738 x 112.860 um against
50.220 x 112.860 um. Timing holds: setup +5.74 ps at SS and hold +5.95 ps at
FF, against +5.46 and +5.78 ps in release 1.0.

Hold buffers rose from 1,719 to 2,889. At global route 1,711 of the 2,465
hold buffers of the first step served scan inputs, 894 of them on the FIFO
entries' chains: the chains are stitched by placement and cross between the
branches of the 11 new gates at almost every flop. Stitching each chain's
flops by clock gate would remove most of them, and is not done. They draw
0.33 mW, so the cost in power is about 0.09 mW.

5. Not Run
==========

The power of the remaining repeater groups (index registers, position
registers, read pointer, 0.72 mW in all) was not attacked, and no change to
the clock tree's buffers or clustering was tried. The tree builder chose
BUFx16f for 531 of the tile's clock buffers, which draw 1.40 mW. The trees
of the five MAC rows' idle gates, clocked whenever a row works, take 0.65 mW
of that (101 buffers for 980 flops), and the free tree's leaves 0.34 mW.
Smaller leaf buffers are the next item of the clock's power.

A run of ``signoff run`` after the record (signoff-tile-6) compared every
recorded figure and gave SIGNOFF PASS whitby_tile, 28 checks passed.
