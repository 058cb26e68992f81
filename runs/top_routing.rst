===================
Top through routing
===================

These runs took the top ``l1d`` from its floorplan to the routed and merged GDS on the views of the
rebuilt slice (``runs/slice_signoff.rst``), and judged each layout by partial runs of the sign-off
command (``signoff run signoff/l1d.toml --only ...``) on a staged copy, with ``-D top=`` and
``-D slice=`` naming the copy. The figures are the command's: slack at SS, TT and FF with 5% OCV,
slew against the 0.32 ns limit, the drop from the bump points of ``[power]`` in ``signoff/l1d.toml``.

The first whole run
===================

The routed top of commit fed732c (run 6 of the first pass) was judged by a whole run that was stopped
in DRC. This session ran it again from the same layout, and its checks before DRC gave:

* electrical: 2 pins over the slew limit, ``rebuffer13232/A`` 0.340 ns at SS, at the far end of a
  192 um L2 wire across the north slice row (2.94 kohm and 56.5 fF in the command's extraction);
* ir: 3.86% on VDD and 3.60% on VSS against the top's 2.25%;
* routing: 455 M5 and 10 M3 spacing markers and 44 M3 shorts between top wires and the slices'
  obstruction at their pin edge.

That run was stopped again at 24 minutes, 72 of its 422 DRC windows done, once the causes below were
known, so that the DRC time would go to the repaired layout.

Causes and repairs
==================

Static drop
-----------

The drop analysis feeds a pin shape's current in at the shape's centre. The slice's supply pins were
108 M6 wires a net across the whole slice, so each slice's 46 mW entered at x = 46.656 um of each
wire: in the whole run, 2,592 M6-M7 cuts over ``u_slice_1`` carried its 66 mA, and 55 mA of it
went through the cuts between x = 45 and 60 um. The drop lay along the minimum-width pin wires
(12 ohm/um) between those cuts and the centre, not in the top's grid; cells in the spine read at
most 0.8%. In the slice, the M6 wires are joined to the slice's own M5 straps every 5.4 um (2.16 um
over the data macros), and the current is drawn there. The abstract now gives each wire as abutting
segments, one at each of those vias, with the via at the segment's middle: the same metal, with the
current where the block draws it. The top's grid script joins the segments again. The drop then read
0.52% and 0.45% (first staged layout), and 0.54% on VDD and 0.86% on VSS on the layout of record.

Pin edge
--------

The abstract covered M1 to M6 whole, pins included. The router's own check passed the wires that
landed on a pin, but the command's routing check found them against the obstruction beside and
behind the pin. In a 1 um band along the pin edge, below the first row, M3 to M5 now give the drawn
shapes: each pin's own wires as part of the pin, whole where they run on past the band, with a slot
of the layer's spacing and end-of-line keep-out in the obstruction above the band; the band's other
shapes are obstruction. M1, M2 and M6 stay whole, since with M6 open the router ran a top wire along
the band and left one spacing miss against the obstruction's edge.

Wires across the slice rows
---------------------------

About 590 nets run between an edge row and the spine across a slice row, 187 um on M7, with no row
for a repeater on the way (the channels are plain by the specification). Three measures, each judged
by a staged run:

* M7 takes only 0.032 um or 0.16 um and wider, and a 0.16 um wire does not fit beside a reserved
  track. A rule of 0.064 um was written as taper by the router (no gain, 56 pins over); a rule of
  three times the spacing did not converge in detailed routing (7,110 violations after 7 rounds) and
  was stopped. Neither is kept.
* The spine's buffers on these nets move to the spine row next to the slice row before global
  routing (212 to 246 of them a run), and M7 over the slices is offered at half its tracks, so that
  global routing spreads the crossing nets.
* The estimate takes 0.25 fF/um on M7, against the platform's 0.15, since the command's extraction
  gave the crossing wires 0.29 fF/um; the repairs then size the drivers of these nets for what they
  carry.

ECO stage
---------

The last few misses differed from run to run and came from nets that the flow's estimate read faster
than the command's extraction: weak OAI22 gates on crowded spine nets near the fill router (0.329 ns)
and one scan link's hold at SS (-1.4 ps). Wider repair margins (slew and capacitance 20%, hold 20 ps)
made the whole run worse (6 pins over, setup -15.7 ps) and were taken back. A stage on the routed
database, ahead of the fillers (``flow/scripts/top_eco.tcl``), extracts the routed wires, upsizes the
driver of each pin over 270 ps at the slow corner, puts a buffer ahead of each endpoint under 12 ps of
hold at either corner, legalizes with the flow's cell padding, and routes the touched nets and those
of every cell that moved. On the layout of record it upsized 18 drivers, added 30 hold buffers, moved
38 cells, and routed clean.

Runs
====

Every run starts from the floorplan unless the table says otherwise. "Staged" is the partial run of
the sign-off command on that layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router
     - Staged: slew
     - Staged: setup, hold
     - Staged: routing, drop
   * - t1
     - pin band open on M1 to M6, pin wires cut at the band; supply segments; width rule on M7
     - 40 left
     - 56 pins, 0.535 ns
     - -24.0, -0.3 ps
     - 13 end-of-line misses at the band's top; 0.52%, 0.45%
   * - t2
     - spacing rule on M7 (from global routing)
     - stopped, 7,110 after 7 rounds
     - -
     - -
     - -
   * - t3
     - no rule on M7 (from global routing)
     - 58 left, at the band's top
     - -
     - -
     - -
   * - t4
     - pin wires whole, slots in the obstruction
     - 0
     - 1 pin, 0.331 ns
     - +15.7, +8.1 ps
     - pass; 0.45%, 0.44%
   * - t5
     - spine buffers to the row beside the slice row (from global routing)
     - 1 left, M6 in the band
     - -
     - -
     - -
   * - t6
     - band open on M3 to M5 only
     - 0
     - 4 pins, 0.377 ns
     - -15.7, +3.9 ps
     - pass; 0.55%, 0.87%
   * - t7
     - M7 estimate 0.25 fF/um, half the M7 tracks over the slices
     - 0
     - 2 pins, 0.329 ns
     - +13.8, -1.4 ps
     - pass; 0.54%, 0.86%
   * - t8
     - repair margins 20% and 20 ps
     - 0
     - 6 pins, 0.355 ns
     - -15.7, +4.4 ps
     - -
   * - t9
     - t7 with the ECO stage, then the padding in its legalization
     - 0
     - 0 pins
     - +15.2, +9.0 ps
     - pass; 0.54%, 0.86%

Run t9, with 12 threads, is the layout of the whole run below. The same flow at 8 threads
(``make -f tools/top.mk THREADS=8 final`` on the committed files) gave the same netlist, DEF and
parasitics, byte for byte.

Whole run
=========

``signoff run signoff/l1d.toml --record`` on the layout of run t9 (commit 361b96b), 38 minutes with
14 cores: SIGNOFF PASS. Its figures stand in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run (fed732c)
     - Run of record
   * - setup slack, SS, TT, FF
     - +33.4 ps, +108.2 ps, +146.6 ps
     - +15.2 ps, +112.6 ps, +156.6 ps
   * - hold slack, SS, TT, FF
     - +16.6 ps, +18.1 ps, +7.8 ps
     - +21.9 ps, +13.6 ps, +9.0 ps
   * - worst slew, SS
     - 0.340 ns (2 pins over 0.32)
     - 0.317 ns
   * - static drop, VDD and VSS
     - 3.86%, 3.60%
     - 0.54%, 0.86%
   * - routing check
     - 455 + 10 spacing, 44 shorts
     - 0
   * - DRC
     - stopped
     - 0 judged markers on 422 of 2,107 windows
   * - clock insertion and skew at SS
     - 437 ps, 72 ps
     - 414 ps, 36 ps
   * - placed cells at the top
     - 60,105
     - 62,024

The worst setup path is ``l2_req_ready`` to the L2 arbiter's clock gate, whose enable must settle
before the gate's own setup; it has been the worst path of every run (from -24 ps to +33 ps). The
worst slew is at the far end of an L2 wire across the north row. The drop peaks at the spine's clock
root and at an L2 buffer by the north edge. The DRC markers lie in 13 rules that the kit's own cells
break, which the command does not judge, and the deck ran on the windows that the command draws.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    6 of 6 items passed, 104 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 166 s
   PASS  macros       7 of 7 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 329 s
   PASS  electrical   13 of 13 items passed, 330 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  corners      11 of 11 items passed, 335 s
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  power        4 of 4 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 659 s
   PASS  routing      6 of 6 items passed, 798 s
   PASS  lvs          7 of 7 items passed, 831 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  exceptions   3 of 3 items passed, 1672 s
   PASS  clocks       16 of 16 items passed, 1673 s
   PASS  constrained  19 of 19 items passed, 1673 s
   PASS  sdc          21 of 21 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 2293 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the routed top
============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both netlists and the command's parasitics (``make flat-timing``)
     - func SS setup +16.5 ps, hold +17.2 ps; func FF hold +9.8 ps; shift FF hold +12.8 ps
   * - clock across the hierarchy (``make check-clock``)
     - SS 464.7 ps insertion and 43.9 ps skew over 14,280 top and 44,552 slice sinks; FF 287.7 ps
       and 31.5 ps
   * - shares (``make check-shares``)
     - SLVT 0%; channels 10.368 um; slice 49.2% at the start; drop VDD 1.139%, VSS 1.462%
   * - rule check (``make check-rules-l1d``)
     - 0 trunk shapes below M6 on 553 trunk nets, 0 shapes on 1,644 reserved M7 tracks, 0 of
       25,107 cells unpadded
   * - scan shift (``make scan-shift-l1d``)
     - 14,328 top scan flops on chains 32 to 39 and the slices' 32 chains, all shift
   * - reset check (``make reset-x-l1d``)
     - every control output and ``scan_out[0..39]`` known in functional mode for 400 samples after
       reset

The floorplan check on the placed top of the same run (``make -f tools/tools.mk LEVEL=l1d views
STAGE=3_place``, then ``checks/floorplan_check.sh l1d build/l1d/abstract/l1d.def``) passes:

.. code-block:: text

   PASS slice_rows: rows at y = 5.152 291.584 um
   PASS channels: channels between neighbours 10.368 10.368 10.368 10.368 10.368 10.368 um
   PASS track_phase: reserved M6 phase north 0.016, south 0.016 um modulo 0.256
   PASS reserved_m7_tracks: 1644 M7 tracks held free, 1644 expected, 0 of them missing
   PASS scan_chains: chains of 2041 2039 2040 2040 2040 2040 2040 48 flops reach their scan_out, 14328 of 14328 scan flops

On the routed DEF the same check fails ``reserved_m7_tracks`` (0 held), because the flow's final stage
deletes the routing obstructions; the rule check finds no shape on those tracks (Trentonite-L1D
integration notes, section Integration hazards).

Flat timing reads 835 drivers without parasitics. They are the carry outputs (``CON``) of adder cells
that drive no pin, so their nets have no wire.

Clean checkout
==============

``make signoff`` in a fresh clone, with its own empty build folder and the default 4 threads,
rebuilt both levels from synthesis to GDS and hand-off views. The slice's netlist, DEF, LEF and slow
Liberty and the top's netlist, DEF and SPEF came out the same as those of the runs of record, byte for
byte, and the top's GDS differs only in the date stamps of its structures. That first clone, at
commit bfc976c, passed the slice's whole run and every check of the top's but ``record``, since that
commit held no record row for the top yet. In the same clone at commit c4e3fd6, with the new bench
checks (``runs/mutants.rst``), ``make signoff`` ran both whole runs and the own checks through to the
end:

.. code-block:: text

   SIGNOFF PASS l1d_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   RULE CHECK l1d_slice PASS
   RULE CHECK l1d PASS
   SHARE CHECK PASS
   CLOCK TREE l1d SS PASS
   CLOCK TREE l1d FF PASS
   SCAN SHIFT PASS l1d_slice
   SCAN SHIFT PASS l1d
   RESET X PASS l1d_slice
   RESET X PASS l1d
   FLAT TIMING PASS

with every planted fault refused. In the clone, ``lock`` found no locked targets to compare with and
was not applicable. It passed in the runs of record.

