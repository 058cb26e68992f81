=============
Release 1.5
=============

Release 1.5 adds ``COUNTER_HOLD`` at 0x008 (Trentonite-L1D interface, section Counter hold) to the
1.0 GHz product as a change in metal only. The product is laid out afresh as a base with spare cells,
``l1d_slice_base`` and ``l1d_base`` (``runs/spare_base.rst``), and the change is made on the base's
routed top as ``l1d_metal`` (``runs/counter_hold_eco.rst``). ``make handoff`` gives ``l1d_metal`` with
``l1d_slice_base`` as the 1.0 GHz product, and the 1.1 GHz grade as before; the grade does not carry the
register. ``make signoff`` signs off eight configurations: ``l1d_slice``, ``l1d`` and ``l1d_eco``
(releases 1.2 and 1.3), ``l1d_slice_1100`` and ``l1d_1100`` (release 1.4), and ``l1d_slice_base``,
``l1d_base`` and ``l1d_metal``, then runs the own checks of both products and of the base, the release
digests and the own checks of both changes.

Release run
===========

The release run of release 1.5 was never run. Release 1.6 lays out both products again with the mend
of two port faults (``runs/release_1.6.rst``), so release 1.5's layouts were not released. The figures
below come from whole sign-off runs of the working build, one configuration at a time, each with
SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Setup at SS
     - Hold, worst of SS and FF
     - Cell power at TT
   * - ``l1d_slice_base``
     - 28
     - +147.8 ps
     - +5.6 ps
     - 3.404 mW (release 1.2's bench)
   * - ``l1d_base``
     - 29
     - +35.7 ps
     - +9.0 ps (FF)
     - 13.029 mW (release 1.3's patched bench)
   * - ``l1d_metal``
     - 30
     - +36.5 ps
     - +9.0 ps (FF)
     - 13.03 mW (its own bench), 13.030 mW on the base's

Worst paths of the working build's runs:

* ``l1d_base``, setup at SS: ``lsu_req_valid[0]`` into ``gen_port[0].u_lsu_port.lsu_ready``, +35.7 ps;
  hold at FF: +9.0 ps in both modes.
* ``l1d_metal``, setup at SS: the same path, +36.5 ps; hold at FF +9.0 ps at
  ``u_l2_arb.gen_buffer[7].gen_entry[1].stored_wdata[33]`` (scan link), at SS +16.0 ps at
  ``u_fill_router.gen_entry[0].stored_data[22]``. The change's own paths (``u_ahb_regs.ahb_hrdata[0]``)
  are the worst setup of the shift mode, with 7.2 ns to spare.
* Flat timing at 1,000 ps across the hierarchy (``make flat-timing``): with the base top, setup +47.2 ps,
  hold +6.7 ps at SS and +5.6 ps at FF; with the change, setup +46.0 ps, hold +5.5 ps at SS and +5.6 ps
  at FF.

The routed pictures are ``doc/images/l1d_slice_base_routed.png``, ``doc/images/l1d_base_routed.png`` and
``doc/images/l1d_metal_routed.png``, and the spare groups are boxed in ``doc/images/l1d_base_spares.png``
and ``doc/images/l1d_slice_base_spares.png``.

Own checks
==========

``make base-checks`` passed whole on the base, every planted fault refused. ``make own-checks``
passed on the new product, the base's slice under the change, but for the share check, which ran while
the change's sign-off folder was being written and failed for its missing report; run again after the
sign-off run, it passed. ``make metal-checks`` passed: the start digests and their fault, the
comparison's four planted faults, the mapping's proof and its fault, the timing check (all eight
figures 0.0 ps from sign-off's) and its two faults, and the power check (+0.001 mW) and its two faults.
``make release-digests`` and its fault run passed on all eight digests of releases 1.2 to 1.4.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - New product
   * - skew and insertion across the hierarchy, SS
     - 51.5 ps, 477.9 ps
     - 51.5 ps, 477.9 ps
   * - skew and insertion across the hierarchy, FF
     - 38.6 ps, 297.2 ps
     - 38.6 ps, 297.3 ps
   * - static drop, VDD and VSS
     - 1.099%, 1.494%
     - 1.099%, 1.494%
   * - SLVT share
     - 0%
     - 0%

Function
========

The patched bench (``eco/hold/bench.patch``, ``eco/hold/model.patch``) adds seven tests, which run in
one entry of the design file's list beside release 1.3's; sign-off takes at most twelve entries, so
``reset_fabric`` and ``reset_both`` share one. All twelve runs pass on the patched RTL (9.1 s of
simulation against the 40 s limit) and on the change's routed netlist (sign-off ``gatesim``), and each
new test fails on release 1.3's RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``hold_traffic``
     - six rounds of ``HOLD`` set and cleared under random traffic with slow, reordered fills and misses
       open at each write; equal reads under each hold and totals within the model's bounds
   * - ``hold_reads``
     - each counter read twice under holds, singly and back to back, with a hold aimed at the carry from
       bit 15 to bit 16 in flight
   * - ``hold_bounds``
     - one hit accepted at each edge from -12 to +4 of a write of 1 and of 0, exact counts but at the
       bound's edge
   * - ``hold_back_to_back``
     - a write and a read of 0x008 back to back (forwarding), writes followed by counter read pairs,
       reads ahead of writes, other data bits, ``CTRL`` beside it and the byte addresses 0x009 to 0x00b
   * - ``hold_resets``
     - the fabric reset alone with ``HOLD`` at 1, in each phase of a write (``HOLD`` cleared, counting
       resumes); the core reset alone (``HOLD`` kept, reads ERROR in the reset and tag clear, counters 0
       until ``HOLD`` is written 0)
   * - ``hold_others``
     - ``CTRL`` and ``HOLD`` independent, ``ENABLE`` acting under a hold, ``WRAP_STALL`` counting while
       ``HOLD`` is 1
   * - ``unmapped``
     - every unmapped offset (0x00c, 0x024 to 0xffc) reads 0 with ``HOLD`` at 1, and writes to them
       leave ``HOLD`` and ``CTRL`` alone

The mutants check of the patched copy passes with 29 of 30 mutants killed, 20 of 20 in control logic;
the survivor is release 1.3's, a constant bit of the miss queue's ``allocate_id``
(``rtl/l1d_miss_queue.sv``, line 92). The draw put no mutant into the hold logic, so eleven faults were
made by hand on copies: ten were caught, and one survives, a third synchronizer stage, which ideal
clocks cannot tell from the design since the first stage then always samples at edge 1 and the bounds
allow edge 2. Under slow fills about 640 loads of ``hold_traffic`` may be counted either way, so its
totals are loose and the equal reads and the directed tests carry most of the weight. Only the carry
from bit 15 to bit 16 is aimed at, and the high words always read 0.


Findings of the reading of release 1.4
======================================

* **N1** (the Vt of the clock tree and hold buffers not counted): the share report
  (``make check-shares``) now gives the flavour of the clock-tree buffers, clock gates, hold buffers and
  registers of each level and of the block, beside the SLVT shares, without a bar. On release 1.4's
  layouts the clock trees of both products are all LVT (4,101 buffers in the 1.0 GHz block, 4,400 in
  the grade's), the clock gates all LVT (335), and the hold buffers all RVT (2,845 and 2,284), where
  the grade's configuration said that LVT gives them. The registers are 98.4 to 98.9% RVT. The
  configurations' comment holds for the clock tree only. It stays in the released configurations,
  whose content the stages follow, and this record corrects it.
* **N2** (the grade slice's SLVT share falling from 6.3% at placement to 3.4% at global route): traced
  on the saved databases of each stage, read without change.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Cells
       - SLVT
       - Step
     * - placement
       - 14,097
       - 883 (6.26%)
       -
     * - clock tree
       - 14,518
       - 748 (5.15%)
       - the tree added 383 LVT buffers, and the setup repair after the tree made 2,577 Vt changes
         (322 SLVT swapped out, 28 SLVT buffers removed, 200 swapped in, 15 added); hold repair added
         64 RVT buffers
     * - global route
       - 14,519
       - 496 (3.42%)
       - the repair before detailed routing made 645 Vt changes with no endpoint under the 20 ps
         margin (worst slack +22.6 ps at its start): 246 SLVT cells to LVT, 212 of them the same cell and
         size, 44 to RVT, and 18 removed in 17 rebuilt cones. 141 of the swapped cells are input port
         buffers.
     * - detailed route
       - 14,519
       - 496
       - no change

  The repair before detailed routing resizes every cell for slack and area, and gives slack beyond the
  margin back as leakage. The same stage run again on a copy matched the release's database byte for
  byte; with ``SKIP_VT_SWAP=1`` it kept 745 SLVT cells (5.13%), ended at +43.0 ps in place of +36.4 ps,
  and drew 56.8 uW of combinational leakage at SS in place of 44.7 uW. The fall is therefore leakage
  recovery by design, and the grade keeps its settings.
* **N3** (the grade's spread resting on one layout before the slew fix): one more layout of the grade
  top with the release settings and ``PLACE_DENSITY=0.34`` in place of 0.35, a change chosen before
  its timing was seen, built in ``build/l1d_1100_spread2``. With the released routed ECO it stopped:
  the router read 1,121 pins over the 180 ps aim, two of them output ports (``lsu_req_ready[3]``,
  ``wb_data[292]``), and the script looked every pin up as a cell pin. The script now mends an output
  port at its net's driver; the released layouts, which had no port over the aim, rebuilt to their
  digests with it. Sign-off's timing of the spread layout (``--only slack``):

  .. list-table::
     :header-rows: 1

     * - Check
       - Release (density 0.35)
       - Spread (density 0.34)
     * - setup, SS
       - +28.4 ps
       - +44.9 ps
     * - hold, SS
       - +13.5 ps
       - +9.8 ps
     * - hold, FF (worst of both modes)
       - +2.4 ps
       - +4.4 ps

  One small input moved the top's setup by 16.5 ps and its hold at FF by 2.0 ps, and the worst setup
  path moved to ``l2_req_addr[37]``. With the earlier spread layout (density 0.36, +13.7 ps of setup)
  the grade's top setup has read from +28.4 to +44.9 ps over three layouts.
* **N4** (CI's time on an idle machine not measured for release 1.4): still open. The machine was never
  idle in this session, so CI's time is to be measured before the release run. Release 1.5's bench and
  mutants of the patched copy took 178 s and 653 s at four threads beside other runs; CI runs them in
  place of release 1.3's, whose tests they hold.
* **N5** (the router reading the north row's M7 wires up to 70% faster than sign-off): the cause is the
  network that each extraction builds, not the per-layer figures (``runs/spare_base.rst``, section
  Extraction of long wires). The base's routed ECO extracts as sign-off does; the released
  configurations keep their settings and digests.
* **M4** and **M5** stay listed as they are (``doc/design_review.rst``).
