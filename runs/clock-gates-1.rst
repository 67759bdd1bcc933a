==================================================================
clock-gates-1 : FIFO write and copy gates counted over the bench
==================================================================

Commit ``252d0ea`` added a clock gate to each of the tile's 11 weight FIFO
entries (``u_weight_port.g_entry[i].u_write_gate``) and one to the drain's
holding registers (``u_drain.u_copy_gate``). The idle gate check counted
only the MAC rows' idle gates, so these 192 gates of the slice were judged by
no check. The check now binds a second monitor to every tile and holds each
gate's edges, cycle by cycle, to what the tile's pins show. It reads the gate
cells by instance name and nothing else inside the design.

The rules follow from the specification's clock gating section and the
weight port and drain sections of Whitby-GEMM Ports and Registers:

- A weight word at the pins in a cycle in which the tile is out of reset
  (its ``rst_n`` pin was high in the cycle before) is in the port register
  in the next cycle, and the entry under the write pointer is written, with
  one gate edge, at the end of that cycle. This holds whether the word is
  pushed, falls through or is dropped, and in the first cycle of a reset.
  Every cycle with a weight word in the port register therefore gives
  exactly one write gate edge, and every other cycle none.
- Summed over a run, the write gate edges equal the weight words accepted at
  the pins, less those accepted in the last two cycles, whose edges fall at
  or after the run's last rising edge, which is not judged.
- Between two resets, P pushes move the write pointer P times, so at least
  min(P, 11) write gates have an edge. Pushes are counted from the pins
  (``act_in_valid`` and ``stall`` give the pops). Where P reaches 11, every
  write gate of the tile must have an edge in the run.
- The copy gate passes an edge at the end of every advancing cycle in which
  R4 holds a vector marked last. R0 is ``act_out_valid`` and
  ``act_out_last``, and R1 to R4 follow it in advancing cycles (``stall``
  low in the cycle before) and clear in reset.
- Each copy gives ROWS results on ``res_valid``, so the rows still to send
  stay between 0 and ROWS in every cycle, and a core reset drops them. At
  the end of a run, ROWS x copies less results less dropped rows is that
  count.

Only cycles with ``scan_en`` low are judged, and the monitor judges nothing
until it has seen the tile in reset, or again after a cycle with
``scan_en`` high.

1. Runs
=======

``make check-idle-gates`` ran the 12 runs of the slice bench at commit
``38e02e8`` in 108 s of wall time at 2 threads, 84 s of it in the build.
Before the monitor was added the check took 117 s on the same machine, so
the cost is within the spread of the build. Every run passed (run names
shortened):

.. code-block:: text

   test=core_reset,...: tile  words late writes  per gate pushes copies  edges results pending dropped
   test=core_reset,...:    0   2822    0   2822  222-306     228    303    303    1515       0       0
   test=core_reset,...:    4   2825    0   2825  223-306     228    302    302    1506       0       4
   test=both_resets,...:   2    535    0    535   46-53      130     22     22      96       0      14
   CLOCK GATES PASS: 12 runs
   IDLE GATES PASS: 12 runs

The table below sums the 16 tiles of each run's table. The per-gate column
gives the fewest and most edges of one write gate, and the pushes column the
fewest pushes between two resets of any tile.

====================== ========= ========= ============ ======== ======== ======== ========
Run                    Words     Writes    Per gate     Pushes   Copies   Results  Dropped
====================== ========= ========= ============ ======== ======== ======== ========
workload               49,664    49,664    282 to 283   3,104    1,552    7,760    0
random, seed 1         64,064    64,064    364          4,004    2,736    13,680   0
random, seed 2         72,080    72,080    409 to 410   4,505    2,768    13,840   0
swaps                  40,816    40,816    231 to 232   2,551    2,480    12,400   0
short_layers           11,184    11,184    63 to 64     699      3,456    17,280   0
runs                   1,053,712 1,053,712 5,987        65,857   576      2,880    0
core_reset             44,863    44,863    218 to 308   228      4,834    24,162   8
ring_reset             12,352    12,352    70 to 71     772      1,200    6,000    0
both_resets            8,124     8,124     39 to 54     114      304      1,456    64
ring_regs              1,408     1,408     8            88       176      880      0
protocol               528       528       3            32       128      640      0
case                   2,240     2,240     12 to 13     140      256      1,280    0
====================== ========= ========= ============ ======== ======== ======== ========

Every copy gate passed exactly the copies due, no run ended with a word or
a row outstanding, and every tile pushed at least 32 words between resets,
so the rule that every write gate has an edge applied in every run.

2. Failing Cases
================

``make check-clock-gates-negative`` built four copies of the RTL by sed and
ran the workload on each (346 s). Each failed with the check's own verdict,
which ``checks/expect_fail.sh`` matches. The functional bench fails on all
four as well, and the monitor's first fault comes earlier in each.

=================================== ================================= ============ ==========
Copy                                Check's verdict                   First fault  Bench fail
=================================== ================================= ============ ==========
write gate of entry 3 enabled at 1  ``write gate held open``          4 ns         899 ns
write gate of entry 3 enabled at 0  ``write gate stuck closed``       562 ns       899 ns
copy gate enabled at 1              ``copy gate held open``           4 ns         1,403 ns
copy gate enabled at 0              ``copy gate stuck closed``        897 ns       899 ns
=================================== ================================= ============ ==========

The monitor's lines for tile 0 name the gate where the pins allow it:

.. code-block:: text

   CLOCK GATES FAULT whitby_tb.dut.g_tile[0].u_tile: 1 write gate edges for 0 weight words in the port
     register (whitby_tb.dut.g_tile[0].u_tile.u_weight_port.g_entry[3].u_write_gate.u_icg, 4000)
   CLOCK GATES FAULT whitby_tb.dut.g_tile[0].u_tile: 32 pushes between resets wrote through 10 write gates (899000)
   CLOCK GATES FAULT whitby_tb.dut.g_tile[0].u_tile: copy gate edge with no copy due (4000)
   CLOCK GATES FAULT whitby_tb.dut.g_tile[0].u_tile: -1 rows pending after 0 copy gate edges and 1 results (898000)

``make check-idle-gates-negative`` still fails both idle gate copies with
their old verdicts (207 s).

3. Scan Shift
=============

The scan shift check drives ``scan_en`` and ``test_mode`` at 1 and shifts
every chain bit by bit, so every flop behind a gate is clocked through it.
It was run on the placed tile netlist of the new RTL in the main build
(``3_3_place.v``, read only) with output in this build, in 63 s:

.. code-block:: text

   whitby_tile: 21459 cells, 16 chains, limit 300 flops
   flops on chains 4182, on no chain 0
   shifted 616 cycles at 10 ns
   SCAN PASS

Chains 0 to 5 hold 262 flops and chains 6 to 15 hold 261. A separate walk of
the same netlist found the 1,320 FIFO entry flops (120 behind each write
gate) and the 160 holding flops behind the copy gate all on chains, with
every gate's test enable driven from ``scan_en`` and its clock from ``clk``.

4. Words That Leave at Once
===========================

A later commit closes the write gate for a weight word that leaves at once,
with the FIFO empty and a valid vector advancing, since such a word is never
read from the entry. The monitor now models that case from the pins: a word
in the port register is written unless it leaves at once, and the edges must
equal the words written, with the words written and the words that left at
once adding up to the words in the port register. ``make check-idle-gates``
on that commit passed all 12 runs with the same word and edge counts as
above, and in every run of every tile no word left at once, because the
weight buffer model keeps each tile's FIFO ahead of its vectors. A copy that
writes these words as well could therefore not be seen to fail: the case was
run and the check passed it, so it is not among the failing cases, and the
gate's exclusion of such a word is exercised by no bench run.

Sign-off's mutant check of the tile on that commit left mutant 6 alive: the
clock of entry 0's write gate inverted, which writes the same words half a
cycle early, so no port changes. A fifth failing case makes that copy, and
the check fails it (``write gate held open``, its edges land in the cycle
before the word's), so ``make check-clock-gates-negative`` now holds five
cases, all failing as they must.

5. Not Checked
==============

The count sees how many gates open in a cycle, not which entry should open,
so a write gate that opens in place of another is seen only by the bench's
results. The bench never raises ``scan_en``, so the rule that shift cycles
are not judged has not run. The monitor runs on RTL with the kit's gate
model, not on a netlist, and sees no glitch or timing fault of an enable.
The scan shift check does not itself check that a gate's test enable comes
from ``scan_en``, and the walk above was a one-off read.
