======================================================================
repeaters-1 : what the tile's slew and wire repeaters serve
======================================================================

The release 1.0 tile (release-1, commit ``c7ad447``) holds 1,556
``load_slew`` and 403 ``wire`` buffers and 338 ``rebuffer`` buffers. At TT
under the workload they take 1.108, 0.395 and 0.132 mW of the tile's
11.23 mW in sign-off's power table of the release. ``make tile-repeaters``
(``flow/tile/repeaters.py``) was run on the release's final database with
that table, and on its placed database. Each repeater is traced back through
buffers and single inverters to its driver (a register, a port or a logic
cell), and forward to the sinks that its tree serves. A logic sink is named
by the registers that its cone reaches first, and a logic driver by the
registers that feed it.

.. code-block:: text

   make tile-repeaters THREADS=2 \
     REPEATERS_DB=<release>/whitby_tile/6_final.odb \
     REPEATERS_POWER=<release>/signoff/whitby_tile/power/instances.tsv

1. Where the Repeaters Come From
================================

Almost every slew and wire repeater was inserted by ``repair_design`` in the
placement stage, on the placement's wire estimate. The placement log reads:

.. code-block:: text

   [INFO RSZ-0034] Found 331 slew violations.
   [INFO RSZ-0036] Found 78 capacitance violations.
   [INFO RSZ-0038] Inserted 1958 buffers in 314 nets.

The limit is the kit's 320 ps maximum transition at SS, less the stage's
20% margin. The ``rebuffer`` cells come from setup repair in three stages.
The table below counts the final layout's repeaters by the first stage
database that holds them.

=========== ========= ======= ======= ======= ======
Kind        3_3_place 4_1_cts 5_1_grt 5_3_eco 5_4_vt
=========== ========= ======= ======= ======= ======
load_slew   1,554     2       0       0       0
wire        403       0       0       0       0
rebuffer    185       57      96      0       0
=========== ========= ======= ======= ======= ======

The trees of the global route and the ECO are therefore those that the
placement built. Only 445 driver nets carry repeaters.

2. Groups
=========

The table below gives each group with more than 0.01 mW or 100 repeaters,
in the order of their power. Fanout and half-perimeter (driver and final
sinks) are means per net.

============================================ ==== ==== ==== ===== ===== ====== =======
Driver group                                 Nets Slew Wire Rebuf mW    Fanout HPWL um
============================================ ==== ==== ==== ===== ===== ====== =======
``u_lookup.g_row[r].g_slot[k].entry[i]``     69   532  95   0     0.621 68.6   32.7
``load_word[*]``                             120  142  77   0     0.556 23.7   85.6
``u_lookup.g_row[r].g_slot[k].position[i]``  33   100  31   0     0.133 27.7   36.2
FIFO entry write enables (logic)             11   222  32   0     0.101 240.9  84.1
``u_weight_port.read_ptr[*]``                11   186  71   0     0.055 123.0  82.2
``g_row[r]...weight_q``                      70   0    0    135   0.051 9.8    9.4
``g_row[r]...single_q``                      57   0    0    131   0.050 13.2   7.5
``g_row[r]...negative_q``                    23   0    0    45    0.023 11.8   9.5
activation zero gating (logic)               9    7    9    0     0.012 10.0   27.3
``u_lookup.index_bank``                      1    85   17   4     0.004 1294   88.7
``u_control.stall_q``                        1    53   17   0     0.003 487    154.9
``g_row[0].u_mac_row.layer_start``           1    31   6    0     0.003 255    52.4
``scan_en`` (port)                           1    103  18   0     0.000 4199   161.1
``u_weight_port.fill[0]``                    1    27   4    0     0.000 248    106.1
============================================ ==== ==== ==== ===== ===== ====== =======

The five groups at the top hold 1,488 of the 1,959 slew and wire repeaters
and 1.47 mW. The operand registers' 311 rebuffers sit on short nets of the
8 x 8 multiply and were added for setup, not for slew. The quiet control
nets at the foot (bank select, stall, layer start, scan enable, FIFO empty)
hold 365 repeaters but almost no power, because they seldom toggle.

2.1 Index Registers
-------------------

Each slot's 4-bit index drives the 16:1 select of its row's 16 entries, eight
bits wide. The bit that synthesis put at the first level of the select sees
16 select pins per output bit, both polarities included. The sinks all lie in
the select logic ahead of ``weight_q``, in the codebook region of the row.

===== ==== ========= ===== ====== =======
Bit   Nets Repeaters mW    Fanout HPWL um
===== ==== ========= ===== ====== =======
[0]   20   175       0.184 66.0   32.1
[1]   20   57        0.059 30.4   31.6
[2]   20   371       0.352 130.0  33.0
[3]   9    24        0.026 23.1   36.1
===== ==== ========= ===== ====== =======

A row's 256 codebook flops sit in one column of about 10 to 14 um by 25 um
(x deviation 5 to 7 um per row), so a net that reaches all of a row's select
cells spans about 25 to 30 um whatever the placement. The index registers
themselves spread from 38 to 98 um up the tile (a deviation of 15 to 18 um
per row, 51% of ``u_lookup.*`` in its band), pulled north towards the FIFO
head that feeds them. The fanout is the structure's, and the power follows
from the toggle rate: the index register loads ``pop_word`` in every
advancing cycle, bubbles included, and its D pins toggle 0.40 times a cycle
against about 0.27 for the valid words alone (0.54 of the cycles carry a
valid vector, each index bit changing with probability one half).

2.2 Port Register ``load_word``
-------------------------------

Each ``load_word`` bit drives the 11 FIFO entries (through their feedback
muxes), the fall-through select into the index register, and 10 or 12
codebook flops, one per codebook word position of each bank. A codebook word
carries entries of every row, so the codebook flops of one port bit lie in
all five row columns, from 47 to 86 um up, while the port register sits on
the north edge at 111 um. The repeaters split as below.

========================================= ========= =====
Repeaters serving                         Count     mW
========================================= ========= =====
the codebook only                         141       0.349
the codebook and the weight port          77        0.205
the weight port only                      1         0.002
========================================= ========= =====

The FIFO side needs almost no repeater. The power comes from the toggle rate
of the whole net: the bench's weight buffer drives random data and kind in
cycles without ``wgt_valid`` (0.55 of the cycles are valid), and the port
register loads every cycle, so ``load_word`` toggles 0.50 times a cycle. The
codebook takes a word in 0.047 of the cycles (the load gates' enables), yet
its branch and its 1,280 flops' D pins follow every toggle. Those flops'
gated clocks are almost idle, and their 0.328 mW in the power table is
internal power of the D pins.

2.3 Position Registers
----------------------

The 40 position registers select each slot's activation (4:1 of the
zero-gated activations) ahead of the Booth encoding into ``single_q``,
``double_q`` and ``negative_q``. Their sinks lie in the MAC band, 21 to 50 um
up, but several registers sit at 90 to 97 um, next to the FIFO head that
feeds them, and bit [1] averages 47.8 um of half-perimeter (up to 84 um).
The long wire is on the net of fanout 28 instead of on the register's
input, which has a fanout of one.

2.4 FIFO Write Enables and Read Pointer
---------------------------------------

The write enable of each FIFO entry (``port_weight`` and its
``write_ptr`` bit) drives both select pins of 120 feedback muxes across the
width of the FIFO band (241 pins, 84 um). Each one-hot ``read_ptr`` bit
drives 120 AND-OR pins of the head select over the same band (123 pins).
Both spans follow from the entries' bit columns, which lie under their port
pins across the whole tile width. The read pointer moves once per pop, so
its 257 repeaters take only 0.055 mW.

.. image:: repeaters-1.png
   :width: 900

The picture shows, west to east, the index registers, ``load_word``, the
position registers and the FIFO write enables of the final layout, with
drivers in black, repeaters in red and final sinks in blue. It was drawn by
``flow/tile/repeaters_picture.py`` from this run's positions.

3. Proposed Fixes
=================

The fixes below are ranked by their expected saving at TT under the
workload. Figures marked as measured are repeater or flop power from the
release's power table. The others are estimates scaled from the toggle rates
of the release's activity and were not simulated. None has been made, and
the RTL changes already under way (clock gates on the FIFO entries and the
drain's result hold) are counted only in fix 4.

===== ================================================= ============= ==============
Rank  Fix                                               Cells         Saving, mW
===== ================================================= ============= ==============
1     Codebook load data gated at the port by           +120 AND2     0.84 (0.53
      ``load_valid`` (or a codebook register behind                   repeaters and
      its own clock gate)                                             0.31 flop D
                                                                      pins, scaled
                                                                      by the word
                                                                      rate)
2     Port data register loaded only with               +1 ICG        0.3 to 0.45
      ``wgt_valid`` (clock gate on the port register)                 (estimate)
3     Index registers duplicated per half byte of the   +80 flops,    0.15 to 0.2
      select, kept apart in synthesis, and placed with  about −300    (estimate)
      their row's select                                repeaters
4     FIFO entries clock-gated (under way elsewhere)    −254          0.10
                                                        repeaters,    (measured
                                                        −1,320 muxes  repeaters only)
5     Position registers hinted into the MAC band,      about −70     about 0.07
      beside the operand registers                      repeaters     (estimate)
6     Read pointer bits duplicated per half of the      +11 flops,    about 0.03
      FIFO width                                        about −150    (estimate)
                                                        repeaters
7     Quiet control nets: bank select once per row,     about −200    below 0.01
      stall register per unit                           repeaters
===== ================================================= ============= ==============

Fix 1 removes the codebook branch's activity, not its repeaters. A codebook
word then toggles the branch, 0.047 of the cycles instead of every cycle, so
the 218 repeaters of the codebook branch and the D pins of all 1,280
codebook flops lose about 95% of their power. The AND gates sit beside the
port register, so that the gated nets, not the hot ``load_word`` nets, run
the 25 to 65 um down to the codebook. Moving the codebook band would not
help once its inputs are quiet, because its outputs change only at a load
and the lookup's hot nets are the index and the select outputs.

Fix 2 holds ``load_word`` in the 45% of cycles without a valid word. It
takes those toggles off the FIFO entries' D pins, the fall-through select and
the index register, and with them up to a third of the lookup's repeater
and register power (0.62 and 0.27 mW measured), plus about 45% of the port
register's own 0.29 mW. The gate's enable comes from the ``wgt_valid`` pin
within its 350 ps input budget, and the port register's clock then passes a
gate, which the port budgets' reference register must be measured against
again.

Fix 3 halves the select pins on each index net and the area it spans.
Synthesis merges equal registers, so the copies need a keep attribute, and
each copy adds about 1.2 uW of clock, which is counted in the estimate. A
one-hot index register (16 flops a slot) would cut the fanout to eight but
add 240 flops, which costs about as much as it saves.

Fix 5 changes ``PLACE_HINTS`` only: a pattern for
``u_lookup.g_row*.g_slot*.position*`` at 0.30 to 0.50 after the
``u_lookup.*`` line, so that the register's single-load input carries the
long wire. The index registers gain less from the same move, because their
sinks fill the codebook region itself.

The operand registers' rebuffers (0.125 mW) are setup repair of the
one-cycle multiply, which keeps +5.5 ps at SS. They are left alone.

4. Not Run or Checked
=====================

No fix was built, placed or simulated, and no power figure after a fix was
measured. The savings of fixes 2, 3, 5 and 6 are estimates, and fix 1's is
a linear scaling of measured power by the codebook word rate. The
attribution to a stage rests on instance names, which a later session may
reuse for a new cell after removing an old one. Power figures exist for the
final layout only; the report of the placed database gives counts, fanout
and spans.
