==========================================
Whitby-GEMM Ports and Registers
==========================================

1. Design
=========

``whitby_top`` is one slice of a sparse INT8 matrix engine. It takes a stream
of activation vectors from the feature-gather stage, multiplies each by a 2:4
structured-sparse weight matrix whose nonzeros index per-row codebooks, and
sends one 32-bit sum per output row to the vector unit at the end of every
layer. The slice contains 16 copies of ``whitby_tile`` (``g_tile[0].u_tile`` to
``g_tile[15].u_tile``), each with its own weight port from the weight buffer
and its own result drain to the vector unit, and a control region with the
activation input stage, the sequencer and a node of the register ring.

The core domain runs on ``clk`` and the ring node on ``ring_clk``, which is
asynchronous to ``clk``. Every input of both modules is registered at its pin
and every output comes straight from a register, except that a ring byte
passes through the node's command and read-data logic on its way to the
forwarding register. The tile has no parameters and no position input, so the
16 copies are one macro.

The sizes below come from ``whitby_pkg`` and are used by name in the rest of
this document. ROWS = 5 was chosen by the trial synthesis recorded in Trial
Synthesis and the Choice of ROWS.

================== ======= =====================================================
Name               Value   Meaning
================== ======= =====================================================
ROWS               5       output rows per tile
TILES              16      tiles per slice
WGT_BITS           120     weight and codebook word, 24 x ROWS bits
CB_PER_WORD        15      codebook entries per codebook word, 3 x ROWS
CB_WORDS           6       codebook words per codebook, 80 / 15 rounded up
WGT_DEPTH          10      weight FIFO entries per tile, and weight credits
ACT_DEPTH          24      activation elastic buffer entries
LAST_SPACING       5       minimum issue slots between two vectors marked last
CREDIT_WAIT        8       cycles from the end of a reset to the first credit
RES_CREDIT_MAX     15      ceiling of a tile's drain credit counter
LAYERS             8       layer table entries
TILE_CHAINS        16      scan chains per tile
SCAN_CHAINS        268     scan chains of the top, 16 x TILE_CHAINS + 12
================== ======= =====================================================

2. Timing Conventions
=====================

Cycle x of a clock is the period between its rising edges x and x+1. A signal
is "in cycle x" when it holds that value at the end of cycle x, where the
receiving register samples it. A registered output that is loaded at the end of
cycle x is seen at the pins in cycle x+1.

A domain's reset is "active" in the cycles whose ending edge clears its
registers. Cycle F is the first cycle after a reset at whose end the domain's
registers load normally, and every time after a reset in this document is
counted from F. Section 15 relates F to the reset pins.

A tile's pipeline advances in cycle x when its stall register is low in cycle
x, that is when its ``stall`` pin was low in cycle x-1. Every pipeline register
of the tile, the weight pop and the bank flip change only at the end of an
advancing cycle. The tile's S0 vector in cycle x is the vector on its
``act_in_*`` pins in cycle x, which is loaded into its activation register at
the end of the cycle if the pipeline advances.

3. Word Formats
===============

3.1 Activation Vector
---------------------

An activation vector is 64 bits holding eight signed INT8 activations, with
activation i in bits 8i+7:8i. Activations 0 to 3 form group 0 and activations
4 to 7 form group 1.

3.2 Weight Word
---------------

A weight word (``wgt_kind`` = 0) is WGT_BITS wide and carries the nonzeros of
one activation vector for the ROWS rows of one tile. Each row keeps two
nonzeros in each group, so it has four slots. The field for row r, group g and
slot s occupies bits b+5:b with b = 24r + 12g + 6s, in the format below.

========== ====== =====================================================
Bits       Field  Meaning
========== ====== =====================================================
b+5:b+2    index  codebook entry of row r (0 to 15)
b+1:b      pos    activation within group g (activation 4g + pos)
========== ====== =====================================================

The slot's product is the signed 16-bit product of codebook entry index of row
r and activation 4g + pos. Two slots that name the same position are legal, and
both products are added. A slot that holds a zero weight points at a codebook
entry of value zero.

3.3 Codebook Word
-----------------

A codebook word (``wgt_kind`` = 1) is WGT_BITS wide and carries CB_PER_WORD
signed INT8 entries, entry j in bits 8j+7:8j. Codebook entry e of row r has the
global number 16r + e, so a bank holds 16 x ROWS = 80 entries. The n-th
codebook word written since the shadow bank was last freed (n = 0 to
CB_WORDS-1) carries the global entries 3 x ROWS x n to 3 x ROWS x n +
3 x ROWS - 1 in entry order. Entries numbered above 16 x ROWS - 1 in the last
word are ignored. With ROWS = 5 the last word carries entries 75 to 79 in bits
39:0, and bits 119:40 are ignored.

3.4 Result Word
---------------

A result word is the 32-bit two's complement sum of one row over one layer.
For every valid vector of the layer the four slot products of the row are
added, and the sum wraps modulo 2\ :sup:`32`. Row r of tile k is output row
ROWS x k + r of the slice, which has 80 output rows.

4. Ports of whitby_top
======================

The top has the ports below. A per-tile bus carries tile k in bits k x (width
per tile) upward, and its pins lie on the named edge next to tile k in bit
order. Directions are seen from the slice.

================== === ========== ============= ======== ========================================================
Port               Dir Width      Side          Clock    Meaning
================== === ========== ============= ======== ========================================================
clk                in  1          north centre  clock    core clock, 1.0 ns
rst_n              in  1          west          async    core reset, active low, shared with the neighbours (section 15)
act_valid          in  1          west          clk      activation vector offered
act_data           in  64         west          clk      activation vector (section 3.1)
act_ready          out 1          west          clk      room for a transfer in this cycle (section 6)
wgt_valid          in  16         north         clk      word on the weight port of tile k
wgt_kind           in  16         north         clk      1 for a codebook word, 0 for a weight word
wgt_data           in  1920       north         clk      weight or codebook word of tile k, WGT_BITS each (sections 3.2, 3.3)
wgt_credit         out 16         north         clk      one weight credit returned by tile k
wgt_cb_credit      out 16         north         clk      one codebook credit returned by tile k
res_valid          out 16         south         clk      result word sent by tile k
res_data           out 512        south         clk      result word of tile k, 32 bits each (section 3.4)
res_credit         in  16         south         clk      one drain credit given to tile k
ring_clk           in  1          west          clock    ring clock, 5.0 ns, asynchronous to clk
ring_rst_n         in  1          west          async    ring reset, active low
ring_in_valid      in  1          west          ring_clk a ring byte is on ring_in_data
ring_in_data       in  8          west          ring_clk byte from the previous node
ring_out_valid     out 1          west          ring_clk a ring byte is on ring_out_data
ring_out_data      out 8          west          ring_clk byte to the next node, meaningless while ring_out_valid is low
scan_en            in  1          west          static   scan shift enable, 0 in func
test_mode          in  1          west          static   test mode, 0 in func
scan_in            in  268        south, west   shift    chains of tile k in bits 16k+15:16k (south of tile k), top chains in bits 267:256 (west)
scan_out           out 268        south, west   shift    as scan_in
================== === ========== ============= ======== ========================================================

5. Ports of whitby_tile
=======================

The tile has the ports below, all on ``clk``. The top connects ``act_in_*`` of
tile 0 to the sequencer's issue register and ``act_in_*`` of tile k+1 to
``act_out_*`` of tile k. Its ``stall`` input comes from the sequencer and its
``rst_n`` from the top's synchronized core reset.

================== === ======== ====== ================================================================
Port               Dir Width    Side   Meaning
================== === ======== ====== ================================================================
clk                in  1        centre core clock, M5 pin on the tile's vertical centre line
rst_n              in  1        west   synchronized core reset, registered once at the pin
act_in_valid       in  1        west   the S0 vector is valid (0 for a bubble)
act_in_ahead       in  3        west   valid bits of the next three slots, bit i for the slot i+1 behind
act_in_last        in  1        west   last vector of its layer
act_in_swap        in  1        west   first vector of a layer that swaps the codebook
act_in_data        in  64       west   activation vector
act_out_valid      out 1        east   activation register, to the next tile
act_out_ahead      out 3        east   activation register ahead bits
act_out_last       out 1        east   activation register last flag
act_out_swap       out 1        east   activation register swap flag
act_out_data       out 64       east   activation register vector
stall              in  1        west   global stall (section 7)
hold_req           out 1        west   hold request (section 7)
cb_full            out 1        west   shadow codebook bank full
wgt_valid          in  1        north  as at the top, for this tile
wgt_kind           in  1        north  1 for a codebook word
wgt_data           in  WGT_BITS north  weight or codebook word
wgt_credit         out 1        north  one weight credit returned
wgt_cb_credit      out 1        north  one codebook credit returned
res_valid          out 1        south  result word sent
res_data           out 32       south  result word
res_credit         in  1        south  one drain credit given
scan_en            in  1        south  scan shift enable, clock gate test enable
test_mode          in  1        south  test mode
scan_in            in  16       south  TILE_CHAINS chain inputs
scan_out           out 16       south  TILE_CHAINS chain outputs
================== === ======== ====== ================================================================

``act_in_last`` and ``act_in_swap`` are acted on only with ``act_in_valid``
high. The activation register loads all of ``act_in_*`` when the pipeline
advances, bubbles included, and holds during a freeze, so ``act_out_*`` of
tile k in cycle x is the S0 vector of tile k+1 in cycle x.

6. Activation Input
===================

A transfer takes place in every cycle in which ``act_valid`` and ``act_ready``
are both high. ``act_data`` is read only in a transfer, and ``act_valid`` may
rise or fall in any cycle. Vectors are used in the order of transfer.

The input register holds the transferred vector for one cycle and writes it
into the elastic buffer at the end of that cycle. ``act_ready`` is a register,
and ``act_valid`` reaches only the input register, so a cycle with
``act_ready`` high is counted as a transfer whether or not one took place.
With B(x) the vectors in the buffer in cycle x, the input register's write and
the sequencer's pop in cycle x included in B(x+1), ``act_ready`` is high in
cycle x+1 exactly when B(x+1), plus one if ``act_ready`` was high in cycle x,
is at most ACT_DEPTH - 1. The gather stage can therefore transfer in every
cycle until the buffer is nearly full. A vector leaves the buffer when the
sequencer moves it into its issue register.

7. Tile Pipeline, Hold Request and Stall
========================================

7.1 Pipeline
------------

A vector that is at a tile's S0 in cycle t and advances without a freeze is in
the registers below in the cycles shown. R0 to R4 each carry the vector's
valid and last flags.

====== ============================================ ============
Stage  Registers                                    Cycle
====== ============================================ ============
S0     activation register, index register (R0)     t+1
S1     weight and activation operand registers (R1) t+2
S2     product registers (R2)                       t+3
S3     row sum registers (R3)                       t+4
S4     accumulators (R4)                            t+5
S5     drain holding registers                      t+6 (last vector only)
====== ============================================ ============

A valid vector pops one weight word at S0. The accumulator is loaded with the
row sum on the first valid vector of a layer (the first valid vector after a
vector marked last, or after reset) and adds the row sum otherwise. Bubbles
pop nothing and leave the accumulators unchanged. The drain holding registers
are loaded from the accumulators at the end of the advancing cycle in which R4
holds a vector marked last.

7.2 Hold Request
----------------

``hold_req`` is high in cycle c+1 when either condition below holds in cycle
c.

A. The weight words held (FIFO entries plus a weight word in the port
   register) are fewer than the number of ones among ``act_in_valid`` and the
   three bits of ``act_in_ahead``.
B. The drain holding registers are occupied and a vector marked last is in
   R1, R2, R3 or R4.

Condition A asks only for real demand, so a run whose weight stream ends with
its last vector completes. Condition B keeps a layer's copy from overwriting
results that have not been sent.

7.3 Stall and Freeze
--------------------

The sequencer registers the OR of the 16 ``hold_req`` outputs and drives the
result on ``stall`` of every tile, and each tile registers ``stall`` again. A
condition seen in cycle c therefore raises ``hold_req`` in c+1, ``stall`` in
c+2 and the stall registers in c+3, and the pipeline updates at the end of
c+3 and later are suppressed in every tile and in the sequencer's issue
pipeline at once, so the skew between tiles is kept. If c' is the last cycle
with a condition, the last suppressed update is at the end of cycle c'+3. The
S5 copy is frozen with the pipeline.

The weight port register, the FIFO push, the codebook loader, both credit
returns and the drain keep running during a freeze.

8. Weight Port
==============

8.1 Words
---------

A word on ``wgt_valid``, ``wgt_kind`` and ``wgt_data`` in cycle y is in the
port register in cycle y+1. ``wgt_kind`` and ``wgt_data`` are read only with
``wgt_valid`` high. A tile accepts a word at its pins in cycle F or later.

A weight word leaves in the first advancing cycle with a valid vector at S0
for which it is the oldest weight word held. It leaves from the FIFO head, or
from the port register when the FIFO is empty, so a word at the pins in cycle y
can serve the S0 vector of cycle y+1. A weight word in the port register that
does not leave in that cycle is pushed into the FIFO at its end. Weight words
are used in the order received.

A codebook word in the port register in cycle y+1 is written into the shadow
bank at the end of that cycle as word number cb_count while ``cb_full`` is
low, and cb_count counts up. A codebook word never enters the FIFO.
``cb_full`` is high from cycle y+2 after the CB_WORDS-th codebook word was at
the pins in cycle y, and falls in the cycle after the next swap.

The weight buffer sends every tile one weight word for each valid vector, in
the order of the activation stream, and the codebook of each layer with the
swap flag after the swap that freed its bank.

8.2 Weight Credits
------------------

Each ``wgt_credit`` pulse is one cycle high and grants one FIFO entry. The
tile owes WGT_DEPTH credits after a reset and one more for every weight word
that leaves. It returns one owed credit per cycle, the first in cycle
F + CREDIT_WAIT, so a tile that owes none returns the credit of a word that
leaves in cycle x in cycle x+1. The weight buffer may send a weight word for
every credit it has received, and must not send one otherwise.

At one vector per cycle a credit is outside the tile's count for six cycles,
one in the tile's credit register and five from the credit at the pins to the
word it allows at the pins. WGT_DEPTH then leaves four weight words held,
which is what condition A asks for. The weight buffer must therefore answer a
credit in cycle x with the word in cycle x+5 or earlier to sustain one vector
per cycle, and a longer latency causes holds.

8.3 Codebook Credits and Swap
-----------------------------

Each ``wgt_cb_credit`` pulse grants one codebook word. The tile returns
CB_WORDS codebook credits in consecutive cycles from cycle F + CREDIT_WAIT,
and again from the cycle after every swap. A swap sets the credits still to be
returned to CB_WORDS and does not add to them. The weight buffer may send a
codebook word for every codebook credit it has received, at any position in
the weight stream.

A swap takes place at the end of the advancing cycle in which a valid vector
marked swap is at S0. The bank pointer flips, that vector and all later ones
read the new active bank, cb_count clears and ``cb_full`` falls in the next
cycle. Vectors popped before it keep their bank. The first codebook word after
a swap can be written no earlier than the end of the cycle after the swap, by
which time no vector reads the freed bank any more.

After a reset the bank pointer is 0 and both banks hold unknown values. The
first layer after a core reset must carry the swap flag, and this is not
checked.

9. Result Drain
===============

After the S5 copy the holding registers are occupied and send ROWS words (five
per layer), row 0 first. In every cycle in which the registers are occupied and
the drain credit counter is not zero, the next word is loaded into the output
register and the counter decreases by one. ``res_valid`` is then high for one
cycle in the next cycle with the word on ``res_data``. The registers are free
from the cycle after the last word is loaded. With credits at hand, the rows of
a last vector at S0 in cycle t appear on ``res_valid`` in cycles t+7 to
t+6+ROWS (t+11). ``res_data`` is unknown from a reset until the first word
after it, and otherwise changes only with a sent word.

A ``res_credit`` pulse in cycle x adds one to the counter at the end of cycle
x+1, so it can be spent by a word on ``res_valid`` in cycle x+3 at the
earliest. A pulse and a send in the same cycle cancel. The counter is cleared
by reset and saturates at RES_CREDIT_MAX. A tile counts a pulse at its pin in
cycle F or later. The vector unit must give its first credit no earlier than
cycle F + CREDIT_WAIT of its own reset.

10. Sequencer
=============

10.1 Layers
-----------

The sequencer is idle until the core's run enable is 1. It then walks the layer
table and takes the entry's length field plus one vectors from the activation
stream for each layer. A layer starts in the cycle in which the previous
layer's last vector is committed, or in the first advancing cycle in which an
idle sequencer sees the run enable at 1. Its first vector is committed in the
next advancing cycle at the earliest. At that start the sequencer takes the
entry's length and swap flag and the value of COUNT, and they hold for the
whole layer. The first layer of a run uses entry 0. A later layer uses entry 0
when the previous entry is at or beyond the COUNT value taken at the previous
entry's start, and otherwise the entry after the previous one. A value applied
to the core in the same cycle as a layer start is used from the next layer
start.

The run enable is examined at every layer start. If it is 0 there, the
sequencer stops, and it starts again from entry 0 when the run enable is next
1. The neighbours keep one stream across a stop and a later start, so entry 0
then takes the vectors after the last layer issued. The ring cannot time a
stop to a given layer, and LAYERS gives the layers issued. A layer that has
started is always issued in full, and its results are sent. The sequencer is
running (STATUS bit 1) from the cycle after the start of its first layer up to
and including the layer start at which it stops.

10.2 Issue Slots
----------------

The sequencer commits one issue slot in every advancing cycle, three slots
ahead of its issue register, so ``act_in_ahead`` of tile 0 gives exactly the
valid bits of the three slots that follow. It commits a bubble instead of a
vector when the buffer holds no vector that is not yet claimed, when the first
vector of a swap layer waits for ``cb_full``, and when a vector marked last
would follow the previous one by fewer than LAST_SPACING slots. Layers of any
length from one vector are therefore legal.

The first valid vector of a layer with the swap flag is marked swap. It is
committed only when every tile's ``cb_full`` has been accepted, and after a
swap a tile's ``cb_full`` is accepted again only once it has been seen low. A
swap vector is committed no earlier than two cycles after the cycle in which
the last tile's ``cb_full`` is high at its pin.

11. Register Ring
=================

11.1 Forwarding and Frames
--------------------------

The node forwards every byte that it receives in cycle x on ``ring_out_*`` in
cycle x+1 of ``ring_clk``. A frame is exactly six consecutive valid bytes,
followed by at least one idle cycle (``ring_in_valid`` low). Its bytes are
listed below in ring order.

====== ================================================================
Byte   Content
====== ================================================================
0      command
1      register address
2      data bits 7:0
3      data bits 15:8
4      data bits 23:16
5      data bits 31:24
====== ================================================================

The command byte has the fields below.

====== ======= ================================================================
Bits   Field   Meaning
====== ======= ================================================================
7      read    1 for a read, 0 for a write
6      done    set by the node that executed the frame
5      rsvd    reserved, passed unchanged
4:0    hop     nodes still to pass before the target
====== ======= ================================================================

The byte count clears whenever ``ring_in_valid`` is low, and only the first
valid byte after an idle cycle is taken as a command. After its reset a node
parses nothing until it has seen one idle cycle.

11.2 Execution
--------------

A frame is for this node when its command has done = 0 and hop = 0. The node
sets done as the command passes and leaves the rest of the command unchanged.
A command with done = 0 and hop not zero leaves with hop decreased by one, and
a command with done = 1 passes unchanged.

For a read, the node takes the 32-bit value of the addressed register in the
cycle in which data byte 0 is on ``ring_in_data``, sends bits 7:0 in place of
that byte and holds the rest for the next three data bytes. For a write, the
four data bytes pass unchanged and the value is written at the end of the idle
cycle that follows the sixth byte. A write is executed only after exactly six
consecutive bytes. The command and data bytes leave before the frame's length
is known, so a frame that is cut short or runs on can leave with its command or
data changed, but it never writes. Bytes after the sixth of a burst pass
unchanged.

12. Register Map
================

The registers below are in the ring domain and are 32 bits wide. Bits that are
not listed read 0 and ignore writes. Addresses 0x10 to 0xFF read 0 and ignore
writes, and so do writes to a read-only register. Such a frame is still marked
done. The reset column gives the value after ``ring_rst_n``.

======== ========= ====== ====== ===== ==========================================================
Address  Name      Access Bits   Reset Meaning
======== ========= ====== ====== ===== ==========================================================
0x00     LAYER[0]  RW     15:0   0     length of layer entry 0 in vectors, minus one
0x00     LAYER[0]  RW     16     0     swap the codebook at the start of layer entry 0
0x01     LAYER[1]  RW     16:0   0     as LAYER[0], for entry 1
0x02     LAYER[2]  RW     16:0   0     as LAYER[0], for entry 2
0x03     LAYER[3]  RW     16:0   0     as LAYER[0], for entry 3
0x04     LAYER[4]  RW     16:0   0     as LAYER[0], for entry 4
0x05     LAYER[5]  RW     16:0   0     as LAYER[0], for entry 5
0x06     LAYER[6]  RW     16:0   0     as LAYER[0], for entry 6
0x07     LAYER[7]  RW     16:0   0     as LAYER[0], for entry 7
0x08     COUNT     RW     2:0    0     table entries in use, minus one
0x09     CONTROL   RW     0      0     run enable
0x0A     STATUS    RO     0      1     core out of reset
0x0A     STATUS    RO     1      1     sequencer running
0x0A     STATUS    RO     2      1     configuration transfer pending
0x0A     STATUS    RO     3      0     snapshot pending
0x0B     SNAPSHOT  WO     31:0   0     any write starts a snapshot, reads 0
0x0C     VECTORS   RO     31:0   0     snapshot of vectors issued
0x0D     LAYERS    RO     31:0   0     snapshot of layers completed
0x0E     STALLS    RO     31:0   0     snapshot of stall cycles
0x0F     BUBBLES   RO     31:0   0     snapshot of bubble cycles
======== ========= ====== ====== ===== ==========================================================

STATUS bits 0 and 1 are the core's levels synchronized into the ring domain, so
they lag the core by up to three ``ring_clk`` cycles. Bit 0 follows a core
register that is 0 from the cycle after the core reset is first active and 1
from cycle F+1. Their synchronizers reset to 1, so that the ring side never
takes a reset value for a stopped or absent core, and they read the core's
levels from cycle F+2 of a ring reset. Bit 2 reads 1 after a ring reset until
the replay of section 13.2 has completed.

13. Configuration Transfer and Replay
=====================================

13.1 Transfer
-------------

The ring domain holds the master copy of LAYER[0] to LAYER[7], COUNT and
CONTROL, and the core runs from its own copy. A write to one of them marks it
for transfer. Marked registers are sent one at a time through a four-phase
request and acknowledge handshake with held address and data. When the
handshake is idle the ring side takes the marked LAYER or COUNT register of
lowest address, and CONTROL only when no other is marked, clears its mark,
loads the held registers and raises the request. The core captures the held
value when its synchronized request is high and its acknowledge low, raises
the acknowledge and applies the value one cycle later. The request falls when
the synchronized acknowledge is seen, and the acknowledge falls when the
synchronized request is seen low. After its own reset the core takes a request
only once it has seen the request low, so a request left over from before the
reset is never applied.

A register written again while its transfer is under way is marked again, so
the newer value follows. STATUS bit 2 is high while any register is marked or
the handshake is not idle, and when it reads 0 the core holds every value
written before.

13.2 Replay
-----------

While STATUS bit 0 reads 0 the ring side withdraws a request under way, starts
no transfer and keeps every configuration register marked. When it reads 1
again the marked registers are sent with CONTROL last, so after a core reset
the core receives the whole table before the run enable.

After a ring reset every configuration register holds 0. The first transfer
then carries CONTROL = 0, unless STATUS bit 0 reads 0 first. When that
handshake has completed the ring side waits until STATUS bit 1 reads 0, marks
every configuration register in the first ring cycle in which the handshake is
idle and STATUS bit 1 reads 0, and sends them, CONTROL last. Registers written
meanwhile are sent in the same replay with their new values. The running core
therefore finishes its layer, stops at the boundary, and never runs a layer
from the cleared table.

14. Snapshot and Counters
=========================

The core keeps the four counters below, 32 bits wide, wrapping, and cleared by
the core reset.

============ ============================================================================================
Counter      Counts
============ ============================================================================================
VECTORS      valid slots entering the issue register
LAYERS       vectors marked last entering the issue register
STALLS       cycles in which the freeze is in effect in the sequencer
BUBBLES      advancing cycles in which a bubble enters the issue register while the sequencer is running
============ ============================================================================================

A write to SNAPSHOT raises STATUS bit 3 and a four-phase request to the core.
The core copies the four counters at one edge into a held set and raises its
acknowledge, the ring side copies the held set into VECTORS to BUBBLES on the
synchronized acknowledge and drops the request, and STATUS bit 3 falls in the
cycle after that copy. When STATUS bit 3 reads 0 the four registers hold one
consistent snapshot. A write to SNAPSHOT while a snapshot is under way starts
one more after it, and writes while one is already waiting to start are merged
into it. Bit 3 stays 1 until no snapshot is under way or waiting. A snapshot
withdrawn by a core reset runs again after the core is up.

15. Resets
==========

15.1 Reset Pins
---------------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
passes through a two-stage synchronizer in its own domain and is then used as
a synchronous reset. The core reset reaches every tile through one register at
the tile's pin, and the control region uses a register at the same depth, so
the whole core leaves reset in one cycle. In ``test_mode`` the synchronizers
are bypassed and the pins act directly.

The counts below hold for a pin that changes between two edges of its clock.
An asynchronous edge can add one cycle.

============ ============ ============ ============================================
Reset        Low for at   Active from  F after the pin is first sampled high at
             least                     the end of cycle f
============ ============ ============ ============================================
rst_n        32 clk       cycle a+3    cycle f+3
ring_rst_n   4 ring_clk   cycle a+2    cycle f+2
============ ============ ============ ============================================

Here the pin is first sampled low at the end of cycle a, and the domain's
registered outputs take their reset values from the cycle after the reset is
first active. Both clocks must run while either reset is low. Either may stop
while both resets are high, and the handshakes wait for it.

``rst_n`` is shared with the weight buffer, the vector unit and the gather
stage, which clear their credit counters and restart at the first vector of
table entry 0, with its weight words and codebook. Their F must lie within 7
cycles of the slice's F. Because each side waits CREDIT_WAIT cycles before
its first credit, every credit reaches a unit that is out of reset.

15.2 Ports in Reset
-------------------

No port accepts a transfer while the logic behind it is in reset.
``act_ready`` is low from the first cycle in which the core reset is active.
``wgt_credit``, ``wgt_cb_credit``, ``res_valid``, ``hold_req``, ``cb_full``
and ``stall`` are low from the cycle after it, and words, credits and vectors
at the pins are discarded. ``act_ready`` rises in cycle F+1, and the
first weight and codebook credits follow in cycle F + CREDIT_WAIT. During a
ring reset ``ring_out_valid`` is low, and bytes received before F are not
forwarded. A byte received in F leaves in F+1.

15.3 Core Reset Alone
---------------------

The core's configuration copy, the sequencer, the activation buffer, the
counters and every tile return to their reset values, and the results of
unfinished layers are lost. The ring node keeps forwarding and executing
frames, and its registers keep their values. STATUS bit 0 falls, writes
made meanwhile are held, and the replay of section 13.2 follows when STATUS
bit 0 rises again. A snapshot requested while the core is in reset completes
after it leaves reset.

15.4 Ring Reset Alone
---------------------

The ring registers return to their reset values (section 12), the snapshot
registers included. The core
finishes the layer it is running and stops at the first layer start after it
has received CONTROL = 0 (section 13.2). Its counters keep counting. A
handshake that was under way is dropped on the ring side, and the core's
acknowledge falls within a few ``clk`` cycles of the request falling. The held
address and data registers have no reset, so they stay stable throughout.
Frames passing through the node are cut, and the nodes downstream discard them.

15.5 Both Resets
----------------

The two resets may be applied and released in any order, overlapping or not,
each for at least its own minimum length. Each domain ends in the state that
its own reset gives. The ring side sends nothing until STATUS bit 0 reads 1.
The core then receives the cleared table and CONTROL = 0, preceded by a
further CONTROL = 0 when STATUS bit 0 reads 1 once the ring side is out of
reset, and stays idle until CONTROL is written with 1.

16. Test Ports
==============

In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift``
mode both are held at 1 and every chain shifts at 100 MHz on its own domain's
clock. No chain holds more than 300 flops or mixes the two domains. The top's
scan bus is laid out as below.

============= ============================================ ===========
Bits          Chains                                       Clock
============= ============================================ ===========
16k+15:16k    the TILE_CHAINS chains of tile k             clk
265:256       the control region's core chains             clk
267:266       the ring node's chains                       ring_clk
============= ============================================ ===========

The chains are stitched after placement, so in RTL ``scan_out`` is 0 and
``scan_in`` is not read. Every clock gate takes ``scan_en`` as its test
enable.

17. Requests That Meet
======================

The table below gives the outcome wherever two requests meet on one register,
entry or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Codebook word in the port register in the cycle of a swap
     - Dropped, because the shadow bank is still full in that cycle. A weight
       buffer that keeps to its credits never sends it, since the next
       codebook's credits follow the swap.
   * - Codebook word in the port register in the cycle after a swap
     - Written as word 0 of the new shadow bank.
   * - Stall in effect while a vector marked swap is at S0
     - No pop and no flip. The swap takes place in the first advancing cycle,
       and ``cb_full`` and the codebook credits follow it as in section 8.3.
   * - Stall in effect while a vector marked last is in R4
     - The S5 copy waits for the first advancing cycle and the accumulators
       hold. A drain already under way continues.
   * - Weight word in the port register with the FIFO full while a word
       leaves the FIFO
     - The word is pushed. Nothing is lost.
   * - Credits due during a freeze
     - Returned one per cycle as usual, weight and codebook credits alike. No
       weight word leaves during a freeze, so no new weight credit falls due.
   * - Words or drain credits arriving during a freeze
     - Accepted as usual. Weight words enter the FIFO, codebook words the
       shadow bank, and the drain sends on the credit.
   * - ``res_credit`` pulse in the cycle of a send
     - Both are counted, and the counter keeps its value.
   * - Conditions A and B in one cycle
     - One hold request. The freeze lasts until neither holds.
   * - Ring write to a table entry, or to COUNT, while a layer of that entry
       runs
     - The running layer keeps the values taken at its start. The new value is
       used by the next layer that starts with that entry.
   * - Value applied to the core in the cycle a layer starts
     - The layer starts with the previous value. For CONTROL this means that a
       layer starts if the run enable was 1 before the cycle.
   * - Ring write to a register whose transfer is under way
     - The register is marked again and its newer value follows.
   * - Several configuration registers marked
     - Sent in address order among LAYER and COUNT, CONTROL last.
   * - Counter event in the cycle in which the core copies the counters
     - Not in this snapshot. It is in the next one.
   * - Ring read in the ring cycle in which the addressed register changes
     - The read returns the value from before the change.
   * - SNAPSHOT written while a snapshot is under way
     - One more snapshot follows the one under way. Further writes before it
       starts are merged into it.
   * - Activation transfer in the cycle the buffer pops
     - Both are counted in B, as in section 6.
   * - Core reset during a configuration or snapshot handshake
     - The ring side withdraws the request when STATUS bit 0 falls. The
       configuration register is sent again in the replay and the snapshot
       runs again, both after the core is up.
   * - Ring reset during a handshake
     - As in section 15.4.

18. Protocol Violations
=======================

The table below gives what the slice does when a neighbour breaks a rule of
this document. None of these is flagged at a port.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Violation
     - Outcome
   * - Weight word beyond the weight credits
     - Accepted while the FIFO has room, and its credit is returned when it
       leaves. A word in the port register while the FIFO is full and no word
       leaves is dropped, with no credit returned.
   * - Codebook word while ``cb_full`` is high
     - Dropped, with no effect on cb_count or the credits.
   * - Codebook word beyond the codebook credits while ``cb_full`` is low
     - Written as the next word.
   * - Word or credit at a tile's pins before F
     - Discarded.
   * - Drain credits beyond RES_CREDIT_MAX
     - The counter stays at RES_CREDIT_MAX and the extra credits are lost. The
       tile never sends a word without a counted credit.
   * - Release of a neighbour more than 7 cycles away from the slice's F
     - Credits can reach a unit in reset and are lost. Integration must keep
       the skew.
   * - First layer after a core reset without the swap flag
     - Its results come from an unknown codebook.
   * - Frame of fewer than six bytes
     - Forwarded with its command possibly changed. Nothing is written.
   * - Burst of more than six valid bytes
     - Forwarded, the seventh byte and later unchanged. Nothing is written.
   * - Access to an address from 0x10 to 0xFF
     - Reads 0, the write is ignored, and the frame is marked done.
   * - Write to STATUS or to VECTORS to BUBBLES
     - Ignored, and the frame is marked done.
   * - Read of SNAPSHOT
     - Reads 0 and starts no snapshot.
   * - Hop count beyond the last node
     - The frame leaves the ring with done = 0.
