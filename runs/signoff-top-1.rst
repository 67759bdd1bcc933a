=============================================================
signoff-top-1 to -4 : the first full sign-off runs of the top
=============================================================

The top's first full sign-off run (signoff-top-1) read the final database
and GDS of the first ECO round of top-route-2 (commit ``6013d2f``), with the
tile's sign-off report of signoff-tile-3. Every check that needs a routed
layout ran for the first time. Apart from the pending rows that no longer
matched a failure, three items failed:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1002 s
        fail rule/V6.S.1-2-3: 16614 of 'Min. spacing between V6 : 45nm' at (8.73, 75.87) in whitby_top,
             (9.85, 75.60) in whitby_top, (8.87, 75.33) in whitby_top and 16611 more; stock blocks have none
        note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   OPEN  clocks       15 of 16 items passed, 437 s
        fail port_skew/func/SS/clk: 0.067022 ns (at most 0.05), u_act_input.pin_data_q[55]$_DFF_P_/CLK at 0.4933,
             mean 0.5603; 70 of 73 port registers over
   OPEN  electrical   12 of 13 items passed, 54 s
        fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[256], scan_out[257],
             scan_out[258], scan_out[259], scan_out[260] and 5 more

Timing, IR drop, power, LVS, routing, the grid and the macros passed. Setup
slack was +100.4 ps at SS and hold slack +3.7 ps at FF, in both modes, and
the static drop 1.39% (9.7 mV) with the bump map as the supply points.

Causes and fixes
================

The V6 markers lie in the grid's stacked vias from the M2 rails to the M7
straps, whose V6 arrays the grid script drew with 32 nm cuts at a 66 nm
pitch (34 nm apart). The fill stage now redraws each such array at a 78 nm
pitch, six cuts in place of eight, in the same metal footprint (8,070
arrays).

The port registers (the activation input's pin registers, ``act_ready`` and
a few others on ungated leaves of the control region's tree) saw the clock
at about 495 ps at SS, while the mean over the top's registers, most of them
behind clock gates, lies at 560 ps. The ECO's func round now gives the port
registers of each leaf a chain of two BUFx4 of their own, which brought
them to 563 to 570 ps.

The stitch joined each of the top's own chains straight to its
``scan_out`` pin. The ECO's func round now puts a BUFx4 before each of
them.

The second run (signoff-top-2) read the layout after these fixes (commit
``988a895``). The DRC check, on the same sample of 221 of the die's 1,104
windows, passed, and so did the clock, electrical, timing-constraint and
function checks. Two new failures came up:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 63 s
        fail SS: 20 of 17677 loaded nets have no or partial parasitics (unrouted or open?): _00078_, _00145_,
             _00166_, _00390_, _01720_ and 15 more
   FAIL  slack        28 of 30 items passed, 64 s
        fail hold/func/FF: -0.000682 ns (at least 0), act_data[51] to u_act_input.pin_data_q[51]$_DFF_P_/D;
             2 of 8589 endpoints miss, by 0.001034 ns in all
   ERROR power        0 of 1 items passed, 201 s
        error run: the parasitics do not fit the layout (instance scan_out\[267\]_buffer5832:A not found)

The scan output buffers had been named after their ports, and the sign-off's
SPEF reader lost every instance whose name holds a bus index, with the nets
around it. They are now named without the brackets. The two hold misses on
the activation inputs follow from the later clock at their registers: the
func round had repaired them on estimated wires, and the routed wires left
0.7 ps short. A second func round on the extracted wires of the first now
repairs hold and routes its own cells only.

The third run (signoff-top-3) read the layout after the second func round
(commit ``f7058ab``). The parasitics, power, IR drop and timing checks
passed, with setup slack +118.4 ps at SS and hold slack +6.2 ps at FF in
both modes, and the static drop 1.39% on VDD and 1.34% on VSS. One item
failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 55 s
        fail slew/func/SS: 3 pins over; worst scan_out263_buffer5830/A 0.3272 ns (at most 0.32),
             load_slew4322/A 0.3206 ns (at most 0.32)
        fail slew/shift/SS: 3 pins over; worst scan_out263_buffer5830/A 0.3272 ns (at most 0.32),
             load_slew4322/A 0.3206 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 1083 s
        note: the deck ran on 221 of the die's 1104 windows; --seed draws others
        note: 196543 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL whitby_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The third pin is ``u_act_input.pin_data_q[18]`` (QN, 320.6 ps). The longest
of the three is the wire from the last flop of chain 263 to its new scan
output buffer at the west edge. The flow's own extraction did not show any
pin over the limit, and the ECO rounds run no slew repair, so the item
stands in ``signoff/pending``. The figures of this run were recorded in
``runs/signoff.csv``.

.. list-table:: Main figures of the three runs
   :header-rows: 1

   * - Figure
     - signoff-top-1
     - signoff-top-2
     - signoff-top-3
   * - setup slack at SS
     - +100.4 ps
     - +120.0 ps
     - +118.4 ps
   * - hold slack at FF
     - +3.7 ps
     - -0.7 ps
     - +6.2 ps
   * - static IR drop
     - 1.39%
     - not run
     - 1.39%
   * - V6 spacing markers
     - 16,614
     - 0
     - 0
   * - port register arrival, worst off the mean
     - 67.0 ps
     - within the window
     - within the window
   * - standard cell area
     - 1,959.9 um2
     - 1,977.5 um2
     - 1,988.3 um2
   * - power at TT
     - 184.2 mW
     - not run
     - 184.3 mW
   * - failed checks
     - 3
     - 4
     - 1

A fourth run on the same layout, with the slew item listed in
``signoff/pending`` (signoff-top-4), gave the verdict below. Its record
check compared the main figures with those of signoff-top-3 in
``runs/signoff.csv`` and found all 17 within 2%:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 62 s
   PASS  drc          3 of 3 items passed, 867 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN whitby_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
