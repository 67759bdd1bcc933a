=====================================================================
top-eco-3 : third func round of the top's ECO, and sign-off runs 5-7
=====================================================================

This round works on the routed and mended top of top-route-2 (stage
``5_4_eco``, commit ``f7058ab``), on its extracted wires, as a scripted
stage ``5_5_eco`` of ``flow/top/top.mk`` (commit ``74894e4``). It followed
two misses of that layout: three pins over the slew limit in sign-off
(signoff-top-3) and the tile clock pins' spread in the project's clock tree
check (record top-route-2).

Causes
======

Slew. The three pins (``scan_out263_buffer5830/A`` 327.2 ps,
``load_slew4322/A`` 320.6 ps, ``u_act_input.pin_data_q[18]`` QN 320.6 ps
at SS, limit 320 ps) were over in the flow's own reading of the final top
too (``6_final_func_SS_drv.txt``). The ECO rounds ran only setup and hold
repair, so nothing repaired them after the route. The scan output buffer
stands beside its port, at the end of a long wire from the chain's last
flop.

Tile clock pins. The tree feeds the tiles in pairs from one leaf driver
(BUFx16f) in the channel west of the odd tile. The even tile's pin hangs at
the end of a wire across its neighbour, with the tile's 10.75 fF pin load
on its far end, and the west half sits further down the trunk. Read on the
routed wires at SS the pins spread from 266.3 ps (tile 15) to 305.1 ps
(tile 4). A buffer at SS gives about twice its FF delay, while the wires
that set the spread scale little between the corners (38.8 ps at SS, 34.5
ps at FF), so no single corner can be balanced alone.

The round
=========

``flow/top/tile_clock_balance.tcl``, sourced by the ECO's func round when
``TILE_CLOCK_BALANCE`` is 1, reads each tile clock pin's arrival midway
between early and late, at SS and FF, on the extracted parasitics. For each
leaf net it measures every option in place: a buffer beside one pin, the
other, or both, each with every candidate cell (BUFx2 to BUFx8, in RVT, LVT
and SLVT: 3,872 options). A trial buffer that is taken out leaves its leaf
net without parasitics, so the parasitics are read again whenever the
netlist is back as it came, and the script stops if the pins then read other
figures than before. A coordinate descent over the leaf nets then picks the
options that lower the larger of the two corners' spreads, plus a fifth of
their sum, and the chosen buffers go in. The script stops if a pin then reads
more than 0.5 ps off the figure that chose it.

It buffered all 16 pins: with a buffer at the even tile's pin the wire
across the neighbour drives a 0.5 fF input in place of the tile's pin, and
both pins of a pair then lie within a picosecond. Predicted on the wires of
``5_4_eco`` (the new one-micron nets read without wire):

.. code-block:: text

   spread before: 38.8 ps SS, 34.5 ps FF, 3872 options measured
   g_tile[0], [1]   BUFx4f_ASAP7_75t_L      g_tile[8], [9]    BUFx4f_ASAP7_75t_R
   g_tile[2], [3]   BUFx6f_ASAP7_75t_L      g_tile[10], [11]  BUFx5_ASAP7_75t_R
   g_tile[4], [5]   BUFx6f_ASAP7_75t_SL     g_tile[12], [13]  BUFx2_ASAP7_75t_L
   g_tile[6], [7]   BUFx6f_ASAP7_75t_L      g_tile[14], [15]  BUFx2_ASAP7_75t_L
   spread after: 1.6 ps SS, 10.3 ps FF, 16 buffers (the new nets' wires of about a micron not counted)

The tiles now see the clock later (on the routed wires the pins' mean moved
from 283.6 to 308.9 ps at SS and from 179.8 to 191.7 ps at FF), which cost
hold on the paths into them. The round then ran
``repair_design`` with a 5% margin on the Liberty's slew and capacitance
limits, and the usual setup and hold repair with 30 ps of hold uncertainty
on the tiles' clock pins:

.. code-block:: text

   ECO after the port buffers: setup 118.4 ps, hold -6.4 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0046] Found 947 endpoints with hold violations.
       final |       0 |     961 |            0 |    +0.1% |   6.026 |   0.000 | g_tile[5].u_tile/wgt_data[114]
   ECO: 979 cells added, moved or resized, 1949 nets routed again
   route: 117, 78, 76, 0 violations in 4 iterations, 35 minutes at 12 threads

Results on the final top
========================

The flow's timing of ``6_final`` (extracted, one corner a session), func:
setup +117.3 ps at SS, hold +26.1 ps at SS and +6.0 ps at FF; no pin over a
slew, capacitance or fanout limit. Read by the flow on the shift
constraints, hold misses by up to 19.4 ps at FF on port paths, since the
flow counts those budgets from another register than sign-off does (README,
Known Weaknesses).

The project's clock tree check (``make check-clock-tree``) on the routed
wires:

.. code-block:: text

   mean                        308.9         191.7
   min                         305.1         184.7
   max                         313.8         200.5
   spread                        8.7          15.8
   spread limit                 pass          pass   (at most 20 ps)
   control - tiles                              -16.9          -6.2
   match limit                                   pass          pass   (within +/-30 ps)
   CLOCK TREE PASS

The routed pairs came out 4 to 6 ps apart again, against the prediction's
one picosecond, so the FF spread is 15.8 ps, not 10.3 ps.

The flat timing check (``make check-flat-timing``) passed:

.. code-block:: text

   mode   corner  check  worst    ports     reg-reg  hop (k)       stall (k)      hold_req (k)   cb_full (k)
   func   SS      setup  +6.18    +117.31   +6.18    +138.77 (7)   +428.48 (15)   +283.42 (11)   +231.01 (14)
   func   SS      hold   +26.12   +47.57    +26.12   +151.36 (7)   +91.26 (0)     +218.90 (0)    +197.48 (0)
   func   FF      hold   +4.94    +5.67     +4.94    +61.20 (7)    +24.85 (0)     +103.79 (0)    +97.91 (0)
   shift  SS      setup  +775.26  +5145.23  +775.26  +9138.77 (7)  +9428.48 (15)  +9283.42 (11)  +9231.01 (14)
   shift  SS      hold   +36.27   +44.23    +36.27   +151.36 (7)   +91.26 (0)     +218.90 (0)    +197.48 (0)
   shift  FF      hold   +5.67    +5.67     +5.98    +61.20 (7)    +24.85 (0)     +103.79 (0)    +97.91 (0)

Scan shift passed through all 268 chains of the final netlist; the Vt mix of
the top's own cells is RVT 96.7%, LVT 2.3%, SLVT 1.0% (pass); the floorplan
check passed; the leakage estimate at TT is 79.4 uW in total (12.0 uW of the
top's own cells).

Sign-off
========

signoff-top-5 ran on this layout from the working tree that became commit
``74894e4`` (with the ``clock_tree`` row still in the pending list and the
record of signoff-top-3). It passed every check but the record, since the
977 new cells moved the cell area by 3.6%:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 60 s
   PASS  slack        30 of 30 items passed, 60 s
   PASS  drc          3 of 3 items passed, 1043 s
   FAIL  record       16 of 17 items passed, 0 s
        fail cell_area_um2: 2060.4, recorded as 1988.3 (within 39.8)
   SIGNOFF FAIL whitby_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

signoff-top-6 renewed the record (``--record``) on the same layout:

.. code-block:: text

   figures: ... cell_area_um2=2060.4 wire_length_um=82189 power_mw=184.62 period_ns=1 setup_slack_ns=0.11731 hold_slack_ns=0.006014 ...
   SIGNOFF PASS whitby_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

signoff-top-7 then ran every check again at commit ``74894e4``, the record
too, with the pending list empty:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 56 s
   PASS  slack        30 of 30 items passed, 56 s
   PASS  ir           2 of 2 items passed, 331 s
   PASS  drc          3 of 3 items passed, 800 s
        note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=2060.4 wire_length_um=82189 power_mw=184.62 period_ns=1 setup_slack_ns=0.11731 hold_slack_ns=0.006014 ...
   SIGNOFF PASS whitby_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The static drop is 1.39% on VDD and 1.34% on VSS with the bump map as the
supply points, as before the round.

Unchecked
=========

The balance was judged on one layout. The prediction reads the new nets
without wire and the routed FF spread came out 5.5 ps over it. The ECO now
runs four rounds after the route, and a clean rebuild of the top through all
of them has not been run.
