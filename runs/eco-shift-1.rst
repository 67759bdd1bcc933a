======================================================================
eco-shift-1 : shift timing that agrees with sign-off, a repeatable ECO
======================================================================

In ``shift`` the flow's own timer read hold -20.5 ps at FF and -13.3 ps at
SS on the activation input ports of the final top, where sign-off read
+5.8 and +23.6 ps. The two counted the port budgets from different
registers: the flow picked ``u_sequencer.cb_full_q[12]``, sign-off
``bubbles[31]``.

Cause
=====

The ICG cells time CLK to GCLK by one arc with both edges and no condition,
beside arcs that carry only the falling edge under conditions, one of them
``(ENA) + (!ENA * SE)``. With SE held at 1 by case analysis that condition is
always true, and OpenSTA then disables the unconditional arc, the only one
with the rising edge. ``report_edges`` on a gate of the activation buffer
shows it in shift and not in func:

.. code-block:: text

   CLK ^ -> GCLK ^  ... Disabled by constant

The registers behind the clock gates lose their clock, drop out of the mean
arrival from which the constraints pick the reference register, and are left
untimed. Sign-off reads the gate's library without that condition.

Fix
===

Every OpenROAD session of the flow reads the kit's SEQ libraries from a
run-time copy in which the enabled gate's falling arc has no condition
(``platform_read_gates`` in ``flow/common/platform.tcl``). The read stops if
any ICG cell is not matched exactly once, and it was seen to stop on an
altered library. Timing with the gate's enable free is unchanged. The flat
timing check reads the gates the same way. The ECO's shift round no longer
sets hold false paths on the ports, and the tile's CI check fails every
unconstrained endpoint in both modes (it had let 2,136 gated endpoints pass in
shift; with the kit's library read as is it now fails on 2,670).

The flow's sessions on the stored final layout of signoff-top-10 (commit
``ed8d8f2``) then agree with sign-off to the 0.1 ps in both modes and both
corners. WNS in ps:

====== ====== ========================= ======================== ====================
Mode   Corner Flow setup, before, after Flow hold, before, after Sign-off setup, hold
====== ====== ========================= ======================== ====================
func   SS     116.1, 116.1              23.6, 23.6               116.1, 23.6
func   FF     263.9, 263.9              5.8, 5.8                 263.9, 5.8
shift  SS     777.1, 777.1              -13.3, 23.6              777.1, 23.6
shift  FF     895.2, 895.2              -20.5, 5.8               895.2, 5.8
====== ====== ========================= ======================== ====================

The tile's shift figures move to sign-off's too (hold 36.3/6.0 ps at SS/FF
before, 24.5/4.5 ps after), and its shift SDC view now references
``u_weight_port.entry[664]``, as in func. The flat timing check on the
stored layout reads shift hold +23.6 ps at SS and +4.9 ps at FF, equal to
func, where the gated registers had been left out (+36.3 and +6.0 ps).

The shift round with these scripts was run from the stored
``5_3_eco_func.odb`` (12 threads, 65 minutes on a loaded machine). It read
hold -58.2 ps before repair, repaired 1,623 endpoints with 1,627 buffers,
mostly ``wgt_data`` paths into the tiles, and routed them to 0 violations.
Extracted and timed, the result holds +3.3 ps at FF and +22.7 ps at SS in
both modes, and its func setup at SS falls from 116.2 to 87.4 ps. Almost all
of those misses are func misses as well: the first func round reads its
reference register before its own port clock buffers go in (it picks
``chain_data[38]``), and every later session picks ``bubbles[31]``. That
layout was not carried further.

Repeatability
=============

One run of the ECO's func round had stopped with a Tcl dictionary error
that did not recur. Every dictionary access of ``flow/top/eco.tcl``,
``flow/top/tile_clock_balance.tcl`` and the sign-off's arrival procedures was
read against the data that can reach it. Every read after the repair uses
keys that the same code wrote. The one read that data can fail is the port
register group's arrival, ``dict get $times clk SS``, when a register loses
its rising clk arrival after a buffer goes in. It now stops with the pin's
name, and was seen to do so on a ``ring_clk`` register. The original trigger
was not found, and no name with braces, spaces or quotes exists in the
databases.

The func round was run from the stored route five times with the final
scripts, at 8 threads (three runs), 4 and 12 threads. Every database equals
the stored ``5_3_eco_func.odb`` byte for byte:

.. code-block:: text

   14590b0a2070d211dabba465597f15d496d815c8c0639fd2bb2394691e354949  in/5_3_eco_func.odb
   14590b0a2070d211dabba465597f15d496d815c8c0639fd2bb2394691e354949  runA/5_3_eco_func.odb
   14590b0a2070d211dabba465597f15d496d815c8c0639fd2bb2394691e354949  runB/5_3_eco_func.odb

Not run: the second func round, fill and sign-off on the layout of the new
shift round, and a rebuild of either level with the changed library reading,
which re-stamps every stage.
