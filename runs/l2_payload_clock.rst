==================
L2 payload clock
==================

The 192 L2 output registers (``l2_req_wdata``, ``l2_req_addr``, ``l2_req_mask``) are clocked through
the payload gate ``u_l2_arb.u_payload_gate``. Their data inputs select between the held and the next
request on ``l2_req_ready``, which crosses the north slice row with a budget of 550 ps counted from
the register nearest the mean clock arrival. In release 1.1 these paths set the top's setup slack at
SS, +22.1 ps against +36.2 ps in release 1.0. The figures below come from the sign-off command's
timing (``signoff run signoff/l1d.toml --only timing``, or ``--only`` its groups ``corners``,
``parasitics``, ``slack``, ``electrical`` and ``clocks``) at SS with 5% OCV and 30 ps of uncertainty.

Cause
=====

The worst path of each release, taken apart:

.. list-table::
   :header-rows: 1

   * - Worst ``l2_req_ready`` path, SS
     - Release 1.0
     - Release 1.1
   * - reference register, late clock arrival
     - 442.4 ps (``skid_wdata[71]``)
     - 423.8 ps (``stored_wdata[112]``)
   * - capturing register, early clock arrival
     - 396.8 ps (``l2_req_wdata[47]``)
     - 375.8 ps (``l2_req_wdata[36]``)
   * - capture less reference
     - -45.6 ps
     - -48.0 ps
   * - data path from the pin to the register
     - 307.7 ps
     - 319.5 ps
   * - slack
     - +36.2 ps
     - +22.1 ps

The gated branch comes out early against the reference in both releases, and by 2.4 ps more in
release 1.1. The other 11.8 ps of the loss lie in the data path, which the repairs built differently:
one BUFx16f at the pin and a NOR2 in release 1.0, a BUFx6f and a BUFx12f at the pin and an OR2 with an
inverter in release 1.1, along the same route (pin at x = 142 um, 190 um down to the spine and 190 um
east to the registers).

The early capture is no skew of the tree. The timer removes no common path between a port's reference
register and the capturing one, so the derate takes about 30 ps off each of the two 400 ps clock
paths. Against the tree's mean the payload branch is in fact late, the latest of its 86 branches
(85 gates and the ungated part) in release 1.0 and the second latest in release 1.1. The branch
figures, from each release's routed database with the sign-off parasitics at SS (midpoint of early
and late arrival):

.. list-table::
   :header-rows: 1

   * - Payload branch
     - Release 1.0
     - Release 1.1
   * - gate location
     - 235.44, 279.99 um
     - 235.44, 283.23 um
   * - gate output, late
     - 324.9 ps
     - 324.2 ps
   * - buffer levels, buffers and wire behind the gate
     - 4, 17, 599 um
     - 3, 10, 533 um
   * - registers
     - 192
     - 192
   * - registers, mean arrival
     - 425.4 ps
     - 406.1 ps
   * - the top's 14,480 registers, mean arrival
     - 412.2 ps
     - 394.2 ps
   * - branch against the mean
     - +13.2 ps
     - +11.9 ps

The whole tree of release 1.1 is about 18 ps faster. The payload branch lost one level behind its
gate and kept its place against the mean. The scan chains stitched again after the tree, the hold
margins and the hold repair change data paths only, and the gate moved by 3.2 um.

Fix
===

``flow/scripts/top_payload_clock.tcl`` puts one ``L2_PAYLOAD_CLOCK_DELAY`` cell (BUFx4f) between the
payload gate and its branch once the tree is built, ahead of the scan restitch and the repairs of the
tree stage, and keeps it from later repairs. The tree builder itself could not be asked for this: a
latency asked at the branch's clock pins (``-latency_as_skew``) made the whole tree 30 to 70 ps later.
At the tree stage the buffer moves the branch by 13.4 ps at SS. The sign-off's port-register check
allows 50 ps between a port register and the mean, and the branch now reaches 35.3 ps.

Before and after
================

Layout A is release 1.1's placed top with the fix, from the tree stage on. Layout B is the whole top
from synthesis at commit 3d6bbe2, which bars the flow's cells in the floorplan and the placement repair
too, with the fix, and C is the same commit without it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - A
     - B
     - C
   * - setup slack, SS
     - +22.1 ps
     - +34.0 ps
     - +39.9 ps
     - +27.2 ps
   * - worst ``l2_req_ready`` path
     - +22.1 ps, ``l2_req_wdata``
     - +34.0 ps, ``skid_valid``
     - +40.3 ps, ``l2_req_wdata``
     - +27.2 ps, ``l2_req_wdata``
   * - worst L2 output port
     - +80.2 ps
     - +61.9 ps
     - +104.3 ps
     - +98.3 ps
   * - hold slack, FF, func and shift
     - +4.8, +4.8 ps
     - +4.5, +4.5 ps
     - +6.6, +6.6 ps
     - +5.1, +4.8 ps
   * - latest payload register against the mean, SS
     - 17.3 ps
     - 35.3 ps
     - 26.7 ps
     - 12.3 ps
   * - worst slew, SS
     - 0.259 ns
     - 0.311 ns
     - 0.281 ns
     - 0.269 ns
   * - placed cells, hold buffers
     - 49,177, 2,066
     - 49,212, 1,684
     - 48,870, 2,311
     - 48,784, 2,103
   * - top cell power at TT
     - 12.72 mW
     - 12.82 mW
     -
     -

In layout A the worst path is ``skid_valid``, which the buffer does not reach, at +34.0 ps, and the
payload registers follow at +35.4 ps. ``make check-clock`` on layout A gives 451.0 ps of insertion and
60.5 ps of skew at SS, and 279.0 ps and 42.5 ps at FF. The rule check passes on it. Its worst slew,
0.311 ns, is on a north-row crossing (``load_slew14670`` at the edge row to ``rebuffer22258`` in the
spine), which the fix does not touch. Layout C misses hold in the shift mode at SS by 2.6 ps
(``scan_in[33]`` to ``u_ahb_regs.answer[27]/SI``), where B meets it at +11.7 ps.

Not checked
===========

No whole sign-off run was made. The GDS of layout A is release 1.1's, since the trial ran the flow's
finish step without the GDS merge, so DRC and LVS were not run. The hand-off views, the timing models
and the clock figures of ``doc/integration.rst`` (skew at the L2 port registers) were not rebuilt.
The power figure of layout A comes from ``--only power`` on its own, and the same run on release 1.1's
layout read 12.72 mW.
