===========
Release 1.4
===========

Release 1.4 adds the 1.1 GHz speed grade beside the 1.0 GHz product: release 1.3's function closed at
909 ps in release 1.2's die, floorplan, layers and signal pins, with its own slice (``l1d_slice_1100``)
and top (``l1d_1100``). The 1.0 GHz product is rebuilt as released and checked against its digests.
The grade's trial, attempts and closure are recorded in ``runs/speed_grade_1100.rst``.

Release 1.4 is commit ``9429def``. The commits after it change records and two analysis scripts that
``make signoff`` does not run.

Release run
===========

A clean clone of commit ``9429def`` in a new folder, with ``build`` linked to an empty folder under
``/var/cache``, ran ``make signoff SIGNOFF_FLAGS=--release`` end to end. It started at 18:14:17 UTC and
ended at 21:33:15 UTC, a wall time of 11,938 s (3 h 19 min), with exit status 0. The CI run of
the same commit ran beside it at the lowest priority for its first 40 minutes. The run laid out every
level of both products from committed files in about 20 minutes, gave the five verdicts below, and ran
the own checks of both products, the release digests and the ECO's checks. All seven DEFs and the
routed netlists of both tops equal those of the working build byte for byte.

.. code-block:: text

   RELEASE DIGEST PASS build/l1d_eco/final/l1d.def 3e79dfdbd79fe74a25d099c59d56b535f24dce8b33975476dc0184ae84f411ba
   ECO START PASS l1d.def 9f07cfeb00de39be33fd96f7c3ee2458679976cc09b88aa7109805a947cd22f0
   SIGNOFF PASS l1d_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS l1d_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RULE CHECK l1d_slice PASS / RULE CHECK l1d PASS / SHARE CHECK PASS (each product)
   CLOCK TREE l1d_slice SS PASS / CLOCK TREE l1d SS PASS / FF likewise (each product)
   SCAN SHIFT PASS l1d_slice / SCAN SHIFT PASS l1d / RESET X PASS l1d_slice / RESET X PASS l1d (each product)
   FLAT TIMING PASS (each product) / MODEL CHECK slow, typical, fast PASS (each product)
   SDC CHECK PASS l1d_func: worst setup slack at SS 53.374 ps resolved against 53.374 ps original (+0.000)
   SDC CHECK PASS l1d_func: worst setup slack at SS 28.354 ps resolved against 28.354 ps original (+0.000)
   RELEASE DIGEST FAULT PASS: the check refused a DEF with one planted line
   ECO START FAULT PASS: the check refused a DEF with one planted line
   WRAP STALL SATURATION PASS rtl / netlist build/l1d_eco/synth/l1d.v / netlist build/l1d_eco/final/l1d.v

(Excerpt of the run's log, lines joined with ``/``; the second ``SDC CHECK`` line is the grade's top.
Every planted fault of the own checks was refused; the fault runs print FAIL lines for the faults they
plant, such as ``RELEASE DIGEST FAIL`` on the planted copy and ``MODEL CHECK fast FAIL``, and pass.)

Worst paths
===========

The worst setup path at SS and the worst hold paths at FF of each grade level, from the release run's
``timing/MODE/CORNER`` reports (times in ns), and the worst flat paths at 909 ps (times in ps). The flat
paths come from ``flow/scripts/flat_worst_path.sh`` on the working build's sign-off folders of the same
layouts (the slice's whole run and the top's run of its slack checks), since the script was given its
constraints argument after the release commit; the release run's own flat timing gave the same worst
slacks.

.. code-block:: text

   l1d_slice_1100, setup at SS
   Startpoint: req_tag[4] (input port clocked by clk_core)
   Endpoint: u_in.g_entry[1].tag[4]$_DFF_P_
                                           0.9851   data required time
                                          -0.9273   data arrival time
                                           0.0579   slack (MET)

   l1d_slice_1100, hold at FF
   Startpoint: u_store.g_entry[9].wdata[95]$_DFF_P_
   Endpoint: u_store.g_entry[5].wdata[95]$_DFF_P_
                                           0.1279   data required time
                                          -0.1332   data arrival time
                                           0.0053   slack (MET)

   l1d_1100, setup at SS
   Startpoint: l2_req_ready (input port clocked by clk_core)
   Endpoint: u_l2_arb.l2_req_id[1]$_DFFE_PP_
                                 0.4999    0.9714 v input external delay
                                           1.2634   data required time
                                          -1.2351   data arrival time
                                           0.0284   slack (MET)

   l1d_1100, hold at FF, func
   Startpoint: lsu_req_wdata[165] (input port clocked by clk_core)
   Endpoint: gen_port[1].u_lsu_port.gen_entry[1].stored_wdata[37]$_DFF_P_
                                           0.2996   data required time
                                          -0.3063   data arrival time
                                           0.0067   slack (MET)

   l1d_1100, hold at FF, shift
   Startpoint: scan_in[37] (input port clocked by clk_core)
   Endpoint: u_rsp_xbar.gen_buffer[5].gen_entry[1].stored_data[67]$_DFF_P_
                                           0.3021   data required time
                                          -0.3045   data arrival time
                                           0.0024   slack (MET)

   flat at 909 ps, setup at SS, func
   FLAT func SS setup wns 28.8 tns 0.0
   Startpoint: l2_req_ready (input port clocked by clk_core)
   Endpoint: u_l2_arb.l2_req_id[1]$_DFFE_PP_
    499.9  970.9 v input external delay
          1263.4   data required time
         -1234.6   data arrival time
             28.8   slack (MET)

   flat at 909 ps, hold at FF, func
   FLAT func FF hold wns 5.3 tns 0.0
   Startpoint: u_slice_7/u_store.g_entry[9].wdata[95]$_DFF_P_
   Endpoint: u_slice_7/u_store.g_entry[5].wdata[95]$_DFF_P_
            289.1   data required time
           -294.3   data arrival time
              5.3   slack (MET)

The grade's picture
===================

.. image:: ../doc/images/l1d_1100_routed.png
   :width: 560

The grade's routed top, drawn by ``make -f tools/top.mk TOP_LEVEL=l1d_1100 picture`` and scaled to 560
pixels. Its floorplan and pins are the 1.0 GHz product's; the pink vertical wires over the north row are
the L2 nets on M7, among them the wire whose slew set the routed ECO's aim
(``runs/speed_grade_1100.rst``). The grade's slice is ``doc/images/l1d_slice_1100_routed.png``.

Open
====

* ``signoff/pending`` keeps the 1.0 GHz product's two misses of cell power (40.12 mW against 38.0 mW,
  and 0.24 mW over release 1.1). The grade's block takes 42.86 mW at TT (top 14.532 mW, each slice
  3.541 mW) and has no power bar.
* Hold at FF is +2.4 ps at the grade's top (the scan input ``scan_in[37]`` in the shift mode) and
  +5.3 ps in its slice and in flat timing; setup at SS is +28.4 ps at the top, on the ``l2_req_ready``
  cone that also limits the 1.0 GHz product.
* The router's own extraction reads the north row's L2 wires on M7 up to 70% faster than sign-off's;
  the grade's routed ECO aims at 180 ps of slew to cover it, which sized 43 drivers up and leaves 991
  pins over 180 ps by the router's reading, all under the 320 ps limit by sign-off's.
* The spread of the top's setup rests on one other layout, built before the slew fix (13.7 ps).
* The counter's saturation is reached only by its own bench, and two hand-made mutants of it survive
  the sign-off bench (finding M5); ``make eco-checks`` runs that bench in ``make signoff``.
* The global-route report's 8,904 gcells against the log's 9,116 edges (finding M4) is listed, not
  explained.
* CI passed on commit ``9429def`` in 2,855 s, run at the lowest priority beside the release run;
  its time on an idle machine was not measured in this release (934 s for release 1.3, and the grade's
  lock and design checks add under a minute).
