========================================
L2 inputs: the ready and the fill valid
========================================

``l2_req_ready`` had been the start of the top's worst setup path in every run, from -24 ps to +33 ps,
and +15.2 ps in the whole run of commit 361b96b. The figures below are the sign-off command's, from
runs of ``signoff run signoff/l1d.toml --only corners,parasitics,slack,electrical`` on each layout
(``-D top=``), setup at SS with 5% OCV and 30 ps of uncertainty.

Cause
=====

The L2 inputs have a budget of 550 ps outside the block, are counted from the mean clock arrival at
the port registers, and cross the north slice row (about 190 um on M7) before they reach the spine.
The ready set the L2 arbiter's load, and the load was the enable of the payload's clock gate. A gate's
enable must settle ahead of the gate's own clock pin, which sits 107 ps ahead of the registers that
the gate drives, and the gate adds 51 ps of setup:

.. code-block:: text

   0.5500    0.9941 ^ input external delay
   0.0072    1.0013 ^ l2_req_ready (in)
   ...
   0.0112    1.1828 ^ u_l2_arb.u_payload_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
   0.0002    1.2790 ^ u_l2_arb.u_payload_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
  -0.0510    1.1980   library setup time
             0.0152   slack (MET)

The ready also drove the round robin's advance and each slice buffer's pop, and through them the
buffers' counts and credits. With the clock gate taken out of its path (layout r1), the ready ran to
the counts at +14.9 ps, and ``l2_fill_valid`` to the fill router's ready register at +1.9 ps. The fill
valid had the same form as the ready: through the push it set the enables of the fill router's two
entry gates (+42.5 ps in the run of record).

Fix
===

Both are RTL changes in the top (Trentonite-L1D specification, section L2 arbiter and fill router).

* The L2 arbiter has a skid register behind its round robin. The round robin takes a request whenever
  the skid register is empty, so its advance, the pops, counts and credits come from a register. The
  output register loads from the skid register or the round robin when it is empty or when the L2
  accepts. ``l2_req_ready`` selects the output register's source and sets the two valid flags, and
  nothing else. The payload's gate opens on ``skid_valid`` or any valid head, and the skid register's
  gate whenever it is empty.
* The fill router's entry at the write pointer is free while ``l2_fill_ready`` is 1, so that entry's
  gate opens on the registered ready alone, and ``l2_fill_valid`` only moves the pointer. The next
  ready is written as ``!(!send && (count == 2 || (count == 1 && push)))``, so the valid reaches it
  through two gates.

The valid/ready behaviour of both channels is unchanged (Trentonite-L1D interface, section L2 port):
``l2_req_valid`` and ``l2_fill_ready`` come from registers and a request holds its fields until it is
accepted. The skid register changes when a slice's request leaves its buffer, one request earlier
while the L2 holds the channel, and the bench runs of both levels pass with it. The whole run's
``equiv`` and ``rtl`` checks prove the routed netlist against the new RTL.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Worst path from ``l2_req_ready``
     - Worst path from ``l2_fill_valid``
     - Worst setup of the top
   * - 361b96b
     - run of record before this work
     - +15.2 ps, payload gate
     - +42.5 ps, fill entry gate
     - +15.2 ps
   * - r1
     - payload gate on registered state, ready as the payload's data select
     - +14.9 ps, slice buffer count
     - +1.9 ps, fill ready register
     - +1.9 ps
   * - r2
     - r1 with the L2 data pins spread (``runs/row_crossings.rst``)
     - -15.6 ps, slice buffer count
     - -9.5 ps, fill ready register
     - -15.6 ps
   * - r3
     - skid register, fill entry gates on the ready, handshake pins kept in place
     - +36.2 ps, output register
     - +90.2 ps, fill count
     - -4.0 ps (``lsu_ready``)
   * - r5
     - r3 with setup sizing and hold margin in the ECO stage
     - +36.2 ps, output register
     - +90.2 ps, fill count
     - +36.1 ps (``lsu_ready``)

In r2 the pin placer's order put the handshake pins at the west end of the spread, 80 um from the
arbiter, which cost 30 ps. From r3 on only the data pins are spread. The worst path of the top is now
inside the LSU ports, from a queue entry or read pointer through the request crossbar's issue to
``lsu_ready``. It met at +28 ps in the run of record and read -4.0 ps in r3, where weak gates were
left on it, and the ECO stage's setup sizing brings it to +36.1 ps (``runs/row_crossings.rst``, ECO
stage). The RTL of the LSU ports is unchanged.
