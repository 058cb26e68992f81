=====================
Stability of the top
=====================

The top's worst setup slack moved by about 30 ps between runs when the flow changed slightly, and
the path that set it changed with it (``runs/top_routing.rst``). This record lays out the top of the
layout of record twice, at two pinned thread counts, and compares the two.

Layouts
=======

Both runs use the committed flow of commit 8ae78f7 on the slice views of ``runs/slice_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Command
     - Threads
     - Time
   * - r5
     - stages to detailed routing from run r3, then ``make -f tools/top.mk final THREADS=8`` from the
       ECO stage on
     - 8
     - 2 min 30 s for the last stages
   * - r5b
     - ``make -f tools/top.mk final THREADS=4`` from synthesis, in a build folder of its own
     - 4
     - 5 min 36 s of wall time on a loaded machine

The DEF, the netlist and the SPEF of the two layouts are equal byte for byte (md5sum ``7590359``,
``674fc87`` and ``15e3caf``). Their GDS files differ only in the time stamps that the GDS writer puts
in. Layouts r4 and r4b, an earlier form of the ECO stage, gave the same result.

Staged sign-off
===============

``signoff run signoff/l1d.toml --only corners,parasitics,slack,electrical -D top=...`` on each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r5b
   * - setup slack, SS
     - +36.1 ps
     - +36.1 ps
   * - hold slack, SS and FF
     - +25.3 ps, +6.9 ps
     - +25.3 ps, +6.9 ps
   * - worst slew, SS
     - 0.249 ns
     - 0.249 ns
   * - electrical and slack checks
     - pass
     - pass

The layouts do not differ, so the figures do not either. The spread of earlier runs came from changes
of the flow, not from the runs themselves.

What keeps the margins
======================

Small changes of the flow still move the layout. The margins are held by the ECO stage on the routed
database (``flow/scripts/top_eco.tcl``), which now sizes the cells of every path under 25 ps of setup
slack at the slow corner and buffers every endpoint under 18 ps of hold, on the flow's own extraction.
On layout r5 sign-off read setup 12 ps better than the flow's final figure (+36.1 against +24.3 ps) and
hold about 6 ps worse (+6.9 against +12.6 ps, at the LSU input ports).

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO stage
     - Setup, SS
     - Hold, FF
   * - r3
     - slew and hold (12 ps) only
     - -4.0 ps (``lsu_ready``)
     - +4.9 ps
   * - r4
     - with setup sizing, 26 cells sized
     - +36.1 ps
     - +4.8 ps
   * - r5
     - with setup sizing and hold buffers below 18 ps, 101 buffers
     - +36.1 ps
     - +6.9 ps

Not checked
===========

Only the thread count was varied. A change of the flow's settings or of the slice's views gives
another layout, whose figures the ECO stage bounds but does not fix.
