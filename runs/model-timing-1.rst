===================================================================
model-timing-1 : timing models that agree with flat timing
===================================================================

The tile's Liberty model read hold into a tile about 21 ps better than flat
timing, and the top's model, written through the tile's, carried the same
error to the slice's weight and drain ports. The top's ECO covered it with
30 ps of hold uncertainty at the tile clock pins.

Cause
=====

The models were written by ``write_timing_model`` from the func constraints
without input drivers, one corner a session. Four things made them
optimistic:

- The tool sets the constraints' derates aside while it writes the model.
  A tile model written with and without ``unset_timing_derate`` is identical
  byte for byte, so its check arcs miss 5% of the internal clock and data
  delay, and a user never derates a check arc. ``wgt_valid`` hold at FF reads
  -113.31 ps flat (capture clock 179.53 ps derated, data 69.78 ps) and
  -100.08 ps through the model.
- With no driver, the model counts the tile's tree from a clock edge of 0 ps
  slew, where the top presents 12 to 43 ps at FF and 20 to 75 ps at SS.
- One clock-to-output table holds the latest path, and early paths through
  the kit's pin capacitance ranges run about 7% faster. ``act_out_valid``
  reads 293.00 ps through the model and 275.04 ps flat at FF.
- The output tables leave out the wire's resistance into the load, and the
  top's reset setup was counted from the period instead of its maximum delay.

Fix
===

Each level's model is now measured on its own netlist, SPEF and hand-off
func SDC, one corner a session (``flow/common/timing_model.tcl``), and
written by a committed generator (``flow/common/timing_model.py``): setup and
hold with the derates, as tables over clock and data slew, clock-to-output
without derates as tables over clock slew and load, with a second early
group, and input capacitance ranges. The top's model is measured on the flat
slice instead of through the tile's Liberty.

Comparison
==========

``make check-model-timing`` (``checks/model_timing.tcl`` and
``checks/model_timing.py``) reads each level's Liberty, netlist, SPEF and
func SDC from the hand-off views, times the model in a harness and the
netlist with its SPEF, and compares every port's slack at SS and FF, with the
SDC's drivers and, for the tile, at four clock slew, input slew and load
points that the top presents. It fails on a model more than 2 ps optimistic.
On the views of the signoff-top-10 layout (commit ``ed8d8f2``), worst model
less flat slack in ps, positive where the model is optimistic:

=========== ====== ===================== ================= =================
Level       Corner Arc                   Old model         New model
=========== ====== ===================== ================= =================
whitby_tile SS     setup, hold           +27.3, +37.0      +0.11, +0.00
whitby_tile SS     clock-to-output       +15.5, +27.2      +0.40, +0.74
whitby_tile FF     setup, hold           +17.5, +16.6      +0.00, +0.12
whitby_tile FF     clock-to-output       +4.0, +18.0       +0.45, +0.65
whitby_top  SS     setup, hold           +550 (reset), +67 -0.03, -1.04
whitby_top  SS     clock-to-output       +31.7, +33.1      -0.63, -6.33
whitby_top  FF     setup, hold           +330 (reset), +30 -0.03, -0.84
whitby_top  FF     clock-to-output       +10.0, +24.3      -0.74, -2.09
=========== ====== ===================== ================= =================

The tile's figures are the worst over the SDC's drivers and the four points
of the top. The check passes on the new views and fails on the old ones.
Its negative cases rebuild the tool's own model (identical to the stored
one) and fail as listed:

.. code-block:: text

   NEGATIVE PASS: --tile-liberty build/model_timing/negative/tool_only --corners FF fails with "whitby_tile FF sdc hold"
   NEGATIVE PASS: --tile-liberty build/model_timing/negative/tool_only --corners FF fails with "whitby_tile FF sdc clock-to-output early"
   NEGATIVE PASS: --tile-liberty build/model_timing/negative/tool_only --corners SS fails with "whitby_tile SS sdc setup"

With the new tile models the top's routed timing reads hold into the tile
pins at +5.87 ps at FF (+27.88 ps with the old ones), and the whole top's
hold stays +5.8 ps at FF. No report calls for the 30 ps of extra hold
uncertainty at the tile clock pins any more, and the ECO no longer sets it.

Costs and limits
================

- Measuring the top's model on the flat slice takes about 45 minutes a
  corner in one thread, and the Liberty views grow from 0.26 to 1.8 MB
  (tile) and from 2.2 to 15.6 MB (top).
- With the SDC's BUFx4 drivers the models read up to 15.7 ps pessimistic at
  SS, since the pins alone stand for the least input capacitance.
- Above about 50 fF on a tile output, the early clock-to-output reads up to
  3 ps optimistic. The top puts at most 23 fF of wire there.
- The models are func only, as before, and the TT corner is written but not
  compared.
- Not run: sign-off on these views, and a rebuild of the top with them. The
  top's placement, tree, global route and ECO stamps hash the tile's
  Liberty, so the next build redoes the top from its buffer stage.
