==================================================================
tile-budgets-2 : tile port budgets measured on the centre-pin top
==================================================================

The tile's weight and drain budgets were derived on the routed top of
signoff-top-10 (tile-budgets-1), whose inputs carried one to three hold
buffers on most weight inputs. The centre-pin top of signoff-centre-2
(commit ``c4fed3d``) has another clock tree and other hold buffers, so the
delays were measured again on it with the same target and script.

``make tile-budgets`` (``flow/tile/budgets.py``, 4 threads, one corner loaded
a session) ran on the stored signoff-centre-2 build, reading the top's
``6_final.odb`` and its SPEF, the tile's routed database and SPEF for the
tile's internal latency, and the tile's Liberty view and LEF. It ran at SS
and again at FF.

At SS, worst over every pin of the 16 tiles:

.. code-block:: text

   group                           pins   delay  figure   top     sum  worst pin
   wgt_valid, wgt_kind, wgt_data   1952    63.0    85.7   350   435.7  g_tile[15].u_tile/wgt_data[8]
   wgt_credit, wgt_cb_credit         32    40.2    40.2   350   390.2  g_tile[14].u_tile/wgt_cb_credit
   res_credit                        16    31.4    54.1   400   454.1  g_tile[15].u_tile/res_credit
   res_valid, res_data              528    38.9    38.9   400   438.9  g_tile[6].u_tile/res_data[1]
   stall                             16   303.7   359.3                g_tile[15].u_tile/stall
   rst_n                             16   340.0   394.4                g_tile[15].u_tile/rst_n
   hold_req, cb_full                 32   391.3   431.1                g_tile[14].u_tile/hold_req

   wgt_valid, wgt_kind, wgt_data  earliest change 34.3 ps after the tile's reference
   wgt_credit, wgt_cb_credit      earliest change 12.0 ps after the top's reference
   res_credit                     earliest change 38.2 ps after the tile's reference
   res_valid, res_data            earliest change 12.8 ps after the top's reference

The top's reference (mean clock arrival at its port registers) lies at
527.2 ps, and the 16 tiles' references 11.1 to 22.7 ps before it, since
the tile's internal latency at the 29 to 34 ps slews of the new tree is
239.0 to 240.5 ps. The figure adds that offset where it works against the
tile, as section 14.2 of the plan sets out.

At FF the sums are 388.8, 368.7, 424.8 and 418.5 ps, and the earliest
changes lie 13.9 ps (weight inputs), 5.4 ps (credits) and 13.9 ps
(``res_credit``) after the reference.

The weight inputs' delay fell from 120.8 to 63.0 ps because the new top
has fewer hold buffers ahead of the tile pins. A count on the top's
``6_final.odb`` (a short Tcl walk from each tile's ``wgt_valid``,
``wgt_kind``, ``wgt_data`` and ``res_credit`` pin back through buffers)
gives 1,340 of the 1,968 pins behind the input buffer alone and 628 behind
one hold buffer more, none behind two or more. On signoff-top-10, 1,565 of
the 1,952 weight inputs and 15 of the 16 ``res_credit`` inputs had one to
three. Two changes lie between the layouts: the 30 ps of extra hold
uncertainty at the tile clock pins was removed with the true tile model
(model-timing-1), and the clock tree is new (clock-centre-2). This run did
not separate their shares.

============================ ========== =================== ==================
Port group                   Budget     Sum, signoff-top-10 Sum, centre-2
============================ ========== =================== ==================
weight inputs                475 ps     474.3 ps            435.7 ps
weight credits (outputs)     400 ps     397.2 ps            390.2 ps
``res_credit``               500 ps     496.0 ps            454.1 ps
drain outputs                450 ps     446.0 ps            438.9 ps
``stall``, ``rst_n``         700 ps     424.4 ps            394.4 ps
``hold_req``, ``cb_full``    700 ps     435.8 ps            431.1 ps
============================ ========== =================== ==================

Every sum lies within the tile's budget, so the budgets are kept: derived
from this layout they would be 440, 395, 455 and 440 ps, which would give
the tile 5 to 45 ps more time at these ports. The kept figures are the
pessimistic side for the tile, and the tile's constraints and layout are
unchanged, so no tile run followed. The activation hop uses 3.6 ps of its
100 ps overlap (3.2 ps at FF), and its early side -3.8 ps against the
signed-off hold at ``act_out_*`` (+140.6 ps at SS, +67.1 ps at FF).
