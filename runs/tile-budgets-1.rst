=======================================================================
tile-budgets-1 : tile port budgets from the routed top, tile signed off
=======================================================================

The tile's weight and drain budgets allowed 10 ps of wire beyond the top's
budgets, an estimate from the floorplan. ``make tile-budgets``
(``flow/tile/budgets.py``) measured the delays between the top's ports and
the tile pins on the routed top of signoff-top-10 (commit ``ed8d8f2``) at SS,
one corner loaded, over every pin of the 16 tiles:

.. code-block:: text

   group                           pins   delay  figure   top     sum  worst pin
   wgt_valid, wgt_kind, wgt_data   1952   120.8   124.3   350   474.3  g_tile[4].u_tile/wgt_data[54]
   wgt_credit, wgt_cb_credit         32    40.5    47.2   350   397.2  g_tile[12].u_tile/wgt_cb_credit
   res_credit                        16    87.2    96.0   400   496.0  g_tile[5].u_tile/res_credit
   res_valid, res_data              528    39.2    46.0   400   446.0  g_tile[12].u_tile/res_data[23]
   stall                             16   305.4   325.7                g_tile[15].u_tile/stall
   rst_n                             16   399.4   424.4                g_tile[15].u_tile/rst_n
   hold_req, cb_full                 32   371.3   435.8                g_tile[15].u_tile/hold_req

The figure adds to each delay the offset between the two levels' clock
references where it works against the tile (the tiles' references lie from
9.7 ps before to 6.7 ps after the top's). The inputs are dominated by hold
buffers: the top's BUFx2 input buffer and wire take 31 to 35 ps, and the
top's hold repair adds one to three BUFx2 of about 28 ps on 1,565 of the
1,952 weight inputs. The estimate of 15 to 25 ps therefore fell short by
about 100 ps on the inputs.

The new budgets are the top's budget plus the figure, rounded up to 5 ps, and
the derivation is in the plan, section 14.2. The stall, reset and status
budgets of 700 ps and the activation hop split already cover the measured
figures and were kept.

============================ ========== ==========
Port group                   Before     After
============================ ========== ==========
weight inputs                360 ps     475 ps
weight credits (outputs)     360 ps     400 ps
``res_credit``               410 ps     500 ps
drain outputs                410 ps     450 ps
============================ ========== ==========

The tile rebuilt from synthesis with these budgets (``make tile-gds
tile-abstract``, 8 threads, commit ``4ebcd5f`` on the branch that carried
the change) is identical byte for byte to the stored tile in netlist, DEF,
LEF and Liberty, because its repair never worked on these ports: at SS the
weight inputs keep +243.0 ps, the credits +391.1 ps, ``res_credit``
+251.9 ps and the drain outputs +275.0 ps against the new budgets. Its
sign-off gave:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS whitby_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +5.2 ps at SS and hold +4.5 ps at FF, as before. The die-area
goal of the outline passed at 5,667.8 um2.

The input figures rest on the hold buffers of this layout of the top, and are
measured again on the next layout. ``make ci`` and the top level were not run
with this change, since the tile's views are unchanged.
