====================================================================
top-route-2 : detailed route, ECO, fill, GDS and sign-off of the top
====================================================================

This pass took the globally routed top of top-route-1 (``5_1_grt.odb``,
unchanged) through detailed route, a two-mode timing ECO, fill, GDS, the
hand-off views and the first full sign-off run of the top.

Detailed route
==============

Before the first wire, the route stage renames the 146 nets that carried
the name of their driving instance (trunk, delay and repeater buffers),
which OpenSTA annotates wrongly from SPEF. The router writes its markers
after every iteration and stops after 30, at a pinned 12 threads. The first
iteration gave 4,932 violations, exactly as in top-route-1 at 8 threads, and
the route then followed the same course:

.. code-block:: text

   iteration   0    1    2    3    4-6      7-16   17   18-20   21-24   25   26-27   28-30
   violations  4932 655  433  25   19-18    2      9    4       1       3    2       1

It took 112 minutes (10:51 to 12:43). The first two iterations took 20 and
25 minutes, the stubborn-tile iterations 5 to 16 minutes each. The last
marker is a spacing violation on M3 between a signal and VSS inside the
control region:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:net3714 net:VSS
        bbox = (9.0000, 22.4270) - (9.0180, 22.4410) on Layer M3

Every marker from the 6th iteration on lies between x = 8.6 and 9.1 um, in
the control region, where the grid's stacked vias from the M2 rails to the
first M7 strap cross M3 on every row. The control region is filled to 66 to
70% of its rows, and M3 is its main vertical layer there. The ECO reroutes
the net named by the marker (below). Fewer via stacks over the control
region, or a wider region, would remove the cause in the next floorplan.

Routed timing before the ECO
============================

The flow's extracted timing of the routed top (``5_2_route``, func) read:

.. code-block:: text

   setup WNS SS                      100.9 ps
   hold WNS SS                        27.1 ps
   hold WNS FF                         3.4 ps

Sign-off's timing alone was run on the routed database (a copy of the
configuration pointing at ``5_2_route.odb``, ``--only slack``), so that the
ECO could be aimed at sign-off's own misses. Func passed at every corner,
and shift missed hold on one path at each corner:

.. code-block:: text

   OPEN  slack        27 of 30 items passed, 29 s
        fail hold/shift/SS: -0.004868 ns (at least 0), ring_rst_n to u_reset.u_ring_sync.stage1_q$_DFF_P_/D
        fail hold/shift/TT: -0.007466 ns (at least 0), ring_rst_n to u_reset.u_ring_sync.stage1_q$_DFF_P_/D
        fail hold/shift/FF: -0.009739 ns (at least 0), ring_rst_n to u_reset.u_ring_sync.stage1_q$_DFF_P_/D
   figures: period_ns=1 setup_slack_ns=0.10092 hold_slack_ns=-0.009739

The reset pins keep their hold check only in shift, which the flow's repair
never read, since it repairs on the func constraints with scan enable free.
In shift, sign-off counts the port budgets from ``chain_data[38]``, a
register behind the sequencer's data clock gate, in both modes. The flow's
timer passes no clock edge through a clock gate whose test enable is held
at 1, so in shift it drops the gated registers from the mean arrival and
counts the budgets from an earlier register. Read so, port paths into the
tiles missed hold by up to 21.6 ps at FF on the global route, which
sign-off does not see.

Flat timing of the routed tile against the global-route top also showed
that the tiles' Liberty reads hold into a tile about 21 ps better than flat
timing does (``wgt_data[304]`` into tile 2: +11.15 ps by the Liberty view,
-10.26 ps flat at FF). The timing model holds scalar checks from an ideal
clock edge at the tile's pin and leaves out the 5% derates.

ECO
===

The ECO runs in two sessions on the extracted parasitics of the route. The
func round repairs setup and hold with 30 ps of hold uncertainty on the
tiles' clock pins (the SDC's 8 ps and the model's 21 ps) and a 6 ps margin,
without routing. The shift round reads the shift constraints and repairs the
reset pins' hold and the paths between registers, leaves the other ports to
the func round, and then routes every net left without wires, together with
the net of the router's last marker.

.. code-block:: text

   func round:  738 endpoints with hold violations, worst -18.5 ps at g_tile[4].u_tile/wgt_data[64]
                993 new BUFx2 cells (the resizer's own line says 41), hold +6.0 ps after (unrouted), setup +100.9 ps
   shift round: 5 endpoints, worst -54.6 ps at u_reset.u_core_sync.stage1_q$_DFF_P_/D
                7 hold buffers, hold +9.8 ps after (unrouted)

The shift round's route of the 1,996 nets without wires took 4 iterations
and about 45 minutes (215, 168, 162, 2 and 0 violations), so the routed
database of the ECO has no marker left.

Sign-off of the first ECO round (signoff-top-1) then failed on the grid's V6
via spacing, on the port registers' clock arrival and on ten unbuffered scan
outputs. The fill stage redraws the V6 arrays, and the ECO's func round was
extended with a buffer chain for each leaf's port registers and a buffer at
each scan output (record signoff-top-1). Run again from the routed database
(commit ``988a895``):

.. code-block:: text

   func round:  port registers of 9 leaves: 2 BUFx4 each, 494 to 502 ps -> 563 to 570 ps against 560 ps at SS
                10 scan output buffers, 1,193 hold buffers, setup +119.0 ps, hold +6.0 ps (unrouted)
   shift round: 9 hold buffers, route of 2,425 nets: 527, 176, ..., 0 violations

Sign-off of this layout (signoff-top-2) passed DRC and the clock checks,
and missed hold by 0.7 ps at FF on two activation inputs, whose registers
now see the clock later, and its SPEF reader lost the scan output buffers,
which were named after their ports. A second func round on the extracted
wires of the first now repairs hold with the same margins and routes its own
cells (commit ``f7058ab``):

.. code-block:: text

   second func round: hold -1.3 ps before, 149 hold buffers, 298 nets routed again
   route: 123, 103, 103, 0 violations in 4 iterations, about 33 minutes

The flow's own timing of the final top (``6_final``, extracted, one corner
per session) reads, in ``func``:

.. code-block:: text

   setup WNS SS                      118.4 ps
   hold WNS SS                        24.6 ps
   setup WNS FF                      264.8 ps
   hold WNS FF                         6.2 ps

Read by the flow on the shift constraints, hold misses by up to 20.3 ps at
FF on port paths, since the flow counts those budgets from another register
than sign-off does (see above). Sign-off's own reading is in signoff-top-1.

The picture below shows the routed strip, with the control region at the
west end and the stall, reset and status wires on M6 across the tiles.

.. image:: whitby_top_routed.png
   :width: 1200

Flat timing
===========

The project's flat timing check (``make check-flat-timing``) read both
levels' final netlists, each tile's SPEF by ``read_spef -path`` and the
top's SPEF, in both modes at SS and FF, with the port budgets counted from
the register that sign-off picks at the top. It passed:

.. code-block:: text

   mode   corner  check  worst    ports     reg-reg  hop (k)       stall (k)      hold_req (k)   cb_full (k)
   -----  ------  -----  -------  --------  -------  ------------  -------------  -------------  -------------
   func   SS      setup  +5.20    +118.45   +5.20    +131.53 (7)   +387.10 (15)   +321.99 (11)   +270.22 (14)
   func   SS      hold   +23.42   +42.22    +23.42   +154.08 (3)   +105.77 (0)    +206.08 (0)    +184.66 (0)
   func   FF      hold   +1.37    +4.28     +1.37    +49.65 (3)    +26.70 (0)     +101.51 (0)    +95.63 (0)
   shift  SS      setup  +775.28  +5103.93  +775.28  +9131.53 (7)  +9387.10 (15)  +9321.99 (11)  +9270.22 (14)
   shift  SS      hold   +36.27   +42.22    +36.27   +154.08 (3)   +105.77 (0)    +206.08 (0)    +184.66 (0)
   shift  FF      hold   +4.28    +4.28     +5.98    +49.65 (3)    +26.70 (0)     +101.51 (0)    +95.63 (0)

The worst figures lie inside the tiles, as the tile alone reads them (+5.2 ps
setup, +1.4 ps hold at FF between its registers). The activation hop keeps
+49.7 ps of hold at FF and the stall broadcast +26.7 ps.

Clock tree
==========

The project's clock tree check (``make check-clock-tree``) reads clk at the
16 tile clock pins and at the top's own registers, one corner per session.
On the final top the control region sits +7.5 ps from the tiles' registers
at SS (limit 30 ps), but the tile pins spread 38.8 ps at SS and 34.5 ps at
FF, over the 20 ps limit:

.. code-block:: text

   CLOCK TREE FAIL: SS tile clock pin spread 38.8 ps over the limit of 20 ps (earliest g_tile[15], latest g_tile[4])
   CLOCK TREE FAIL: FF tile clock pin spread 34.5 ps over the limit of 20 ps (earliest g_tile[15], latest g_tile[4])

Each leaf buffer sits in the channel east of its pair and feeds the even
tile across that tile, 52 um further, which makes it 11 to 20 ps later, and
the west half, which also carries the control branch, is 11 to 15 ps later
than the east. A trunk of two interleaved trees, one for the even and one
for the odd tiles, with the control branch taken beside the root, was built
from the placed top on branch ``cts-balance`` (commit ``0f5acc8``) and
judged at global route:

.. list-table:: Tile clock pin spread at global route
   :header-rows: 1

   * - Figure
     - one tree (this layout)
     - two interleaved trees
   * - spread SS / FF
     - 37.6 / 35.6 ps
     - 23.6 / 21.8 ps
   * - setup WNS SS
     - +83.3 ps
     - +111.3 ps
   * - hold WNS FF
     - +9.4 ps
     - +9.8 ps

It still misses 20 ps. The global route runs before the constraints are
read, so it finds no clock nets and routes the trunk as a signal, with M5
jogs whose delay varied the spread from 14 to 37 ps between row choices.
The trunk is left as it is in this layout, and the miss stood in
``signoff/pending`` until a third func round of the ECO buffered the tile
clock pins on the routed wires (run record top-eco-3).

Unchecked
=========

The top has not been rebuilt from a clean checkout. The grid script still
draws the M2-to-M7 via arrays at the old pitch, and the stitch and the tree
still leave the scan output buffers and the port registers' clock chains to
the ECO. The interleaved-tree trunk (branch ``cts-balance``) was judged at
global route only.
