==================================================================
signoff-tile-4 : tile rebuilt and signed off from a clean checkout
==================================================================

The tile was rebuilt from a fresh clone of commit ``4646746`` into an empty
build folder, with ``make signoff-tile``, which runs the tile's flow from
synthesis to GDS and its views and then ``signoff run
signoff/whitby_tile.toml``. Both modes (``func`` and ``shift``) and all three
corners were judged:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 67 s
   PASS  drc          3 of 3 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 323 s
   PASS  mutants      2 of 2 items passed, 351 s
   PASS  ir           2 of 2 items passed, 468 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS whitby_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The flow took 32 minutes at 8 threads and the sign-off run 10 minutes. The
record check compared the run's main figures with ``runs/signoff.csv`` and
found all 16 within its 2%.

The rebuilt views were compared with those of tile-route-3 that the top was
built on. The netlist, the LEF and the three Liberty views are identical byte
for byte. The SPEF files differ only in their date line, and the GDS files
only in the date stamps of the library and its 105 structures. The
placement and clock tree summaries are identical.

The run covers the tile level only. The top level has not been rebuilt from
a clean checkout, since its detailed route alone takes about two hours.
