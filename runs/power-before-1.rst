=====================================================================
power-before-1 : release 1.0's power by kind and unit
=====================================================================

Release 1.0 draws 11.23 mW a tile and 183.28 mW for the slice at TT under
the workload (release-1), against the specification's release 1.1 goals of
at most 9.5 mW a tile and 156 mW for the top. This record breaks the
released power down by kind of cell and by RTL unit, as the figures before
any recovery.

``checks/power_breakdown.py`` read the release-1 build (commit
``c7ad447``) and wrote nothing into it. Of each level's sign-off folder it
read ``power/instances.tsv`` (sign-off's power of every instance, written by
the release run) and ``layout/final.v`` (sign-off's netlist of the same
database). It read the RTL of this branch, which is that of ``c7ad447``.
The breakdowns ran as part of the tallies, with every input pointed at the
release build (``$REL`` is the release-1 build folder):

.. code-block:: text

   make tally TALLY_TILE_SIGNOFF=$REL/signoff/whitby_tile TALLY_TOP_SIGNOFF=$REL/signoff/whitby_top \
     TALLY_TILE_DB=$REL/whitby_tile/6_final.odb TALLY_TILE_BEFORE=$REL/whitby_tile/5_3_eco.odb \
     TALLY_TILE_AFTER=$REL/whitby_tile/5_4_vt.odb TALLY_TILE_VIEWS=$REL/whitby_tile/whitby_tile \
     TALLY_TOP_DB=$REL/whitby_top/6_final.odb TALLY_TOP_VIEWS=$REL/whitby_top/whitby_top

Both tallies took 3 min at 2 threads, the breakdowns 3 s (tile) and 7 s
(top). Sections 1 to 5 of both tallies came out equal to the release run's
tallies, apart from the folder names.

Tile
====

The tile's 86,130 instances add up to 11.231 mW, by kind:

.. code-block:: text

   kind                       cells      mW   share
   registers                   4182   4.049   36.1%
   clock buffers and gates      639   2.402   21.4%
   repeater and slew buffers   2297   1.635   14.6%
   port buffers                 335   0.086    0.8%
   hold buffers                1719   0.241    2.1%
   other logic                17892   2.818   25.1%
   physical cells             59066   0.000    0.0%
   total                      86130  11.231  100.0%

Sign-off's own groups are 2.40 mW clock, 4.05 mW sequential and 4.78 mW
combinational. The clock kind (2.402 mW) and the registers (4.049 mW) match
them, and the four other kinds add up to 4.780 mW. The largest register
groups are listed below.

.. code-block:: text

   register group                           flops     mW  share
   u_weight_port.entry                       1320  1.530  13.6%
   g_row[*].u_mac_row.product_q               320  0.376   3.3%
   codebook                                  1280  0.329   2.9%
   load_word                                  120  0.294   2.6%
   g_row[*].u_mac_row.g_slot[*].weight_q      160  0.208   1.9%
   u_drain.hold                               160  0.180   1.6%
   u_lookup.g_row[*].g_slot[*].entry           80  0.177   1.6%

The table below gives each unit's own cells (registers and gates by name,
synthesized cells traced to the registers that they feed) and, in the last
column, the unit with the flow's clock, repeater, port and hold buffers that
serve its registers.

=================== ============ ========= ====================
Unit                Own cells    Own mW    With its buffers, mW
=================== ============ ========= ====================
u_control           322          0.190     0.267
u_weight_port       4,387        2.043     3.684
u_codebook          1,373        0.391     0.992
u_lookup            1,085        0.431     0.520
g_row[0].u_mac_row  2,761        0.708     1.024
g_row[1].u_mac_row  2,740        0.705     1.020
g_row[2].u_mac_row  2,765        0.697     0.985
g_row[3].u_mac_row  2,790        0.701     1.009
g_row[4].u_mac_row  2,761        0.696     0.997
u_drain             770          0.255     0.472
flow's buffers      4,973        4.352     -
unattributed        337          0.063     0.261
=================== ============ ========= ====================

Two places stand out. The weight FIFO's 1,320 entry flops draw 1.530 mW,
and the clock tree leaves that serve the weight port another 1.279 mW, so
the weight port with its buffers draws 3.684 mW (32.8%). Its entries are
enable flops (``$_DFFE_PP_``) on the free-running clock, whereas the 1,280
codebook flops, which are gated, draw 0.329 mW. Second, 203 slew buffers
that carry ``load_word`` (the port register, loaded with every weight word)
to the D pins of the codebook flops draw 0.515 mW, though the codebook
loads only between layers.

Top
===

The top's table lists its 16 tiles with 0 W. Its own 3,633 synthesized
cells and the flow's cells add up to 3.582 mW, and sign-off adds the
tile's own table, 11.231 mW a tile, for 179.697 mW, so the slice draws
183.279 mW.

.. code-block:: text

   kind                        cells     mW   share
   registers                    2594  1.203   33.6%
   clock buffers and gates       575  0.919   25.7%
   repeater and slew buffers     429  0.203    5.7%
   port buffers                 3139  0.820   22.9%
   hold buffers                 2891  0.336    9.4%
   other logic                  3633  0.101    2.8%
   physical cells             392657  0.000    0.0%
   macros                         16  0.000    0.0%
   total                      405934  3.582  100.0%

Sign-off's own groups of the top (0.92 mW clock, 1.20 mW sequential, 1.46
mW combinational) match in the same way. By unit:

=================== ============ ========= ====================
Unit                Own cells    Own mW    With its buffers, mW
=================== ============ ========= ====================
u_reset             7            0.004     0.008
u_act_input         1,859        0.623     1.193
u_sequencer         1,946        0.355     0.557
u_config_core       952          0.261     0.377
u_ring_node         427          0.018     0.026
u_ring_regs         988          0.046     0.079
g_tile[*].u_tile    84           0.009     1.256
flow's buffers      7,007        2.266     -
unattributed        7            0.000     0.088
=================== ============ ========= ====================

The tiles' row holds the top's cells that feed tile pins. Of its 1.256 mW,
0.786 mW are port buffers (0.753 mW of them input buffers, nearly all on
the weight ports) and 0.197 mW hold buffers on tile inputs. The elastic buffer's 1,536 entry flops
(``u_act_input.entries``) draw 0.413 mW.

Attribution
===========

In the tile, 17,555 of the 17,892 synthesized cells (2.755 of 2.818 mW)
were traced to a unit, 4 of them through their drivers because they feed no
register. 337 cells (0.063 mW) feed registers of several units with none
holding more than half, and stay unattributed. With the flow's buffers
traced as well, 504 cells (0.261 mW) stay unattributed, mostly 10 clock
buffers at the root of the tree (0.159 mW) and 134 repeaters (0.037 mW).
At the top, 3,626 of 3,633 synthesized cells (0.101 mW) were traced, 9
through their drivers, and 7 cells of under 1 uW stay unattributed, 29
cells (0.088 mW) with the flow's buffers, mostly clock buffers.

Every register and clock gate found its unit by its name or by the net it
is named after. Each table of the breakdown added up to the power table's
sum in mW to the third decimal and to the instance, which the script
checks.

Not checked
===========

The tracing is a rule, not a measurement. Logic at a unit's outputs counts
in the unit that registers it (the weight FIFO's read multiplexer, 925
cells and 0.158 mW, counts in the lookup), and a buffer goes to the unit that holds most of the
registers it feeds. The power itself is sign-off's, from a workload
simulated without cell delays, so glitch power is not in it.
