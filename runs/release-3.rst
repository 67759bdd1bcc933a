==========================================================================
release-3 : release 1.2's release run from a fresh clone (not complete)
==========================================================================

This record is written while the run is still going. It states what the
run has done so far. The run's sign-off of the top under the release bars,
its model timing check, its scan shift check of the top and its tallies had
not run yet.

1. Start
========

A fresh clone of commit ``c56de5f``, with ``build/`` pointing at an empty
folder under ``/var/cache``, started at 08:25:02 on the machine of
hold-recovery-1 (15 cores, 48 GiB):

.. code-block:: text

   make -j2 -k signoff SIGNOFF_FLAGS=--release

At 10:59:17 the clone was fast-forwarded to ``c07bbb0``. That commit adds
only the top's sign-off record (``runs/signoff.csv``, record-top-4) and a row
of ``runs/runs.csv``, which nothing in the build reads, so that the run's
top sign-off compares the figures of the candidate's top. The clone sits
outside the project's workspace, so the lock that the project copies in
has no source to be compared with there, and the sign-off runs report
``lock`` as not applicable. ``signoff lock`` passes on the main line.

2. Timeline
===========

From the files' times in the run's build folder:

.. code-block:: text

   08:25  start (fresh clone, empty build folder)
   08:29  FLOORPLAN PASS (tile)
   09:08  tile final layout
   09:18  tile views (SS, TT, FF, each in a session of its own)
   09:32  SIGNOFF PASS whitby_tile: 27 passed; not applicable: lock, frozen,
          macros, antenna, rebuilt, levels, faults (record compared, 16 of 16)
   09:40  top global route
   11:48  top detailed route, 0 violations
   11:50  first func ECO round; CLOCK TREE PASS on the routed top
   12:57  shift ECO round
   13:48  second func ECO round
   13:49  top final layout; 13:51 GDS
   13:52  CLOCK TREE PASS (final top), VT PASS, LEAKAGE PASS, FLOORPLAN PASS (top)
          FLAT PASS: func setup +5.21 ps at SS, hold +6.57 ps at FF, shift
          setup +770.87 ps at SS
   14:06  top timing views (SS, TT, FF) being written

The tile's project checks (XCHECK, CLOCK GATES, IDLE GATES, FLOORPLAN, VT,
LEAKAGE and its scan shift on all 16 chains) passed before the tile's
sign-off.

3. Against the Candidate
========================

The files below of this run's build folder were compared with those of
the candidate's (hold-recovery-1) by ``cmp``, and each is identical byte for
byte:

.. code-block:: text

   whitby_tile/6_final.v   whitby_tile/6_final.def
   whitby_tile/whitby_tile_SS.lib   _TT.lib   _FF.lib
   whitby_top/5_2_route.odb   5_3_eco.odb   5_4_eco.odb
   whitby_top/6_final.odb   6_final.def   6_final.v
   whitby_top/whitby_top.lef   whitby_top_func_SS.sdc

The candidate's top passed sign-off with its record written (SIGNOFF PASS
whitby_top, 29 checks, record-top-4). Its scan shift check, the other
project checks that ran on it and its tallies are in
``runs/hold-recovery-1.rst``, with the tables of ``runs/compare.py`` against
release-2.

4. Open
=======

- The top's timing views, its sign-off under the release bars, the top's
  scan shift check, the model timing check and the tallies of this run.
- The layout pictures and the README at release 1.2.

A stop of this run before its end leaves release 1.2 unreleased, and the
next release run starts again from an empty build folder.
