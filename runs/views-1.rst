=================================================================
views-1 : SDC views written per corner and held to sign-off
=================================================================

Each level's SDC view was written once per mode, on the routed database
with the SS parasitics, and fixed the port budgets to the register nearest
the mean clock arrival at SS. Sign-off reads the constraints afresh in one
session per mode and corner and picks the register again each time, so at
TT and FF the views counted from another register than sign-off. Release
1.0's views read hold at FF at the top 0.61 ps better than sign-off, and
shift setup at TT and FF in the tile 1.74 and 2.21 ps better. No check
compared the views with sign-off.

Fix
===

The abstract stage now writes one view per mode and corner,
``whitby_X_MODE_C.sdc`` for C = SS, TT and FF, each in an openroad session
of that corner alone with the corner's SPEF and, at the top, the tile's
model of that corner (``flow/tile/tile.mk``, ``flow/top/top.mk``; the
scripts ``flow/*/abstract.tcl`` are unchanged apart from their comments).
Each view then counts from the register that sign-off picks at its corner.
A single view with the pessimistic budget of each port over the corners was
the other choice. To cover FF it would have moved the tile's activation
input budgets by about 2.2 ps, and at SS those inputs (+6.44 ps in the
tally) would then read about 1.2 ps below the tile's signed-off +5.46 ps.
That estimate was not run. The level's Liberty and SPEF are per corner
already.

Each corner's Liberty model is measured from that corner's func view. The
measurement sets every port delay to 0 from the ideal clock edge and drops
the reference pin, and the constraints that it reads from the SS, TT and FF
views and from release 1.0's view are identical (one SHA-256 for each
level), so the release models stand for the new views. The tally reads each
corner's view.

The model timing check (``checks/model_timing.py``, ``.tcl``) now also times
every view on its level's netlist with the corner's SPEF, the top with the
tiles by their models as at sign-off, the clock gates read as the flow and
sign-off read them, and sign-off's analysis settings. It compares the worst
setup and hold slack with ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of ``build/signoff/NAME/report.json``, and
fails where a view reads more than 0.05 ps better. It also fails where that
report hashes another final database, or at the top another tile model,
than the ones timed. Within ``make signoff`` the check waits for both
sign-off runs.

Run
===

The release build's final databases, netlists, SPEF, tile models and
sign-off reports (release-1, commit ``c7ad447``) were copied into this
branch's build folder, and the view rules of commit ``f7758b6`` ran on them
with the stored databases marked old (``make -o``), at 3 threads. The SS
views came out byte for byte equal to release 1.0's, and the TT and FF views
name the registers that sign-off's sessions report. The registers are
below by the net that they drive.

=========== ====== ============================================ ============================
Level       Corner ``clk``                                      ``ring_clk``
=========== ====== ============================================ ============================
whitby_tile SS     ``codebook[170]``                            none
whitby_tile TT     ``g_row[1].u_mac_row.product_q[26]``         none
whitby_tile FF     ``g_row[1].u_mac_row.g_slot[2].double_q[1]`` none
whitby_top  SS     ``layer_table[125]``                         ``cfg_address[3]``
whitby_top  TT     ``u_act_input.pin_data_q[36]``               ``u_ring_regs.dirty_q[0]``
whitby_top  FF     ``u_act_input.pin_data_q[45]``               ``u_ring_regs.dirty_q[4]``
=========== ====== ============================================ ============================

The check's view part (``--parts views``, commit ``ceb1b80``) then ran on
the new views and passed:

.. code-block:: text

   level        mode   corner  setup      sign-off   better  hold     sign-off  better
   whitby_tile  func   SS      +5.463     +5.463     +0.000  +25.441  +25.441   +0.000
   whitby_tile  func   FF      +146.947   +146.947   +0.000  +5.775   +5.775    +0.000
   whitby_tile  shift  SS      +5456.442  +5456.442  +0.000  +25.441  +25.441   +0.000
   whitby_tile  shift  FF      +5699.607  +5699.607  +0.000  +5.775   +5.775    +0.000
   whitby_top   func   SS      +111.815   +111.815   +0.000  +32.114  +32.114   +0.000
   whitby_top   func   FF      +264.170   +264.170   +0.000  +5.613   +5.613    +0.000
   whitby_top   shift  SS      +774.856   +774.856   +0.000  +32.114  +32.114   +0.000
   whitby_top   shift  FF      +894.054   +894.054   +0.000  +5.613   +5.613    +0.000
   MODEL PASS

TT reads sign-off's figures exactly as well. The same check on release
1.0's views (the SS view of each mode standing for every corner) fails:

.. code-block:: text

   MODEL FAIL: whitby_tile TT shift setup: the view reads +5616.69 ps (act_in_valid -> u_weight_port.write_ptr[6]$_SDFFE_PN0P_/D), 1.74 ps better than sign-off's +5614.94 ps (tolerance 0.05 ps)
   MODEL FAIL: whitby_tile FF shift setup: the view reads +5701.82 ps (act_in_valid -> u_weight_port.write_ptr[6]$_SDFFE_PN0P_/D), 2.21 ps better than sign-off's +5699.61 ps (tolerance 0.05 ps)
   MODEL FAIL: whitby_top FF func hold: the view reads +6.22 ps (scan_in[58] -> g_tile[3].u_tile/scan_in[10]), 0.61 ps better than sign-off's +5.61 ps (tolerance 0.05 ps)
   MODEL FAIL: whitby_top FF shift hold: the view reads +6.22 ps (scan_in[58] -> g_tile[3].u_tile/scan_in[10]), 0.61 ps better than sign-off's +5.61 ps (tolerance 0.05 ps)

The figures at FF, view less sign-off in ps (positive where the view is
optimistic), are below.

=========== ===== ================= ================= ================= =================
Level       Mode  Setup, release    Setup, per corner Hold, release     Hold, per corner
=========== ===== ================= ================= ================= =================
whitby_tile func  -2.211            0.000             -1.221            0.000
whitby_tile shift +2.212            0.000             -1.221            0.000
whitby_top  func  -1.167            0.000             +0.606            0.000
whitby_top  shift 0.000             0.000             +0.606            0.000
=========== ===== ================= ================= ================= =================

``make check-model-timing-negative`` passed its ten cases, among them
release 1.0's views (tile shift setup and top func hold at FF), a report
with another final database, and the tile's FF view with 1 ps less hold
uncertainty. ``make tally`` on the new views reads the same worst slacks at
SS and FF, and the top's port groups hold at FF 0.6 ps less at the inputs
and 0.6 ps more at the outputs than with the release views (weight inputs
+5.64 against +6.24 ps). ``make check-tally-negative`` passed.

Times at 3 threads, one run at a time:

================================================= ==============================
Run                                               Wall time
================================================= ==============================
tile SDC views, 6 sessions                        16 to 22 s each
top SDC views, 6 sessions                         14 to 23 s each
view check on the new views, 12 sessions          about 4 min (13 to 27 s each)
view check on release 1.0's views, 12 sessions    3 min 58 s
``check-model-timing-negative`` (tile)            5 min 49 s
``tally``, both levels                            2 min 18 s
================================================= ==============================

The top's view sessions read the tiles by their models and took under half
a minute. No flat timing of the top was run.

Not run
=======

- The model part of the check (models against flat timing), which needs the
  top's Liberty models (about 45 minutes a corner, not regenerated here) and
  the flat top sessions. The rules now measure each corner's model from its
  own view, which this run showed to give the same measured constraints.
- Sign-off itself. Its figures are release-1's reports.
- ``make signoff`` and ``make ci``. A full build redoes the abstract stage of
  both levels, since its stamp hashes ``flow/*/abstract.tcl``.
