==========================================
Whitby-GEMM Specification
==========================================

1. Design
=========

Whitby-GEMM is one slice of a sparse INT8 matrix engine for recommendation
inference, and the chip carries 24 of them. A slice multiplies a stream of
activation vectors by a 2:4 structured-sparse weight matrix whose nonzeros are
4-bit indices into per-row codebooks of 16 signed INT8 values. It is built as
an ASAP7 hard macro closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

The slice has two levels, whose names are used unchanged in RTL, constraints,
sign-off configurations and documents. They are listed below.

=========== ================ ================================================ ======
Level       Module           Contents                                         Cells
=========== ================ ================================================ ======
tile        ``whitby_tile``  weight port, codebook, lookup, MAC rows, drain   22,000
top         ``whitby_top``   16 tiles as macros, activation input stage,      10,000
                             sequencer, ring node, channel repeaters
=========== ================ ================================================ ======

Every tile computes ROWS = 5 output rows. Five rows were chosen by the trial
synthesis recorded in Trial Synthesis and the Choice of ROWS, because they
come nearest the planned 22,000 cells of a tile (23,987 cells, about 22,100
without buffers and ties). Every width and count below is written in terms of ROWS and follows it.
The slice performs 320 multiply-accumulates per cycle (640 dense-equivalent)
and streams an 80-output by 256-input layer slice in 32 vectors, one per
cycle. The cell counts in the table are the planned estimates.

What is seen at the ports and registers, with the cycle timing of every
handshake, is specified in Whitby-GEMM Ports and Registers, which also gives
the values of the sizes named here.

2. Arithmetic and Word Formats
==============================

An activation vector carries eight signed INT8 activations in two groups of
four. In each group a row of the weight matrix keeps two nonzeros, each a
4-bit codebook index and a 2-bit position in the group, so a row takes four
products per vector. Each product is exact in 16 bits, the four products of a
row sum to 18 bits, and the row accumulates in 32-bit two's complement with
wraparound, bit-exact against the reference model.

The slice uses the words below. Their bit layouts are given in Whitby-GEMM
Ports and Registers, section 3.

================ ================ ==========================================================
Word             Width            Contents
================ ================ ==========================================================
activation       64               eight INT8 activations
weight           120 (24 x ROWS)  per row, group and slot a 6-bit field {index, position}
codebook         120 (24 x ROWS)  15 INT8 codebook entries (3 x ROWS)
result           32               one row's sum over one layer
ring frame       6 x 8            command, address, four data bytes
================ ================ ==========================================================

A codebook word carries 3 x ROWS entries because that is exactly the weight
port's width in bytes. A codebook of 16 x ROWS entries therefore takes
16 / 3 words rounded up, so CB_WORDS = 6 for every ROWS from 3 to 5. At
ROWS = 5 the six words of 15 entries carry the 80 entries of a bank, and the
last ten entries of the sixth word are ignored. A fixed count of twelve
entries per word would not fit the 72-bit port at ROWS = 3, and at ROWS = 5 it
would take seven words.

3. Units
========

The top contains the units below.

========================= ==================================================================
Unit                      Function
========================= ==================================================================
activation input stage    input register, 24-entry elastic buffer, registered ``act_ready``
sequencer                 commits each issue slot three cycles ahead, issues one vector per
                          cycle to tile 0, walks the layer table, marks last and swap,
                          spaces layer ends, forms the global stall, keeps the counters
ring node                 frame parser on ``ring_clk``, register file, handshakes into the
                          core domain
reset and test control    reset synchronizers, reset register at tile depth, scan and clock
                          gate test controls
channel repeaters         buffers in the channels for the stall, status and reset wires
========================= ==================================================================

Each tile contains the units below.

========================= ==================================================================
Unit                      Function
========================= ==================================================================
weight port               port register, weight FIFO with fall-through and write gates,
                          credit returns
codebook                  two banks of ROWS x 16 x 8 bits in flops, loader, bank pointer
lookup                    index register, 16:1 entry select, bank select, zero gating,
                          activation select
MAC rows                  ROWS rows of four 8 x 8 signed multipliers, a four-product sum and
                          a 32-bit accumulator
drain                     ROWS x 32-bit holding registers behind a copy gate, result port
                          with valid and credit
tile control              stall register, hold request, idle and load clock gates
========================= ==================================================================

4. Pipeline
===========

A vector passes through the stages below. Stages A to I are in the control
region and S0 to S5 in every tile. The activation register of a tile feeds the
next tile directly, so a vector reaches tile k exactly k cycles after tile 0,
and the weight buffer skews each tile's weight stream by one cycle per tile to
match.

======= ============================================ ===========================================
Stage   Registers loaded at the end of the cycle     Logic in the cycle
======= ============================================ ===========================================
A       activation input register                    pin to register
B       elastic buffer entry                         buffer write
C3      commit register (valid, last, swap)          slot decision
C2, C1  commit pipeline                              none (the slot's valid bit is an ahead bit)
I       issue register, drives tile 0                buffer read and pop
S0      activation register, index register          hop from the west, FIFO pop or fall-through
S1      weight and activation operand registers      codebook lookup, bank select, zero gating,
                                                     activation select
S2      product registers                            8 x 8 signed multiply
S3      row sum registers                            sum of four products (18 bits)
S4      accumulators                                 32-bit accumulate, or load on a layer's
                                                     first vector
S5      drain holding registers                      copy after the last vector of a layer
======= ============================================ ===========================================

A vector transferred in cycle t into an empty slice reaches tile 0's S0 in
cycle t+6 at the earliest, and tile k's in cycle t+6+k.

A weight word that does not wait in the FIFO passes six registers from the
port register to its accumulator (port, index, operand, product, row sum,
accumulator). The lookup therefore has exactly one cycle, from the index
register through the 16:1 select, the bank select and the zero gating into the
operand register, and the accumulate has one cycle. Each codebook entry fans
out to four read slots and each index bit across eight bits. These paths and
the activation hop between tiles are the known timing risks and will pull
toward SLVT. Long paths are broken in the RTL, never by multicycle exceptions.

5. Flow Control
===============

5.1 Hold Window
---------------

The global stall takes three register stages (the tile's ``hold_req``, the
sequencer's stall register and the tile's stall register), so a condition seen
in cycle c suppresses the pipeline updates from the end of cycle c+3 on. The
pops at the ends of cycles c to c+2 can no longer be stopped, and cycle c is
the last chance to stop the pop at the end of c+3, so in cycle c a tile must
already hold a weight word for each valid vector at its S0 in cycles c to c+3.
Words that arrive meanwhile are not counted. The sequencer commits slots
three cycles ahead of its issue register, and each vector carries the valid
bits of the three slots behind it (``ahead``), so a tile sees exactly this
demand at its S0. The hold (condition A) is raised only when the weight words
held are fewer than the demand, so a run that ends with its weight stream
completes and a run of one vector starts.

5.2 Weight FIFO Depth
---------------------

At one vector per cycle a weight credit spends six cycles outside the tile's
count, one in the tile's credit register and five in the weight buffer from
the credit at its pins to the word at its pins. The FIFO must then still hold
the four words of the hold window, which gives the depth below.

    WGT_DEPTH = hold window + credit loop = 4 + (1 + 5) = 10

Conversely a FIFO of 10 entries sustains one vector per cycle for a weight
buffer that answers a credit at its pins with a word at its pins within five
cycles. Each cycle more turns into holds at full rate. The port register is a
transit register and not an entry, since every word it holds has used a
credit.

5.3 Codebook Credits and Swap
-----------------------------

Codebook words have their own credit (``wgt_cb_credit``). A whole codebook of
CB_WORDS credits is granted after reset and again after every swap, so
codebook words are sent only while the shadow bank is free. They are written
from the port register straight into the shadow bank, never into the FIFO, so
they cannot block weight words, and the hold counts weight words only. A
codebook word can be sent at any position in the weight stream.

The first vector of a layer with the swap flag carries ``swap``. When it pops
its weight word at S0 the tile flips its bank pointer, and that word is looked
up in the new bank. The bank bit travels with the index register, so vectors
of the old layer still in S1 read the old bank, and the first write into the
freed bank comes at least one cycle after the last such read. The sequencer
commits a swap vector only when every tile reports ``cb_full``, and after a
swap it accepts a tile's ``cb_full`` again only once it has seen it low. This
is needed because tile 15 flips its bank at the end of the 19th cycle after
the swap is committed, its ``cb_full`` is low in the next cycle, and the top's
copy of it one cycle later.

5.4 Layer Ends
--------------

The drain holding registers take a layer's sums at S5 and keep them until
their ROWS words have been sent. A tile holds the pipeline (condition B) while
the holding registers are occupied and a vector marked last is in S2 to S5
before its copy (registers R1 to R4). Once that vector is in R1 the freeze
lands in time, whichever cycle it enters R4, and it lasts until three cycles
after the registers are free, however long the vector unit withholds credits.
The rule therefore holds for any layer length as long as the holding registers
are already occupied when the next last vector enters R1.

With the previous last vector L1 at S0 in cycle t, the copy of L1 is at the
end of cycle t+5. A later last vector L2 that follows L1 by d slots enters R1
at the end of cycle t+d+1. The registers are occupied in time when
t+d+1 >= t+5, that is when d >= 4. With d = 3, L2 is in R1 in the cycle of
L1's copy, the hold is raised one cycle later and lands one cycle after L2's
copy, which overwrites the holding registers while row words of L1 can still
be waiting, for instance whenever the vector unit withholds credits. Rule B
therefore needs last vectors at least four slots apart, and the sequencer
keeps LAST_SPACING = 5, which costs nothing on layers of 32 vectors. The bound
does not depend on ROWS, because the hold lasts as long as the registers are
occupied.

ROWS sets how long the registers stay occupied, ROWS cycles from the copy
with credits at hand (cycles t+6 to t+10 for L1 above), and so the shortest
layer that passes without a hold. The table below gives the figures at
ROWS = 5, with credits given at once.

=========================================== ============== ==========
Figure                                      Rule           ROWS = 5
=========================================== ============== ==========
spacing of last vectors that rule B needs   4              4
spacing kept by the sequencer               LAST_SPACING   5
cycles the holding registers are occupied   ROWS           5
spacing without a hold                      ROWS + 4       9
freeze cycles per layer end at spacing d    ROWS + 7 - d   7 at d = 5
=========================================== ============== ==========

A hold is raised when L2 reaches R1 while the registers are occupied, that is
when d + 2 is at most ROWS + 5, and it then lasts ROWS + 4 - d cycles in
tile 0. The slice freezes ROWS + 7 - d cycles for d from LAST_SPACING to
ROWS + 3, because tiles 1 to 3 take that vector into R1 before the freeze
lands. Nothing changes from d = ROWS + 4 on. Layers of 1 to ROWS + 3 vectors
(1 to 8) are legal and pay these freezes. The earlier rule, which held only while a last vector was in S0 or S1 and counted registers
about to be loaded, released the hold after two cycles when one drain was
blocked and deadlocked two short layers five slots apart, and is not used.

5.5 Activation Input
--------------------

The input register at the pins decouples the 550 ps input budget from the
buffer write, and ``act_ready`` comes straight from a register that counts the
word in the input register. At one vector per cycle the buffer runs nearly
empty, so its ACT_DEPTH = 24 entries absorb a freeze or a run of layer-end
bubbles of about 20 cycles before ``act_ready`` falls.

6. Throughput
=============

With resident codebooks, for example over the 256-input slices of one set of
80 output rows, the slice accepts one vector per cycle. Layers of 32 vectors
are far above the spacing limits of section 5.4, condition A never fires for a
weight buffer within the latency of section 5.2, and no bubble is needed. The
workload run measures this as ``vectors_per_kcycle`` against the target of
1,000 in 1,000 cycles.

When every 80 x 256 slice brings its own codebook, each weight port carries 32
weight words and CB_WORDS codebook words per slice at one word per cycle. The
port therefore bounds the slice at 32 vectors in 32 + 6 = 38 cycles (842
vectors per 1,000 cycles), unless the weight buffer can send the codebook in
gaps of the activation stream. No fix of that bound is possible within the
stated port width. The slice does not reach it. The workload run records 800
vectors per 1,000 cycles as ``vectors_per_kcycle_swapping``, which is not a
target, with the workload's weight buffer timing: each credit is used in the
next cycle, and a codebook word goes ahead of waiting weight words at most
every fourth cycle.

7. Clocks and Modes
===================

The block has two clocks, described in the SDC by the names below in the two
signed-off modes.

=========== =========== ======== ======== ===================================================
Clock       Port        func     shift    Domain
=========== =========== ======== ======== ===================================================
clk         clk         1.0 ns   10.0 ns  tiles, activation input, sequencer, counters
ring_clk    ring_clk    5.0 ns   10.0 ns  ring node and its registers, asynchronous to clk
=========== =========== ======== ======== ===================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes. Setup is met at SS and hold at SS and FF. In ``shift`` both
``scan_en`` and ``test_mode`` are held at 1.

The two domains meet in the configuration and snapshot handshakes, in two
status levels (core out of reset, sequencer running) and in the reset
synchronizers. Every request, acknowledge and status level passes through a
two-stage synchronizer behind the ``whitby_sync`` wrapper. The held address,
data and snapshot registers are stable whenever they are sampled, and their
paths are held to the specification's 1.0 ns maximum delay for crossings.

The synchronizers of the handshakes and status levels reset to the busy or
running value. A side that leaves reset therefore waits for real samples of
the other instead of taking a reset value for an idle partner, and after its
own reset the core takes a request only once it has seen the request low.

8. Scan and Clock Gating
========================

The design is full scan with synchronous resets. Each domain has its own
chains, and each chain shifts on its own domain's clock. No chain holds more
than 300 flops. The tile's figures below are those of its synthesized and
stitched netlist, and the top's are estimates.

=============== ======== ============== ================ ===============================
Partition       Chains   Flops          Flops per chain  Main contents
=============== ======== ============== ================ ===============================
tile            16       4,182          261 or 262       FIFO 1,320 (one spare entry),
                                                         codebook 1,280, datapath and
                                                         control 1,582
top, clk        10       2,300 (est.)   230 (est.)       buffer 1,536, sequencer,
                                                         counters and snapshot 256
top, ring_clk   2        380 (est.)     190 (est.)       registers, snapshot copy,
                                                         frame parser
=============== ======== ============== ================ ===============================

The control region's netlist holds 2,594 flops in both domains together,
against the 2,680 estimated. The chains are stitched after placement.

Clock gates are ASAP7 ICG cells behind the ``whitby_clock_gate`` wrapper, with
``scan_en`` as their test enable. A gate's enable is sampled while the clock is
low and must be stable before the rising edge. Every enable below is decoded
from registers of the tile, except that the FIFO write gates also take the
pop, which follows ``act_in_valid`` in the same cycle. Each write gate is one
load on that path, where the feedback multiplexers of the entries were 1,320.
A tile holds the gates listed in the table below.

================ ======= ========================== ================================ ============
Gate             Count   Registers behind it        Enable                           Flops
================ ======= ========================== ================================ ============
codebook load    12      one codebook word group    codebook word in the port        1,280
                         of one bank                register, its word slot, shadow
                                                    bank
FIFO write       11      one weight FIFO entry      weight word in the port register 1,320
                                                    that does not leave at once, and
                                                    the write pointer at the entry
drain copy       1       the ROWS holding           the last vector of a layer       160
                         registers                  leaving S4 while the pipeline
                                                    advances
idle             ROWS    S1 to S4 of one MAC row    a valid vector in S0 to S3 and   196 each
                                                    the pipeline advancing
================ ======= ========================== ================================ ============

Each bank of the codebook is written in CB_WORDS groups, one per codebook word,
and each group's gate opens only in the cycle in which its word is written.

A FIFO entry is written, and its gate opens, in every cycle in which the port
register holds a weight word that does not leave in that cycle and the write
pointer is at the entry. A word that leaves at once, because the FIFO is empty
and a valid vector advances, writes no entry. A word that arrives with the
FIFO full breaks the credit rule of Ports and Registers, section 8.2. It is
written into the spare entry under the write pointer and is lost, since the
pointer does not move. An entry is therefore clocked once per word that it
holds, and holds its word without a feedback multiplexer.

The drain's copy is taken when the last vector of a layer leaves S4 in an
advancing cycle. A stall stops the advance, so a layer gives exactly one copy,
and the hold request freezes the pipeline while the drain still holds unsent
rows (Ports and Registers, section 7.2), so a copy never meets them.

The idle gate of the S1 to S4 registers is enabled when a valid vector is in
S0 to S3 and the pipeline advances, so an idle or frozen tile stops the clock
of its datapath from S1 to S4. The accumulator adds in every row clock, bubbles
included, because a bubble's activations are forced to zero and its row sum
is zero. The per-stage valid and last flags are not gated. No flop behind a
clock gate has a reset.

Two data paths are held still for the same reason. The codebook banks see
the port register's data only while it holds a codebook word, and zeros
otherwise, because the port register follows ``wgt_data`` in every cycle,
valid or not. The lookup's index register takes the port register's word
only when it is a weight word and the FIFO is empty. Otherwise it takes the
FIFO head, which changes only with a pop, so bubbles leave it still.

From the first clock edge of a reset on, every enable is low, because the
port register's valid flag, the stage flags and the last flags reset to 0, so
a reset writes no entry, codebook word or holding register after that edge.
Their contents after a reset are unknown. The FIFO resets empty and the drain
with no row pending, so neither is read before it is written. With
``scan_en`` asserted every gate passes the clock, so the chains shift through
all gated flops. In ``test_mode`` with ``scan_en`` low the gates follow their
functional enables during capture.

A tile's chains are ordered by clock branch first. A branch is the set of
flops behind one clock gate, or the flops on the free clock, so a tile has
25 + ROWS branches, 30 at ROWS = 5. Inside a branch the flops follow each
other in a serpentine over the branch's own region, and the branches follow
each other by the height of their centre. This sequence is cut into the 16
chains of 261 or 262 flops, so that a flop's scan input is driven from a
flop of its own branch except at the ends of branches. All chains together
cross from one branch to another at most once for each boundary between two
branches, 29 times at ROWS = 5. A chain crosses at most 4 times, because the
largest number of whole branches that fits between its two end flops is
three (the two 40-flop sixth-word codebook groups and one group of 120, 200
flops). A chain never ends on a flop whose output is already a port net.
The flop moved to its end is the last such flop of the chain, and the
crossings are counted after the move. Each chain starts at its end nearer
the south edge, and the chains take the scan port pairs in the order of
their first flop's x, west to east. Stitched by placement alone, nearly
every scan input crosses, and each crossing is a hold path between the trees
of two clock gates. The first stitch by branch (the candidate of release
1.2) crosses 29 times in all and at most 3 times in a chain. The top's own
chains are stitched by clock domain and then by clock branch in the same
way, each starting at its end nearer the west edge, and a synchronizer's
second stage follows its first stage. The top's 12 chains cross 27 times
on the first stitch by branch (the candidate of release 1.2), against one
crossing at nearly every flop of the activation buffer, whose 24 entries
each have a gate, when they were stitched by location. The top's crossings
are reported by its stitch and are not held to a limit.

9. Resets
=========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
is synchronized by two flops in its own domain and then used as a synchronous
reset. The core reset reaches each tile through one register at the tile's
pin, and the control region has its own register at the same depth, so the
whole core leaves reset in one cycle. In ``test_mode`` the synchronizer is
bypassed so that scan controls the reset.

``rst_n`` is the core domain's reset and is shared with the weight buffer, the
vector unit and the gather stage, whose credit counters clear with it and
which restart at the first vector of table entry 0. Every unit waits
CREDIT_WAIT = 8 cycles after its own reset before its first credit. The
release skew between units is at most 7 cycles, stated to chip integration,
so a credit never reaches a unit that is still in reset. Without the wait the
first credits of a unit that leaves reset early are lost at its neighbour.

The minimum low time of ``rst_n`` is the sum of the terms below.

================================================================= ==========
Term                                                              clk cycles
================================================================= ==========
synchronizer and reset register, from the pin to the reset        3
release skew between the units that share ``rst_n``               7
weight credit loop, so that words and credits in flight land      6
three ``ring_clk`` cycles, so that the ring side sees the reset   15
sum                                                               31
minimum, rounded up                                               32
================================================================= ==========

The minimum low time of ``ring_rst_n`` is 4 ``ring_clk`` cycles. Two are
taken by the synchronizer, one clears the node's registers and its forwarding
register, and one covers the asynchronous pin edge. A ring reset drops both
handshake requests at once, and the core's acknowledges fall within three
``clk`` cycles, well inside those four ``ring_clk`` cycles, so both handshakes
are idle when the ring side leaves reset. The held address and data registers
have no reset, so a core that samples them during a ring reset sees a stable
value. The 32 cycles of a core reset also exceed the three ``ring_clk``
cycles within which the ring side copies a snapshot, so a snapshot never mixes
counters from both sides of a core reset.

A reset of one domain alone leaves the other running. After a core reset the
ring side replays every configuration register with the run enable last,
because the ring registers are the master copy. After a ring reset the ring
side first sends run = 0, waits until the core reports that it has stopped,
and then replays the cleared table and the run enable, so the core finishes
its current layer and never runs a layer from the cleared table. No port
accepts a transfer while the logic behind it is in reset. The cycle timing of
these rules is given in Whitby-GEMM Ports and Registers, section 15.

10. Register Ring
=================

The ring node sits between ``ring_in_*`` and ``ring_out_*`` and forwards every
byte one ``ring_clk`` cycle later. A frame is exactly six consecutive valid
bytes followed by at least one idle cycle, and the idle gap is stated to chip
integration. The byte count clears whenever valid is low, so a node finds the
next frame after any cut, and after its own reset a node parses nothing until
it has seen an idle cycle. A frame whose hop count is zero and which is not
done is executed and marked done, and reads replace the data bytes as they
pass. A write takes effect only after exactly six bytes, so a frame cut by an
upstream reset or a burst that runs on never writes.

The register file holds the eight-entry layer table, the count of entries in
use, the run enable, status, and snapshots of four 32-bit wrapping counters
(vectors issued, layers completed, stall cycles, bubble cycles). The ring
registers are the master copy of the configuration, and the core runs from
its own copy, which receives one register at a time through a request and
acknowledge handshake, the table first and the run enable last. Table entries
written while the sequencer runs take effect at the next layer that uses them.
Counters are copied into the ring domain by a snapshot handshake. The frame,
the register map and the transfer, replay and snapshot rules are given in
Whitby-GEMM Ports and Registers, sections 11 to 14.

11. Floorplan
=============

11.1 Outline
------------

The outline is a strip of about 8:1, pressed between the weight buffer on the
north and the vector unit on the south. The control region is at the west
end, next to the activation and ring pins, and holds the input buffer, the
sequencer and the ring node in that order from the west edge. The 16 tiles
follow in one row, tile 0 next to the control region, with plain channels of
5.184 um between them that hold only top-level repeaters, clock buffers, taps
and fill.

A tile's width follows from its cell area and its height from the strip. The
five-row tile synthesizes to 2,982.8 um2 of cells before the scan flops are
swapped in. At the starting utilization of 58% this needs 5,143 um2, which
over 416 working rows of 0.27 um (112.32 um) gives a width of 45.79 um, or 848
sites of 0.054 um. The height of 416 rows was set when the tile, without its
FIFO write gates, synthesized to 3,270.9 um2 and was 50.22 um wide, which kept
the strip near 8:1 (7.89:1), whereas the 370 rows planned for four rows per
tile would have stretched those cells to about 9.8:1. The height is kept, so
the slice fits the same slot between the weight buffer and the vector unit,
and the narrower tile brings the strip to 7.29:1. One row of margin north and
south brings the outline to 418 rows. The control region is sized in the
same way from its 1,372.3 um2 of cells, scan flops included, at 55% over the
core's 426 rows. The channel is the width nearest 5 um at which the tile
pitch is a whole number of M4 and M5 tracks (48 nm). The table below gives
the sizes of the built floorplan.

=================== ======================= ===================================================
Item                Size                    Derivation
=================== ======================= ===================================================
tile                45.792 x 112.860 um     848 sites by 418 rows (416 working rows and a
                                            margin row north and south), 58.0% at floorplan
control region      21.708 x 115.020 um     402 sites by the core's 426 rows, 1,372.3 um2 at
                                            55%
channel             5.184 um                96 sites, repeaters and clock buffers (BUFx12f is
                                            0.97 um)
tile pitch          50.976 um               tile plus one channel, 1,062 tracks of 48 nm
die                 842.940 x 115.560 um    21.708 + 17 x 5.184 + 16 x 45.792 + 2 x 0.216 um
                                            margins by 112.860 + 2 x 1.350 um (four port
                                            buffer rows and a margin row on each side), 7.29:1
=================== ======================= ===================================================

The 17 channels lie west of each tile and east of tile 15. Tile k starts
27.108 + 50.976 k um from the west edge and 1.350 um from the south edge,
and every tile is placed in R0. The utilization at floorplan is taken over the
416 working rows, with the cell area of the synthesized netlist. The outline is
fixed at RTL freeze (section 16).

11.2 Inside a Tile
------------------

The weight port and FIFO lie along the north edge, below them the codebook
banks and the lookup, the MAC rows in the middle and the drain along the south
edge, so a weight word flows from north to south. The activation register lies
at the west edge, where it takes the hop from the west neighbour, and drives
both the lookup and the east edge pins.

11.3 Pins
---------

Pins are placed by script from the port tables of Whitby-GEMM Ports and
Registers, each bus in bit order along its edge. North and south pins are on M5 and
west and east pins on M4, the vertical and horizontal layers on which the tile
routes. The pin counts per tile at ROWS = 5 are below, with the mean pitch of
the placed pins.

======== ============================================== ====== ===================
Edge     Ports                                          Pins   Mean pitch (um)
======== ============================================== ====== ===================
north    wgt_valid, wgt_kind, wgt_data, both credits    124    0.36
south    res_valid, res_data, res_credit, scan          68     0.66
west     rst_n, act_in_*, stall, hold_req, cb_full      74     1.50
east     act_out_*                                      70     1.59
centre   clk                                            1
======== ============================================== ====== ===================

North and south pins keep clear of the M5 supply straps. Each ``act_out_*``
pin lies at the height of its ``act_in_*`` pin. The control pins (``rst_n``,
``stall``, ``hold_req`` and ``cb_full``, in that order) sit together between
``act_in_data[10]`` and ``act_in_data[11]``, a quarter of the way up the west
edge, at 27.1 to 31.6 um from the south edge. That keeps the top's control
and status wires about 27 um below the rows of the top's clock trunk
(section 13). The clock pin ``clk`` is not on an edge. It is
an M5 pin of 0.024 x 0.384 um on the M5 track nearest the tile's vertical
centre line (22.908 um from the west edge), clear of the tile's M5 straps,
at 59.036 um from the south edge. That height lies midway between two of the
top's M6 strap pairs over the tile, so the top reaches the pin from above on
M6 and M7 (section 13). The top's weight, result and tile
scan pins lie straight above and below the tile pins that they serve, 1.350 um
from them. The activation, ring, reset and the top's scan pins lie on the west
short edge, and ``clk`` enters on the north edge at the centre of the tile row
(section 13). The top's pins are on M5 on the long edges and M4 on the short
edges.

11.4 Routing Layers
-------------------

Tiles route signals on M1 to M5 and place their supply pins on M5. The top
routes signals on M1 to M7, over the tiles on M6 and M7 only. M8 and M9 carry
power only.

12. Power Grid and IR Drop
==========================

The tile grid uses M1 and M2 rails and M5 straps. The top adds M6 and M7 straps
that drop onto the tile straps, and a mesh on M8 and M9. Supply enters on M9
from bumps with each rail on a 50 um pitch, VDD and VSS alternating on a 35 um
grid. On the strip that grid holds three rows of 24 bumps, 36 per rail, each
serving about 2,700 um2. The top's IR analysis feeds each bump as pad-width
source points on M9 straps of at least 1.6 um. The bump map is stated to chip
integration.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add, as below.

======== ======== ========== ==================================================
Level    Share    At 0.63 V  Estimate
======== ======== ========== ==================================================
tile     0.5%     3.2 mV     about 0.2%
top      2.5%     15.8 mV    0.7 to 1.0% (pad-width sources), 1.4 to 2.0% (points)
======== ======== ========== ==================================================

The top's estimate scales the kit's recorded 1.3% for pad-width sources (2.7%
for point sources) at 50 um per rail and 1.6 W/mm2 to this design's estimated
0.8 to 1.2 W/mm2, that is 78 to 117 mW over the 0.0974 mm2 die. Both estimates
are replaced by the IR checks of each level.

13. Clock Tree and Long Wires
=============================

The core clock enters at the north edge above the channel between tiles 7 and
8, the centre of the tile row, about 11 um east of the die's centre. The tree
to the tiles is a binary tree of buffers in the channels, built by rule. The
root sits in channel 8, the second level in channels 4 and 12, the third in
channels 2, 6, 10 and 14, and a leaf driver in each odd channel 1 to 15
drives the clock pins of the two tiles on either side of it. Because every
tile's clock pin lies on the tile's vertical centre line (section 11.3), both
pins of a pair are half a tile pitch (25.488 um) from their leaf driver, and
every branch of a level has the same length, from the root down to the 16
pins. The wires run on M6 and M7 over the tiles. The buffers of the lower
three levels sit on the channel rows at the height of the clock pins. The
root sits one M6 strap period (5.4 um) above them and the control region's
branch one period below, each in the next gap between the top's M6 strap
pairs, so that their long runs over the inner and the western tiles keep off
the tracks of the levels below. Every branch runs 7.5 tile
pitches, about 382 um, from the root to its pin, through four buffers.

The trunk's nets are routed at twice the default spacing on M6 and M7, where
they cross the tiles, at the default width, since the kit forbids an even
multiple of the minimum width on those layers. The control and status wires
described below cross the western tiles in greater numbers (32 over tile 0,
none over tile 15). With the tiles' control pins at mid height those wires
shared the trunk's rows, and the routed tree of top-rebuild-1 brought each
western tile pin later than its eastern twin, 19.8 ps apart at SS, with up
to 3.3 fF of coupling on the western trunk nets against none on the eastern
ones. The control pins therefore sit a quarter of the way up the west edge
(section 11.3), and the wider spacing keeps what coupling is left from
loading one half of the tree more than the other.
The global router keeps the whole capacity of M6 and M7, which carry a few
percent of the top's wires, while M2 to M5 are derated by a quarter for the
detailed router. A double-spaced run blocks the M6 track on each side of
its own, and the top's M6 straps over the tiles leave some routing cells
near the pin height with few free tracks. Under the derate the trunk's
branches detoured off the pin height, each by its own amount. Whole capacity
does not rule such detours out where the lower levels' runs overlap, so the
clock tree check on the global route's estimate and on the routed top judges
every layout. The tree stage routes with the routing stage's layers and
adjustments, and the trunk carries its spacing rule from the trunk stage on.

The tree is balanced by its geometry and by nothing else. The routed tree,
before any ECO, must bring the 16 tile clock pins within 20 ps of each other
at SS and at FF, and the design aims at 10 ps. No later stage adds a clock
cell. Each tile builds its own tree from its centre pin.

The tile's tree builder balances the free branch against the branches behind
the clock gates with delay buffers, on its own estimate of their delays. On
the clock-gated tile it padded the free branch with four and three codebook
branches with one or two (release 1.2's candidate, tree stage), and the
registers behind them then arrived 14 to 19 ps after the mean arrival of all
registers at SS. The free branch holds the tile's port registers, so every
input port path into them, and every path into a padded branch from an
earlier one, needed hold buffers for that offset. After the tree is built,
the tree stage therefore takes, at SS, the lateness of each delay buffer's
registers after the mean, less half that buffer's delay, removes the buffer
with the largest such excess, takes the mean again, and stops when no excess
is left. Every group behind a remaining delay buffer then lies within half
that buffer's delay after the mean, and a trimmed group can end up to half
its buffer's delay before it. On the candidate the four removals brought the
free branch from 273.3 to 247.9 ps against a mean of about 250 ps. Paths out
of a trimmed group, and the FF corner, are left to the tree stage's hold
repair at both corners. The stage's report lists each removal.

The control region's branch starts at a buffer beside the root in channel 8,
fed from the clk pin as the root is, so that the root's only loads are the
two buffers of the second level. It runs through buffers in channels 4 and 0,
and the tree builder expands it behind channel 0. Delay buffers ahead of that
tree in channel 0 bring the control region's mean arrival within 30 ps of the
tiles' registers, that is the mean tile pin arrival plus the tile's internal
insertion delay, at SS and at FF. The tree stage judges this balance, and the
port registers' chains below, on a global route of the whole top with the
routing stage's layers, since placement estimates read the trunk's long
wires far slower than the routed ones.

Sign-off holds the top's own registers on port paths within 50 ps of their
mean clock arrival. The tiles' port registers are held to the same window in
the tile's own sign-off, around the tile's mean. The top's port registers
hang on the control region's ungated leaves, ahead of a mean arrival that is
set mostly by registers behind clock gates. The tree stage therefore gives
the port registers on each leaf net a chain of clock buffers of their own,
and the global route stage does the same after the scan stitch, which makes
the first and last register of each chain port registers too. A chain
grows until its registers' mean arrival lies within 15 ps of the control
region's mean, or within half the last buffer's delay of it, whichever is
wider. With buffers of 35 to 45 ps at SS, a chain then ends within about
23 ps of the mean.

The control region's paths to tile 0 and the activation hop between tiles 7
and 8 are the hold paths whose clocks share only the root. Their hold is not
left to the structure. It is timed with the tiles' models at FF and SS and
repaired by the top's hold repair, and the clock tree check holds the tile
pins within 20 ps and the control region within 30 ps of the tiles'
registers, so that the repair stays small.

The stall broadcast, the reset to the tiles and the 32 status wires
(``hold_req`` and ``cb_full`` of every tile) run on M6 and M7 as one-cycle
register-to-register paths. The longest runs about 770 um, from the control
region's east edge to the west pins of tile 15, which lie 791.7 um from the
die's west edge. Each wire has a BUFx12f repeater in every third channel that
it passes (channels 0, 3, 6, 9, 12 and 15), three tile pitches or 152.9 um
apart. The control region's register and the repeated wire are estimated to
take about 480 to 500 ps, within the 700 ps that these wires have outside the
tiles (section 14.2). A repeater in
every channel would add about 150 ps of buffer delay. The placed and routed
top timing of these paths replaces the estimate.

The activation hop between neighbouring tiles is also a hold path. It always
crosses a tile, from the activation register at the west edge to the east
pins, which keeps it well above the hold uncertainty and the skew between
neighbouring clock pins.

14. Port Budgets
================

14.1 Top
--------

Port delays are counted from the reference register, in ``func`` only,
against each port's own neighbour. The reference register is the register
of the level whose clock arrives nearest the mean arrival of all its
registers. Sign-off picks it at each corner alone, and a session that loads
several corners picks the one nearest the mean over all of them. Every port is driven by a
BUFx4 and loaded with 4 fF. The specification's budgets are below.

=================== ========== ========== ===============================================
Interface           Input      Output     Inside the slice, after 30 ps uncertainty
=================== ========== ========== ===============================================
weight ports        350 ps     350 ps     620 ps each way
result drains       400 ps     400 ps     570 ps each way
activation input    550 ps     500 ps     420 ps in, 470 ps to ``act_ready``
register ring       2.5 ns     2.5 ns     2.47 ns each way
scan (``shift``)    40%        40%        6.0 ns of the 10 ns shift period
=================== ========== ========== ===============================================

Every port input and output is a register at the pin, except that a ring byte
passes through the node's command and read-data logic to the forwarding
register within its 2.47 ns. The crossings and the asynchronous reset inputs
are held to the specification's 1.0 ns maximum delay.

14.2 Tile
---------

The tile's budgets are derived from the top's budgets and the delays measured
on the routed strip. They count from the tile's reference register (section
14.1), so a tile keeps the 1.0 ns period, less its budget and the 30 ps
uncertainty, between a pin and its register. The tile's constraints set the
``func`` budgets below.

=================== ======== ======== ==========================================================
Port                Input    Output   Derivation
=================== ======== ======== ==========================================================
wgt_*               475 ps   400 ps   the top's 350 ps and the measured 124.3 ps in and
                                      47.2 ps out between the top's pin and the tile pin
res_*               500 ps   450 ps   the top's 400 ps and the measured 96.0 ps in and
                                      46.0 ps out
act_in_*            450 ps            the receiving tile holds the weight pop logic behind its
                                      pins and keeps 520 ps
act_out_*                    650 ps   the sending tile has only its activation register and the
                                      wire to its east pins, and keeps 320 ps
stall, rst_n        700 ps            the control region's register and up to 840 um of
                                      repeated wire take at most 424.4 ps, and the tile keeps
                                      270 ps to its register
hold_req, cb_full            700 ps   the same wire in the other direction, the OR and the
                                      top's register take at most 435.8 ps, with 270 ps inside
                                      the tile
scan_in, scan_out   400 ps   400 ps   40% of the period, the ports' share in ``shift``, so that
                                      no endpoint is left unconstrained
=================== ======== ======== ==========================================================

The weight and drain budgets are the top's budget plus the worst delay between
the top's pin and the tile pin, with the clock offset below, rounded up to the
next 5 ps. An input's delay runs from the external delay at the top's port,
through the BUFx4 drive, the top's input buffer and any hold buffers, to the
tile pin. An output's delay runs from the tile pin through the top's output
buffer to its port under the 4 fF load.

Both levels count from the mean clock arrival at their own registers. The
top's reference leaves out the tiles and lies at 561.8 ps at SS. A tile's
reference is its clock pin's arrival plus the tile's internal latency at the
slew that the top's tree gives that pin, 248.1 to 261.3 ps for slews of 24 to
70 ps, so the tiles' references lie from 9.7 ps before to 6.7 ps after the
top's. An input arrives later against the tile's reference by as much as the
top's reference lies after it, and an output must leave earlier by as much as
the top's reference lies before it, so each figure adds that offset. An offset
in the tile's favour is not taken, because the top's clock tree check allows
the control region 30 ps either way from the tiles. Note that the tile's
internal latency is read without the BUFx4 that the tile's constraints put on
its clock port, because the top drives that pin with its own tree. With that
BUFx4 it reads 272.2 ps.

``make tile-budgets`` measured the figures below on the routed top of run
signoff-top-10 (commit ``ed8d8f2``) at SS, with the tile's SS Liberty view,
over every pin of the 16 tiles. Data paths are late and the clock references
are taken at their mean.

================================= ====== ======== =========== ======== ========
Port group                        Pins   Delay    With offset Top      Tile
================================= ====== ======== =========== ======== ========
wgt_valid, wgt_kind, wgt_data in  1,952  120.8 ps 124.3 ps    350 ps   475 ps
wgt_credit, wgt_cb_credit out     32     40.5 ps  47.2 ps     350 ps   400 ps
res_credit in                     16     87.2 ps  96.0 ps     400 ps   500 ps
res_valid, res_data out           528    39.2 ps  46.0 ps     400 ps   450 ps
================================= ====== ======== =========== ======== ========

The inputs' delays are mostly hold buffers. The top's BUFx2 input buffer and
its wire take 31 to 35 ps, and the top's hold repair adds one to three more
BUFx2 of about 28 ps each on 1,565 of the 1,952 weight inputs and on 15 of the
16 ``res_credit`` inputs. The outputs take the top's BUFx2 output buffer into
4 fF, at most 40.5 ps. Another layout of the top can place its hold buffers
differently, so the figures hold for this layout and are measured again on the
next.

The same target measured the centre-pin top of run signoff-centre-2 (commit
``c4fed3d``) at SS. Its tiles' references lie 11.1 to 22.7 ps before the
top's, and fewer hold buffers stand ahead of the tile pins (628 of the 1,968
weight and ``res_credit`` inputs have one, none has more).

================================= ====== ======== =========== ======== ========
Port group                        Pins   Delay    With offset Top      Sum
================================= ====== ======== =========== ======== ========
wgt_valid, wgt_kind, wgt_data in  1,952  63.0 ps  85.7 ps     350 ps   435.7 ps
wgt_credit, wgt_cb_credit out     32     40.2 ps  40.2 ps     350 ps   390.2 ps
res_credit in                     16     31.4 ps  54.1 ps     400 ps   454.1 ps
res_valid, res_data out           528    38.9 ps  38.9 ps     400 ps   438.9 ps
================================= ====== ======== =========== ======== ========

Every sum lies within the budgets above, which are kept: derived from this
layout they would be 440, 395, 455 and 440 ps, and the kept figures leave the
tile 5 to 45 ps less time at these ports, the pessimistic side. The control
and status paths take 359.3 ps (``stall``), 394.4 ps (``rst_n``) and
431.1 ps (``hold_req``) on this layout, within their 700 ps.

The hold budgets stay at 0, since the earliest change reaches a tile pin
17.9 ps after the tile's reference (12.4 ps at FF) and the top's port 25.2 ps
after the top's reference (9.8 ps at FF) on signoff-top-10, and 34.3 ps
(13.9 ps at FF) and 12.0 ps (5.4 ps at FF) on signoff-centre-2.

On the routed top of release 1.2's candidate, before its ECO rounds
(tile-budgets-3), every sum again lies within the budgets: 410.1, 390.5,
447.1 and 439.6 ps at SS for the weight inputs, credit outputs,
``res_credit`` and drain outputs, and 343.3, 373.4 and 425.1 ps for
``stall``, ``rst_n`` and ``hold_req``. No top hold buffer stands ahead of a
tile weight pin there, and the earliest change reaches a tile pin 20.6 ps
after the tile's reference at FF.

The tile rebuilt from synthesis with these budgets is the same layout as
before, since its repair never worked on these ports, and it gives SIGNOFF
PASS. At SS its weight inputs keep +243.0 ps of setup slack, its credit
outputs +391.1 ps, ``res_credit`` +251.9 ps and its drain outputs +275.0 ps.

The control and status budgets are pessimistic against the routed strip and
are kept. From the mean clock arrival at the control region's register to the
pins of tile 15, counted to that tile's reference, ``stall`` takes 325.7 ps
and ``rst_n`` 424.4 ps. From the pins of tile 15 to the control region's
register, setup time included, ``hold_req`` takes 435.8 ps.

The two hop budgets add up to 1,100 ps, so they overlap by 100 ps, which is
left for the channel and the clock skew between neighbouring tiles. On the
routed strip each ``act_out_*`` pin faces its ``act_in_*`` pin across the
channel, and the wire takes at most 0.3 ps. A sending tile's reference lies at
most 6.3 ps after the receiving tile's, so the hop uses 6.6 ps of the 100 ps
and the split is kept. A receiving tile's reference lies up to 11.8 ps
(8.2 ps at FF) after the sender's. The signed-off tile's hold at its
``act_out_*`` pins, +140.6 ps at SS and +67.1 ps at FF against a budget of 0,
covers it.

In ``shift`` every port has 40% of the 10 ns shift period (4.0 ns, and 4.01 ns
on the scan ports).

14.3 Hold Margins
-----------------

Both levels must keep at least 5 ps of hold at FF and at SS, and 5 ps of
setup at SS, in both modes, alone and read flat. Each stage repairs to a
margin above zero that covers what the stage cannot yet see, at every corner
that it loads, as listed in the table below. The ECO stages are the last to
repair, and the earlier margins only limit the work left to them.

================= ===== ===== ===========================================================
Stage             Setup Hold  Paths and reason
================= ===== ===== ===========================================================
tile placement    10 ps 10 ps every path, on ideal clocks, for the tree to come, whose
                              trim leaves a group up to half a 24 to 28 ps buffer from
                              the mean
tile tree         5 ps  6 ps  every path, on placement estimates of the built tree
tile global route 5 ps  5 ps  every path, on the global route's wires
tile ECO          5 ps  6 ps  every path, on the extracted wires, at FF and then at SS,
                              each corner in a session of its own
tile Vt recovery  5 ps  none  setup only, at SS; it slows data cells and leaves clock
                              cells alone, so hold at FF can only gain
top tree          10 ps 10 ps every path except the tile weight inputs, on the global
                              route's estimate
top global route  10 ps 10 ps the same paths
top ECO           5 ps  6 ps  every path, the tile weight inputs included, on the
                              extracted wires of the routed top
================= ===== ===== ===========================================================

The tile's ECO repairs hold at FF in one session and then setup and hold at
SS in a second, which routes. The second session keeps the first one's
buffers, since its setup repair removes no buffer. Nets that the first
session adds carry no parasitics in the second, which reads them as fast,
the safe side for hold. The 1 ps above the 5 ps asked covers the nets that
the router lays again around the added cells. On release 1.2's candidate the
ECO read hold at FF at -7.6 ps before and +6.4 ps after its route.

A session that loads SS and FF together picks the port budgets' reference
register over both corners (section 14.1). On the clock-gated tile that pick
moved the port budgets by up to 3.4 ps against sign-off, so the tile's ECO
reads each corner alone. The tile's tree and global route stages still read
both corners together and may place a few port buffers that the ECO would
not. The top's ECO rounds read both corners together. The tile weight
inputs run from the top's weight ports to the tile pins and count from the
top's reference register, so their 6 ps margin holds at sign-off only as far
as the two picks agree at the top. On release 1.2's candidate the routed top
read hold at FF +6.53 ps with both corners loaded and +7.66 ps at FF alone,
so the joint pick read 1.1 ps on the safe side there, and the first func ECO
round found no path to repair.

The top's tree and global route stages leave the hold of the tile weight
inputs (``wgt_valid``, ``wgt_kind`` and ``wgt_data`` of all 16 tiles) to
the top's first func ECO round. In release 1.1 (top-hold-buffers-1) the tree
stage's estimate read the clock at the western tiles about 5 ps short of the
routed wires and placed 1,937 buffers on these pins, where the routed wires
needed about 825 at a 6 ps margin. Only these pins carry the top's hold
repair on a tile's behalf in numbers, so the exception names them alone.
It exists only in those two stages' sessions, and every hand-off view and
sign-off times these paths in full.

Hold in ``shift`` is repaired in the ``func`` sessions, because a scan
flop's hold check at its scan input does not depend on ``scan_en`` and hold
does not depend on the period.

Read flat, a path inside a tile sees the top's tree at the tile's clock pin
instead of the tile's own clock port. Every branch of the tile hangs behind
its one root buffer, so the slew at the pin moves all the tile's registers
alike and keeps their relative arrivals, and no margin for the flat read is
added to the tile's stages. The flat timing check reads every layout.

15. Threshold Voltage Mix
=========================

Each tile and the top's own cells hold at most 32% SLVT and at least 35% RVT,
set by the chip's leakage budget across 384 tiles. Flops and clock buffers are
RVT, and SLVT is used only where a path needs it. The lookup, the accumulate
and the activation hop will pull toward SLVT, and a recovery step after
routing swaps cells back to RVT or LVT where slack allows. Leakage is reported
at TT before and after that step as an estimate.

16. RTL Freeze
==============

The RTL is frozen at commit ``60a1fb2``, the last change to ``rtl/``, with
ROWS = 5. That change and the one before it (``252d0ea``) added the tile's
FIFO write and copy gates and held the codebook and index data paths still,
for power (section 8), after release 1.0 had been frozen at ``f83d6df``.
The frozen tile measures 45.792 x 112.860 um (5,168.1 um2), and its 25,211
placed cells cover 3,838.2 um2, 74.6% of the core, in the signed-off run
record-tile-2. From the freeze on, every change to ``rtl/`` names the
report, the review finding or the failing test that calls for it, and CI runs
the coverage check with the bench.
