=========================================================================
signoff-top-10 : both levels rebuilt and signed off from a clean checkout
=========================================================================

Both levels were rebuilt from a fresh clone of commit ``ed8d8f2`` into an
empty build folder with ``make -j2 signoff``, which runs the tile's flow from
synthesis to GDS and its views, the tile's sign-off, the top's flow from
synthesis through its route, its three ECO rounds, fill, GDS and views, the
top's sign-off, and the project's own checks. The flow and the sources of
that commit are those of ``e59cfe3`` on the main line; only the README and
the run records differ. Both modes (``func`` and ``shift``) and all three
corners were judged at both levels.

The first two starts stopped within a minute, on faults that only an empty
build folder shows:

.. code-block:: text

   sha256sum: build/whitby_tile/whitby_tile.gds: No such file or directory
   make: *** [flow/top/top.mk:129: build/whitby_top/gds.stamp] Error 1

   CLOCK TREE FAIL: top database build/whitby_top/6_final.odb is missing
   make: *** [checks/checks.mk:153: check-clock-tree] Error 1

The top's content stamps hashed the tile's views, which nothing built
before them, and the clock tree and flat timing checks named no
prerequisite, so make ran them first. The stamps now depend on the views
that they hash (commit ``8d5e1c4``), and the two checks on both levels'
final layouts and the tile's views (commit ``ed8d8f2``). The third start
ran through:

.. code-block:: text

   22:33  start (fresh clone, empty build folder)
   23:00  tile final layout; 23:11 SIGNOFF PASS whitby_tile: 27 passed
   23:14  top global route (setup +73.9 ps SS, hold +9.4 ps FF, flow's estimate)
   01:15  top detailed route, 0 violations (12 threads, beside the stored-stage run
          and the sign-off record run on the same machine)
   01:17  first func ECO round (16 tile clock buffers, 1,817 cells, hold +6.1 ps unrouted)
   01:49  shift ECO round, routed to 0 violations
   02:26  second func ECO round, routed to 0 violations
   02:28  fill, GDS with the tiles merged, views
   02:44  SIGNOFF PASS whitby_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   03:00  project's checks done (the top's scan shift last); make exit 0,
          4 h 26 min 40 s of wall time, 24.2 GB at most in one process

The top's sign-off lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 53 s
   PASS  ir           2 of 2 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 303 s
   PASS  drc          3 of 3 items passed, 849 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=2083 wire_length_um=82249 power_mw=184.72 period_ns=1
            setup_slack_ns=0.11608 hold_slack_ns=0.005799 timed_endpoints=18861 ...
   SIGNOFF PASS whitby_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks in the same run: XCHECK PASS, FLOORPLAN PASS (tile and
top), VT PASS (tile and top), LEAKAGE PASS (tile, top, recovery), CLOCK
TREE PASS, FLAT PASS, SCAN PASS (tile: 16 chains; top: 268 chains, each
pattern shifted through and checked bit by bit, 0 broken, no flop on no
chain).

The rebuilt layout was compared with the stored-stage build of the same
flow (rebuild-prep-1, signoff-top-8). The tile's final database and
Liberty views, and the top's routed database, each ECO round's database,
the final database and the top's Liberty views are identical byte for
byte. The SPEF files differ only in their date line, and the GDS files of
both levels only in the date stamps of the library and its structures
(BGNLIB and BGNSTR records; 105 structures in the tile, 137 in the top).
The figures of the two sign-off runs are equal.
