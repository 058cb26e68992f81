==================
Slice sign-off
==================

The slice went from placement through the clock tree, routing and the GDS merge, and its whole
sign-off run passed at commit 593e575 (``signoff run signoff/l1d_slice.toml --record``, 10.5 minutes
on the shared machine). The figures it recorded stand in ``runs/signoff.csv``.

Clock tree and routing
======================

The tree builder was bounded to 30 ps of skew and a 60 ps sink slew at the slow corner. It gave 176
to 189 ps of insertion with 13 ps of skew and hung the eight macro clock pins on the register tree.
Hold repair after the tree stopped at its buffer limit (3,143 buffers, +13.7 ps), and the repair at
global route finished it. The first global route overflowed on five edges at the mouth of the west
channel, where two data macros and two tag macros meet the logic. Per-layer reserves (M2 0.30, M3
0.25, M4 0.20, M5 and M6 0.10) took it to no overflow, and detailed routing converged to no
violations in five rounds.

Static drop
===========

The first whole run failed the drop: 0.982% on VDD and 1.049% on VSS, against the slice's 0.75%
share, at all four tag macros. Each 6 um tag macro met only three M5 straps a net and crossed two M6
groups, so its current went through a few single-cut vias. The tag macros now have their own grid of
straps at 1.08 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Run of record
   * - drop on VDD
     - 0.982%
     - 0.596%
   * - drop on VSS
     - 1.049%
     - 0.599%

Rebuild for the scan ends and the trunk hold
============================================

The slice was placed and routed again from its floorplan at commit c9c3c2d, with two changes of the
flow and none of the RTL: each scan chain now ends on a register that reset sets, so that
``scan_out`` is known after reset, and the clock nets that feed buffers and clock gates are held to M5
and M6, which removed the one M4 trunk run that the rule check had found. The first run of record
(commit 593e575, setup +102.6 ps, hold +12.4 ps at FF, drop 0.599%) is replaced by this one.

Run of record
=============

The whole run ``signoff run signoff/l1d_slice.toml --record`` on the rebuilt slice (12.4 minutes with
6 cores, on a machine shared with other runs). Its figures stand in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +91.4 ps (``u_fill.entry[0]`` to ``u_arb.data_address[7]``)
   * - hold slack, SS and FF
     - +28.4 ps, +10.6 ps (a scan link in the store queue)
   * - clock insertion at SS, TT, FF
     - 172, 126, 101 ps
   * - clock skew, port-register spread
     - 14.9 ps, 8.1 ps
   * - clock-pin slew at TT
     - 27.2 ps
   * - placed cells
     - 18,497 (5,561 scan flops)
   * - power on the workload
     - 46.13 mW (42.70 mW of it in the macros, an estimate on typical-only views)
   * - static drop
     - 0.596% on VDD, 0.599% on VSS
   * - router and deck violations
     - 0 and 0 (18,608 markers of rules that stock blocks break, not judged; the deck ran on 38 of
       the die's 190 windows, as the command draws them)

The sign-off command's verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  crossings    2 of 2 items passed, 220 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  electrical   13 of 13 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 257 s
   PASS  corners      11 of 11 items passed, 258 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  power        3 of 3 items passed, 545 s
   PASS  rtl          6 of 6 items passed, 570 s
   PASS  macros       11 of 11 items passed, 574 s
   PASS  bench        15 of 15 items passed, 584 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  drc          3 of 3 items passed, 631 s
   PASS  exceptions   3 of 3 items passed, 719 s
   PASS  clocks       10 of 10 items passed, 719 s
   PASS  constrained  19 of 19 items passed, 719 s
   PASS  sdc          20 of 20 items passed, 720 s
   PASS  mutants      2 of 2 items passed, 741 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l1d_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's own checks on the rebuilt slice (``make check-rules-l1d_slice reset-x-l1d_slice
scan-shift-l1d_slice``): rule check 0 trunk shapes below M5 on 84 trunk nets, 0 shapes on 729 reserved
M6 tracks, 0 unpadded cells; ``scan_out[0..3]`` and every other control output known for all 400
samples after reset in functional mode; all four chains shift (1,392, 1,390, 1,390 and 1,389 flops).
Flat timing across the hierarchy has its own record (``runs/top_routing.rst``); it may read 4 to 6 ps
worse hold than the block alone.
