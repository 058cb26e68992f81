===============================
The counter hold in metal only
===============================

Release 1.5's ``COUNTER_HOLD`` (Trentonite-L1D interface, section Counter hold) is made on the routed
top of the base (``runs/spare_base.rst``) as the configuration ``l1d_metal``, in metal only.
``make metal`` runs ``make -f tools/hold.mk final``, which builds ``build/l1d_metal`` from the base's
``build/l1d_base/final`` in about 8.5 minutes, each stage on a content stamp, so that a second call
redoes nothing. The base's DEF and netlist must first match ``eco/hold/start.sha256``, and the check
refuses a copy with one planted line. The patched RTL is ``rtl/`` with ``eco/*.patch`` and then
``eco/hold/*.patch`` (``make hold-source``). The figures come from the working build of the commit that
records them and its sign-off run ``build/signoff/l1d_metal.full``.

Mapping
=======

The patched RTL is synthesized with the top's own script, and ``flow/scripts/hold_eco_map.py`` finds
the change by proof. Registers and ports are matched by name, and all 19,202 shared sinks (register
inputs, outputs, slice and clock-gate inputs) are compared in one ABC proof; random vectors alone
missed the change of ``ahb_hrdata[0]``, since an address decode almost never fires on them. The proof
gives 4 new registers and 9 changed sinks: ``ahb_hrdata[0]`` and the eight bits of the counters'
per-cycle event counts. Inner nets are matched to base nets by random signatures, each match then
proved over its whole support, and a net that reads a new register is split by that register's state,
each case proved equal to a base net or a constant. Each event-count bit thereby becomes its old next
state and not ``HOLD``, one gate a bit.

ABC then maps the change's logic onto a library of the free spare masters alone, each also offered
with one input tied to either rail, so that an AO21 or an OA21 can serve as an AND2. Each gate and flop
takes the nearest free spare of its function, flops on the clock of their register, and mapping and
placement alternate so that masters whose spares lie far away cost more in the next mapping. Before it
writes anything, the script applies its edits to its own model of the base and proves all 19,206 sinks
equal to the new netlist. The edits are odb connects and disconnects only
(``build/l1d_metal/map/hold_eco_edits.tcl``).

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Spare flop
     - Scan chain, place
   * - ``COUNTER_HOLD.HOLD``
     - ``clk_fabric``
     - ``spare_ahb2_flop_0``
     - 39, 25 of 51
   * - its write-pending flop
     - ``clk_fabric``
     - ``spare_ahb0_flop_0``
     - 39, 23 of 51
   * - synchronizer, first stage
     - ``clk_core``
     - ``spare_cnt1_flop_0``
     - 33, 159 of 2,078
   * - synchronizer, second stage
     - ``clk_core``
     - ``spare_cnt0_flop_0``
     - 33, 158 of 2,078

No chain ends on the synchronizer's first stage. The 39 gates are 12 NAND2, 8 NOR2, 8 AO21, 8 OA21 and
3 inverters, in groups ahb0 (8), ahb2 (7), ahb1 (4), cnt0 (4), cnt1 (5), g01 (2), g02 (6) and g12 (3).
Of the 353 spare gates and flops of the top, 310 are left, among them all 35 buffers. The new registers
keep the names of their spare flops, which a change in metal only cannot rename, so the crossing entry
of ``signoff/l1d_metal.toml`` names ``spare_ahb2_flop_0``.

Routing
=======

The router moves neighbouring wires and clock trunks on a routed database, so only the change's nets
are routed (finding H1). ``flow/scripts/hold_eco_route.tcl`` starts from the base's DEF, makes every
other net special with each of its shapes a fixed special wire, sets M2 to M6 as the routing layers,
and routes the changed nets. A tapped net is held too: each new pin gets a temporary two-pin net from
the sink to a stretch cut out of the nearest held M2 to M6 segment of that net, and the branch is added
to the net's base wire. The wire to each lost pin, such as a used spare's tie connection, is cut back
along the wire until nothing dangles. The output DEF is the base's text with only the changed nets'
entries edited.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - tapped, base wire kept and 30 branches added (6 on M2, 17 on M3, 6 on M4, 1 on M5)
     - 25
   * - new, routed whole
     - 39
   * - routed again whole (8 spare tie nets, 10 whose pruned wire was all cut, 3 short nets), all on M6
     and below
     - 19
   * - cut back only
     - 1

The change adds 1,022.8 um of wire (M2 21.2, M3 18.8, M4 303.5, M5 557.5, M6 121.8 um) and 915 vias,
none above M6. The router left no violation on a changed net, and the rule check around the 84 nets
found none. ``flow/scripts/hold_eco_compare.py`` compares the routed and the final DEF with the base:
only the changed nets differ, no changed net has a shape above M6, and no tapped net lost a held shape.
It refuses each of four planted faults (a held net's wire moved by one track, a fill cell moved by one
site, M7 wire added to a changed net, a tapped net losing a held shape).

The final files come from the flow's own final report and GDS merge with the base slice's GDS, run on a
database read from the routed DEF.

Masks
=====

The two GDS files, compared layer by layer by shape count, differ on M1 to M6 and V1 to V5 only:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
   * - M1 (via pads)
     - 76
   * - V1, M2
     - 76, 411
   * - V2, M3
     - 282, 797
   * - V3, M4
     - 342, 1,065
   * - V4, M5
     - 470, 821
   * - V5, M6
     - 132, 165

Every front-end layer, V6 to V8, M7 to M9, and every pin and label datatype are identical. A change of
the masks of M1 to M6 and V1 to V5 remains.

The flow against sign-off
=========================

The final layout is timed as sign-off times it (the wires extracted by sign-off's extraction, OpenROAD's
timer in a session a mode and corner), and no repair was needed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow / sign-off
     - Hold, flow / sign-off
     - Base sign-off, setup / hold
   * - func SS
     - +36.5 / +36.5 ps
     - +16.0 / +16.0 ps
     - +35.7 / +15.1 ps
   * - func FF
     - +173.8 / +173.8 ps
     - +9.0 / +9.0 ps
     - +173.8 / +9.0 ps
   * - shift SS
     - +7,226.0 / +7,226.0 ps
     - +16.0 / +16.0 ps
     - +7,281.3 / +15.1 ps
   * - shift FF
     - +7,586.1 / +7,586.1 ps
     - +9.0 / +9.0 ps
     - +7,605.0 / +9.0 ps

``checks/metal_timing_check.py`` passes on all eight figures, 0.0 ps apart, and refuses a planted 6 ps
gap and a missing figure. The repair step puts a free spare buffer ahead of each endpoint under zero
hold; in the flow it ran only its branch with nothing to repair, and it was tried by hand on a planted
report with two endpoints, which both got a spare buffer and left the worst-hold list.

Power
=====

On the base's workload (``checks/metal_power.sh``: sign-off's power item alone on the change's layout
with the base's design file, release 1.3's patched bench) the top's cells take 13.030 mW against the
base's 13.029 mW, 0.001 mW more, within the 0.05 mW goal. The check refuses a planted +0.060 mW and a
missing figure. On its own patched bench, in the sign-off run, the top's cells take 13.03 mW.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause
     - Fix
   * - pruning stopped on ``_24496_``
     - each box of a pin of several boxes was counted as a pin of its own
     - the boxes of one pin are joined
   * - tie nets parted
     - a spare tie net runs as a chain through its pins, so cutting a used input split it
     - such nets are routed again whole
   * - no room for a branch on ``_24478_``
     - a 0.3 um net with no segment long enough
     - a tapped net like that is routed again whole if none of its wire lies above M6
   * - DRT-0073, no access point on an OA21's pin B
     - the held tie net's M2 still ran over the pin that it had just lost
     - a net whose kept wire covers a lost pin is routed again whole
   * - a minimum-area M3 stub on ``_25400_``
     - a via and a stub kept each other after the cut
     - pieces left with no kept pin are trimmed
   * - three violations between held nets
     - line ends that the branch cut-outs leave in the routing session
     - the session fails on violations that touch a changed net, and the rule check of the spliced DEF
       judges the rest
   * - the first sign-off run failed ``bench``, ``coverage``, ``mutants`` and ``gatesim``
     - it ran before the patched bench existed, so release 1.3's bench took 0x008 as unmapped
     - run again with ``eco/hold/bench.patch``; the layout did not change
   * - the first power run stopped
     - the disk was full
     - earlier development builds removed

What was not checked
====================

Rerouting 19 nets whole departs from "a tapped net keeps its wire"; all of them are local nets on M6 and
below. The final GDS changes its digest on each rebuild because of its dates, while the DEF and netlist
are the same byte for byte. The crossing entry's spare name follows the mapping, so a new base needs it
taken again from ``build/l1d_metal/map/hold_eco_report.txt``. The 39 spare gates are twice the 15 to 20
gates that the plan estimated for the change in the design's own cells, since ABC minimises the count
of two-input spares and does not reuse base nets inside the logic that it builds.
