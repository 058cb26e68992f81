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

Run of record
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +102.6 ps
   * - hold slack, SS and FF
     - +34.7 ps, +12.4 ps
   * - clock insertion at SS, TT, FF
     - 169, 124, 99 ps
   * - clock skew, port-register spread
     - 15.4 ps, 7.7 ps
   * - clock-pin slew at TT
     - 26.3 ps
   * - placed cells
     - 18,420 (5,561 scan flops, about 3,900 hold buffers, 326 clock buffers)
   * - power on the workload
     - 46.07 mW (42.69 mW of it in the macros, an estimate on typical-only views)
   * - static drop
     - 0.599%
   * - router and deck violations
     - 0 and 0 (18,530 markers of rules that stock blocks break, not judged)

The sign-off command's verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  macros       11 of 11 items passed, 34 s
   PASS  crossings    2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  corners      11 of 11 items passed, 115 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  routing      6 of 6 items passed, 210 s
   PASS  rtl          6 of 6 items passed, 250 s
   PASS  bench        15 of 15 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  drc          3 of 3 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 514 s
   PASS  constrained  19 of 19 items passed, 515 s
   PASS  clocks       10 of 10 items passed, 515 s
   PASS  sdc          20 of 20 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 530 s
   PASS  power        3 of 3 items passed, 595 s
   PASS  ir           2 of 2 items passed, 625 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l1d_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked here: flat timing across the hierarchy and the project's own scan shift and rule checks,
which have their own records. The worst hold slack at the fast corner (+12.4 ps) is on a scan link;
flat timing may read 4 to 6 ps worse than the block alone.
