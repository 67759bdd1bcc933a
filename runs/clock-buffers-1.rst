==================================================================
clock-buffers-1 : smaller buffers in the tile's clock tree
==================================================================

In the clock-gated tile the tree builder took BUFx16f, the largest buffer
that ``CTS_BUFFERS`` offers, for 531 of its clock buffers, and they draw
1.40 mW of the tile's 7.52 mW (power-recovery-1). A leaf buffer drives a
cluster of at most 20 flops within 30 um, about 18 fF, which a BUFx4 drives
within the clock slew limit.

The tile's tree stage and global route were run again on the placed
database of the clock-gated tile (RTL of ``60a1fb2``) with
``CTS_BUFFERS = BUFx4 BUFx8 BUFx12f`` and the BUFx16f root kept, on 4
threads, and ``make tile-power POWER_STAGE=5_1_grt`` read the result on the
workload. The table sets it against the same stage of the built tile (mW,
flow estimate at global route, which read 3.5% high on release 1.0).

======================= ============ ============ ============ ======= ========
Tree buffers            Total        Clock        Combin.      Cells   Hold
                                                                       buffers
======================= ============ ============ ============ ======= ========
BUFx8 to BUFx16f        7.785        1.512        3.835        25,070  2,748
BUFx4 to BUFx12f        7.531        1.328        3.763        24,693  2,386
======================= ============ ============ ============ ======= ========

Setup reads +5.0 ps at SS and hold +5.0 ps at FF at global route, against
+4.9 and +3.7 ps with the larger buffers. The estimate puts the saving at
0.25 mW a tile, about 0.24 mW at sign-off.

The change is not in the flow. The top is being built around the tile that
``signoff-tile-6`` signed off, and a new tile would need the top built again.
It is the next change to the tile's clock tree, to be judged again through
routing and sign-off.
