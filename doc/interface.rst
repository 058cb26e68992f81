==========================
Trentonite-L1D interface
==========================

Trentonite-L1D has four LSU request lanes on its west edge, four writeback
lanes on its east edge, one L2 port on its north edge, and an AHB-Lite slave
with the clocks, resets and scan on its south edge. The four LSU and writeback
lanes are packed into one vector per signal, and lane p uses bits
[p*W +: W] of a signal of lane width W. Signals are sampled at the rising
edge of their clock, and each output port is driven from a register.

The design behind these ports is described in Trentonite-L1D specification.
This document gives what the ports, the registers and the ordering rules must
show, and it is the reference for the testbench.


Top ports
=========

The budget is the delay outside the block, measured from the clock edge at the
port. For an input it is the latest arrival of the neighbour's signal, and for
an output it is the time that the neighbour needs before the next edge. The
minimum delay is 0 in both cases. Each port is assumed to be driven by a
``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 7 11 9 44

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - south
     -
     -
     - core clock, 1.0 GHz
   * - ``clk_fabric``
     - 1
     - in
     - south
     -
     -
     - fabric clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - south
     - none
     -
     - core reset, active low, asserted asynchronously
   * - ``rst_fabric_n``
     - 1
     - in
     - south
     - none
     -
     - fabric reset, active low, asserted asynchronously
   * - ``scan_en``
     - 1
     - in
     - south
     - both
     - 2.0 ns in ``shift``
     - scan shift enable and clock gate test enable, 0 in ``func``
   * - ``scan_in``
     - 40
     - in
     - south
     - both
     - 2.0 ns in ``shift``
     - scan chain inputs, chain n on bit n
   * - ``scan_out``
     - 40
     - out
     - south
     - both
     - 2.0 ns in ``shift``
     - scan chain outputs, chain n on bit n
   * - ``lsu_req_valid``
     - 4
     - in
     - west
     - core
     - 450 ps
     - lane holds a request
   * - ``lsu_req_op``
     - 8
     - in
     - west
     - core
     - 450 ps
     - 2 bits a lane: 0 load, 1 store, 2 acquire, 3 release
   * - ``lsu_req_addr``
     - 192
     - in
     - west
     - core
     - 450 ps
     - 48-bit byte address a lane, loads and stores
   * - ``lsu_req_wdata``
     - 512
     - in
     - west
     - core
     - 450 ps
     - 128-bit store data a lane
   * - ``lsu_req_mask``
     - 64
     - in
     - west
     - core
     - 450 ps
     - 16-bit store byte mask a lane
   * - ``lsu_req_tag``
     - 32
     - in
     - west
     - core
     - 450 ps
     - 8-bit load tag a lane, returned on ``wb_tag``
   * - ``lsu_req_ready``
     - 4
     - out
     - west
     - core
     - 400 ps
     - lane can take a request
   * - ``wb_valid``
     - 4
     - out
     - east
     - core
     - 400 ps
     - lane carries a load result
   * - ``wb_tag``
     - 32
     - out
     - east
     - core
     - 400 ps
     - tag of the load
   * - ``wb_data``
     - 512
     - out
     - east
     - core
     - 400 ps
     - the 16-byte word of the load
   * - ``l2_req_valid``
     - 1
     - out
     - north
     - core
     - 550 ps
     - L2 request present
   * - ``l2_req_write``
     - 1
     - out
     - north
     - core
     - 550 ps
     - 1 store, 0 line read
   * - ``l2_req_addr``
     - 48
     - out
     - north
     - core
     - 550 ps
     - word address of a store, line address of a line read
   * - ``l2_req_wdata``
     - 128
     - out
     - north
     - core
     - 550 ps
     - store data
   * - ``l2_req_mask``
     - 16
     - out
     - north
     - core
     - 550 ps
     - store byte mask
   * - ``l2_req_id``
     - 6
     - out
     - north
     - core
     - 550 ps
     - {slice, miss entry} of a line read, {slice, 000} of a store
   * - ``l2_req_ready``
     - 1
     - in
     - north
     - core
     - 550 ps
     - L2 takes the request
   * - ``l2_fill_valid``
     - 1
     - in
     - north
     - core
     - 550 ps
     - fill beat present
   * - ``l2_fill_id``
     - 6
     - in
     - north
     - core
     - 550 ps
     - ID of the line read that the beat answers
   * - ``l2_fill_data``
     - 256
     - in
     - north
     - core
     - 550 ps
     - 32 bytes of the line
   * - ``l2_fill_ready``
     - 1
     - out
     - north
     - core
     - 550 ps
     - cache takes the beat
   * - ``ahb_hsel``
     - 1
     - in
     - south
     - fabric
     - 2.0 ns
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - south
     - fabric
     - 2.0 ns
     - byte address in the 4 KB register window
   * - ``ahb_htrans``
     - 2
     - in
     - south
     - fabric
     - 2.0 ns
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - south
     - fabric
     - 2.0 ns
     - 1 write, 0 read
   * - ``ahb_hsize``
     - 3
     - in
     - south
     - fabric
     - 2.0 ns
     - transfer size, not checked
   * - ``ahb_hwdata``
     - 32
     - in
     - south
     - fabric
     - 2.0 ns
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - south
     - fabric
     - 2.0 ns
     - previous transfer has ended on the bus
   * - ``ahb_hreadyout``
     - 1
     - out
     - south
     - fabric
     - 2.0 ns
     - slave ends the data phase
   * - ``ahb_hrdata``
     - 32
     - out
     - south
     - fabric
     - 2.0 ns
     - read data
   * - ``ahb_hresp``
     - 1
     - out
     - south
     - fabric
     - 2.0 ns
     - 0 OKAY, 1 ERROR

The reset pins have no budget because they are synchronized inside the
block. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.


LSU request
===========

A request is accepted on lane p at a rising ``clk_core`` edge at which
``lsu_req_valid[p]`` and ``lsu_req_ready[p]`` are both 1. Nothing is taken in
any other cycle, so the LSU need not hold a refused request. ``lsu_req_ready``
is driven from a register and gives the "not full" of the lane's two-entry
queue. It does not depend on ``lsu_req_valid`` in the same cycle. A sample
sees it 0 on all lanes from the 4th ``clk_core`` edge after ``rst_core_n``
falls until it rises after the tag clear (section Resets), and while an
acquire waits at an epoch wrap for an unfinished sweep. The LSU need not share
``rst_core_n``, because ``lsu_req_ready`` alone decides what is taken.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Operation
     - Fields used
     - Effect
   * - load
     - address, tag
     - One writeback with the 16-byte word at address bits [47:4].
   * - store
     - address, data, mask
     - Byte i of the word at address bits [47:4] takes data bits
       [8i+7:8i] where mask bit i is 1. No writeback. A store with mask 0 is
       legal, changes nothing and is still sent to the L2.
   * - acquire
     - none
     - Adds one to the epoch, so that later loads see the L2 as it is after
       the acquire. No writeback.
   * - release
     - none
     - Holds all later grants until the stores granted before it are
       accepted on the L2 port. No writeback.

Address bits [3:0] are ignored, and fields that an operation does not use are
don't-care. The cache does not inspect the tag, so a tag may be reused. The LSU
must keep the tags of its outstanding loads on one lane distinct if it needs
to tell their writebacks apart.

The requests of one lane are granted in the order in which they were accepted,
because only the head of a lane's queue can be granted.


Writeback
=========

Each load gets one writeback on the lane that it came from. ``wb_valid[p]`` is
1 for one cycle with ``wb_tag`` and ``wb_data`` of that load, and a lane
carries at most one writeback a cycle. There is no ready, because the
register-file neighbour always takes it. Stores, acquires and releases get no
writeback. Writebacks of one lane may come in any order, and ``wb_tag`` tells
them apart. ``wb_tag`` and ``wb_data`` are don't-care while ``wb_valid`` is 0.


L2 port
=======

Request channel
---------------

A request is accepted at a rising edge at which ``l2_req_valid`` and
``l2_req_ready`` are both 1. ``l2_req_valid`` does not depend on
``l2_req_ready``, and once it is 1 the request holds its fields until it is
accepted. A core reset abandons the request.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Request
     - ``l2_req_write``, ``l2_req_id``
     - Fields
   * - store
     - 1, {slice, 000}
     - ``l2_req_addr`` is the byte address of the 16-byte word with bits
       [3:0] = 0. ``l2_req_wdata`` and ``l2_req_mask`` are the store's data
       and mask.
   * - line read
     - 0, {slice, miss entry}
     - ``l2_req_addr`` is the line address with bits [6:0] = 0.
       ``l2_req_wdata`` and ``l2_req_mask`` are don't-care.

The L2 performs the requests that it accepts in the order in which it accepts
them. A line read returns the line as the L2 holds it when the read is
performed. Other compute units may write the L2 at any time.

A slice has at most seven line reads outstanding, each with the ID of its miss
entry, so at most 56 of the 64 IDs are in use at once. An ID is used again
only after the four beats of its line have been accepted.

Fill return
-----------

A beat is accepted at a rising edge at which ``l2_fill_valid`` and
``l2_fill_ready`` are both 1. The L2 answers every line read with exactly one
line of four beats, all with the read's ID, in beat order and never
interleaved with the beats of another line. Idle cycles between the beats of a
line are allowed, and lines may come back in any order. Beat k carries line
bytes [32k+31:32k], with word 2k in ``l2_fill_data[127:0]`` and word 2k+1 in
``l2_fill_data[255:128]``.

``l2_fill_ready`` is driven from a register and does not depend on
``l2_fill_valid`` or ``l2_fill_id`` in the same cycle. It may be 0 in any
cycle. The L2 must hold a beat until it is accepted, and it must not send a
beat for an ID that has no outstanding line read.

The L2 neighbour shares ``rst_core_n``. From the fall of ``rst_core_n`` until
the core reset ends, the L2 takes no request and presents no beat. A transfer
outstanding on either channel at the fall is abandoned, and no beat is
returned for a line read that was accepted before the reset.


AHB-Lite slave
==============

Transfers
---------

The slave runs on ``clk_fabric``. A transfer is taken in its address phase,
at a rising edge at which ``ahb_hsel`` is 1, ``ahb_htrans[1]`` is 1
(NONSEQ or SEQ) and ``ahb_hready`` is 1. An IDLE or BUSY transfer gets an
OKAY response with no wait state. The word register is selected by
``ahb_haddr[11:2]``. Bits [1:0] and ``ahb_hsize`` are not checked, so each
access is taken as a 32-bit word. Write data is taken from ``ahb_hwdata`` in
the data phase.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Response
   * - read or write of ``CTRL`` or ``COUNTER_HOLD``
     - OKAY, no wait state
   * - read of ``STATUS``, ``WRAP_STALL``, ``HIT_LO``, ``HIT_HI``,
       ``MISS_LO`` or ``MISS_HI``
     - wait states while the read crosses to ``clk_core`` and back, then
       OKAY with the data
   * - core-register read while the core is in reset or in its tag clear
     - ERROR
   * - core-register read waiting when the core reset is asserted
     - ERROR
   * - write to a read-only or unmapped offset
     - ignored, OKAY, no wait state
   * - read of an unmapped offset
     - 0, OKAY, no wait state

The ERROR response takes two cycles. In the first ``ahb_hreadyout`` is 0 and
``ahb_hresp`` is 1, and in the second both are 1. ``ahb_hrdata`` is
don't-care with an ERROR. At 1.0 GHz and 250 MHz a lone ``STATUS`` or
``WRAP_STALL`` read takes 4 wait states and a counter read 5, or 6 when the
edges of the two clocks nearly coincide. One issued right behind another
core-register read can take one more. The count depends on the phase of the
two clocks, so the testbench must wait for ``ahb_hreadyout`` rather than count
cycles.

From the 3rd ``clk_fabric`` edge after ``rst_fabric_n`` falls until the slave
takes a transfer after the reset, it drives ``ahb_hreadyout`` 1, ``ahb_hresp``
0 and ``ahb_hrdata`` 0. It takes no transfer while ``rst_fabric_n`` is low. Its
master shares the fabric reset, so the bus is idle then.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 10 10 10 61

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - fabric
     - [0] ``ENABLE``, reset 1. With 0, all loads miss and nothing is
       installed. Other bits read 0.
   * - 0x004
     - ``STATUS``
     - RO
     - core
     - [7:0] current epoch, [8] sweep busy in any slice, [9] init done (all
       slices have cleared their tags). Other bits read 0.
   * - 0x008
     - ``COUNTER_HOLD``
     - RW
     - fabric
     - [0] ``HOLD``, reset 0 by the fabric reset and kept by the core reset.
       While ``HOLD`` is 1 the hit and miss counters do not count. Other bits
       read 0. Added in release 1.5.
   * - 0x020
     - ``WRAP_STALL``
     - RO
     - core
     - [31:0] number of ``clk_core`` cycles in which the request lanes were
       held not ready because an acquire at a lane's head waited at an epoch
       wrap for an unfinished sweep. Saturates at 0xFFFF_FFFF. Cleared by the
       core reset. Added in release 1.3.
   * - 0x010
     - ``HIT_LO``
     - RO
     - core
     - Low word of the 64-bit load hit counter. The read also latches the
       high word.
   * - 0x014
     - ``HIT_HI``
     - RO
     - core
     - High word latched by the last ``HIT_LO`` read.
   * - 0x018
     - ``MISS_LO``
     - RO
     - core
     - Low word of the 64-bit load miss counter. The read also latches the
       high word.
   * - 0x01C
     - ``MISS_HI``
     - RO
     - core
     - High word latched by the last ``MISS_LO`` read.

The table lists ``WRAP_STALL`` ahead of the counters because it answers
like ``STATUS``. Before release 1.3 offset 0x020 was unmapped and read 0 with
no wait state, and before release 1.5 the same held for offset 0x008, where a
write was ignored.

``COUNTER_HOLD`` is written and read like ``CTRL``. Its write data is
``ahb_hwdata[0]``, and the write takes effect at the ``clk_fabric`` edge that
ends its data phase. A read of ``COUNTER_HOLD`` in the data phase of a write to
it returns the value being written.

The 1.1 GHz speed grade (configurations ``l1d_slice_1100`` and ``l1d_1100``)
does not carry ``COUNTER_HOLD``. On that grade offset 0x008 is unmapped, reads
0 and ignores writes, and the counters always count.

Any other offset in the 4 KB window is unmapped. Because a read during the
tag clear ends with ERROR, a ``STATUS`` read that ends with OKAY always shows
init done as 1.

Counters
--------

The hit counter counts loads answered from a line. The miss counter counts
loads that took or joined a miss entry, including loads that found a parity
error and all loads while ``ENABLE`` is 0. Each load is counted once, in one
of the two. Both counters are 64 bits wide, add 0 to 8 a cycle (one event per
slice) and are cleared by the core reset. While ``HOLD`` is 1 neither counter
counts, as given in section Counter hold.

A ``HIT_LO`` read samples the whole counter in one ``clk_core`` cycle during
the read. It returns the low word and latches the high word of the same
sample, so the pair cannot tear across a carry. The sample includes every
counted load whose writeback was sampled before the read's address phase. The
latched high words are cleared by the core reset, and ``HIT_HI`` and
``MISS_HI`` read 0 until the next read of their low word. The same holds for
the miss counter.

Counter hold
------------

``HOLD`` stops both counters, so that software can read the hit and the miss
counter of one instant. ``HOLD`` is synchronized to ``clk_core`` by a two-flop
synchronizer, and the counters then add 0 in place of each cycle's events.
Their carries still settle, so a read during a hold returns a settled value.
``WRAP_STALL`` is not held.

Each load is counted or not according to the value of ``HOLD`` at one instant
between its acceptance and its writeback, which the ports do not show. The
interface therefore gives the effect per load in port events, with two bounds
for each write that changes ``HOLD``. The bounds are ``clk_core`` edges counted
from the ``clk_fabric`` edge that ends the write's data phase, edge 1 being the
first rising ``clk_core`` edge after it and edge 0 the last one at or before
it. A load's acceptance is the edge at which ``lsu_req_valid`` and
``lsu_req_ready`` are both 1 on its lane, and its writeback is the edge at
which its ``wb_valid`` is sampled as 1, 8 edges later on a hit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Bound
     - Edge
     - Loads that it covers
   * - earlier
     - 4
     - A load written back before this edge (at edge 3 or before) is
       counted or not by the value of ``HOLD`` from before the write.
   * - later
     - -4
     - A load accepted after this edge (at edge -3 or later) is counted or
       not by the written value.

The bounds are the same for a write of 1 and a write of 0. They cover the
synchronizer, whose first stage takes the new value at edge 1 or edge 2, and
the event pipeline. A load's event leaves its slice at least 5 edges after its
acceptance and at least 3 edges before its writeback, and the counters apply
the new value to the events that leave the slices at edge 2 or later, to
those of edge 1 when the synchronizer takes the value at edge 1, and never to
those of edge 0 or before. The later bound lies before the earlier one because
no load is written back sooner than 8 edges after its acceptance, so no load
falls under both.

A fabric reset that clears ``HOLD`` acts as a write of 0 whose data phase ends
at the ``clk_fabric`` edge at which the fabric registers reset. The rules
below take a write of 1 to be one made while ``HOLD`` is 0 and a write of 0
one made while ``HOLD`` is 1. A write that leaves ``HOLD`` as it is changes
nothing.

* A load written back by the end of the data phase of a write of 1 is
  counted, provided that it was accepted after the later bound of the write
  of 0 before it, if there was one.
* A load accepted after the later bound of a write of 1 and written back
  before the earlier bound of the next write of 0 is not counted.
* A load accepted after the later bound of a write of 0 and written back
  before the earlier bound of the next write of 1 is counted.
* Any other load may be counted or not, and counter reads are bounded by both
  cases.

Two ``HIT_LO`` reads that both end with OKAY return the same value and latch
the same high word when ``HOLD`` is 1 from a write ahead of the first read,
neither a write of 0 to ``HOLD`` nor a fabric reset comes between that write
and the end of the second read, and no core reset comes between the two
reads. The same holds for two ``MISS_LO`` reads. The write may end its data
phase at the very edge that samples the first read's address phase, because
the hold is in effect and the carries have settled before that read samples
the counter. A core reset keeps ``HOLD`` and clears the counters, so that
reads after it return the cleared value until ``HOLD`` is written 0.

Wrap stall count
----------------

``WRAP_STALL`` counts the cycles in which ``lsu_req_ready`` is held at 0 on
every lane for an epoch wrap. A cycle counts when the head of some lane is an
acquire that waits because the epoch would enter a half whose sweep has not
finished in every slice. ``lsu_req_ready`` is driven from a register that
looks one cycle ahead at the same condition, so the counted cycles are exactly
those in which it is 0 on all lanes for the wrap. A sweep that is still busy
while no acquire waits at a lane head counts nothing, even at epoch 127 or 255.

A ``WRAP_STALL`` read has the responses, wait states and ERROR cases of a
``STATUS`` read. It returns the count sampled in one ``clk_core`` cycle during
the read. The count stops at 0xFFFF_FFFF and is cleared by the core reset. A
fabric reset alone leaves it as it is.


Slice ports
===========

All slice ports are on the south edge of the slice, which faces the spine. The
slice clock pin is at the middle of that edge. Each slice output is driven
from a register. The ``req_`` inputs come from the top's per-port request bus
registers through the 4:1 select at the slice's spine stop, which makes the
request link the one link between the levels that passes through logic. The
slice port budgets are derived from the top's placed timing and kept with the
slice's constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Group
     - Ports
     - Meaning
   * - clock, reset, scan
     - ``clk_core``, ``rst_n``, ``scan_en`` in, ``scan_in[3:0]`` in,
       ``scan_out[3:0]`` out
     - ``rst_n`` is the top's synchronized core reset, used synchronously.
       Slice chain c is top chain 4s+c for slice s.
   * - ``req_``
     - ``req_valid``, ``req_op`` (0 load, 1 store), ``req_addr[40:0]``,
       ``req_wdata[127:0]``, ``req_mask[15:0]``, ``req_port[1:0]``,
       ``req_tag[7:0]`` in, ``req_credit`` out
     - One request a cycle at most, sent only against a credit. The slice
       input buffer holds 6 entries, and ``req_credit`` pulses one edge after
       an entry leaves for the tag stage.
   * - ``rsp_``
     - ``rsp_valid``, ``rsp_port[1:0]``, ``rsp_tag[7:0]``,
       ``rsp_data[127:0]`` out, ``rsp_credit`` in
     - One load result a cycle at most, sent only against a credit, from the
       slice response register. The response crossbar holds 6 entries for
       each slice.
   * - ``mreq_``
     - ``mreq_valid``, ``mreq_write``, ``mreq_addr[40:0]``,
       ``mreq_wdata[127:0]``, ``mreq_mask[15:0]``, ``mreq_id[2:0]`` out,
       ``mreq_credit`` in
     - Stores and line reads in the slice's tag-stage order. The address is
       the slice address, with word 0 for a line read, and the ID is the miss
       entry. The L2 arbiter holds 2 entries for each slice.
   * - ``fill_``
     - ``fill_valid``, ``fill_id[2:0]``, ``fill_data[255:0]`` in,
       ``fill_credit`` out
     - Fill beats for the slice, the ID being the miss entry. The slice holds
       4 beats.
   * - epoch and sweep
     - ``epoch_current[7:0]``, ``sweep_start``, ``sweep_half`` in,
       ``sweep_done`` out
     - Current epoch, and a one-cycle sweep command naming the half to clear
       (0 for epochs 0 to 127, 1 for 128 to 255). ``sweep_done`` is 1 when the
       slice has no sweep to finish, and after reset.
   * - ``evt_``
     - ``evt_hit``, ``evt_miss`` out
     - One-cycle pulses, at most one of each a cycle, for loads.
   * - ``cfg_``
     - ``cfg_enable`` in
     - ``CTRL.ENABLE`` after synchronization.

A receiver gives its initial credits after its reset ends, and the slice only
after its tag clear, as one pulse per buffer entry, one a cycle. Sender
credit counters reset to 0.


Resets
======

Each reset pin is asserted asynchronously and released into its domain by
a two-flop synchronizer. Either reset may be asserted at any time, alone or
with the other.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After it ends
   * - core alone
     - All ``clk_core`` registers clear, among them the port queues, the
       crossbars, the slices with their miss and store queues, the counters
       and the epoch (to 0).
       ``lsu_req_ready``, ``wb_valid``, ``l2_req_valid`` and
       ``l2_fill_ready`` are 0 from the edges given below. Loads in flight
       get no writeback, and stores not yet accepted on the L2 port are
       lost. Core-register reads end with
       ERROR. ``CTRL`` and ``COUNTER_HOLD`` keep their values.
     - Each slice writes zero words to all 32 sets of its four tag macros in
       32 cycles, then gives its credits. ``lsu_req_ready`` rises when all
       slices have given their request credits. Core-register reads end with
       ERROR until the tag clear is done.
   * - fabric alone
     - The AHB slave, ``CTRL`` and ``COUNTER_HOLD`` reset at the edge given
       below. From then the slave drives its outputs as given in section
       Transfers, and it takes no transfer. The core half of a pending read
       handshake is cleared. Core traffic goes on.
     - ``ENABLE`` is 1 and reaches the slices through the synchronizer.
       ``HOLD`` is 0, and the counters count again as given in section
       Counter hold. The slave takes transfers again as given below.
   * - both
     - Both of the above.
     - Both of the above, independently of the order in which the two resets
       end.

The core reset passes a two-flop synchronizer and one fan-out register stage,
which has the same depth for the slices and the top's units. The registers
that drive ``lsu_req_ready`` and ``l2_fill_ready`` also take the synchronizer's
output, so they reset one edge ahead of the queues behind them. The fabric reset
passes a two-flop synchronizer. Edges are counted from the change of the pin,
the first rising edge after it being edge 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin change
     - Effect at the ports
   * - ``rst_core_n`` falls
     - ``lsu_req_ready`` and ``l2_fill_ready`` take their reset value at the
       3rd ``clk_core`` edge, and ``wb_valid`` and ``l2_req_valid`` at the
       4th. A sample at the edge at which an output takes its reset value
       still sees the old value, so a request or a beat can still be taken at
       the 3rd edge, and none is taken at the 4th or later while the core
       reset lasts.
   * - ``rst_core_n`` rises
     - The tag clear runs, then the slices give their credits.
       ``lsu_req_ready`` is 1 after the 45th ``clk_core`` edge, or the 46th
       when the rise comes too close to an edge to be sampled at it, so the
       first request can be accepted one edge later. ``l2_fill_ready`` is 0 up
       to and including the 4th edge and can be 1 from the 5th.
   * - ``rst_fabric_n`` falls
     - The ``clk_fabric`` registers reset at the 3rd ``clk_fabric`` edge.
   * - ``rst_fabric_n`` rises
     - The master must not start a transfer at the first two ``clk_fabric``
       edges after the rise. It shares the fabric reset. The slave takes each
       transfer sampled at the 3rd edge or later.

Each reset must be held low for at least 20 ns, which is 20 ``clk_core``
cycles and 5 ``clk_fabric`` cycles. A pulse of that length is seen low at no
fewer than 4 consecutive ``clk_fabric`` edges and 19 ``clk_core`` edges. The
core logic needs 4 ``clk_core`` cycles of it and the fabric logic
3 ``clk_fabric`` cycles (12 ns). Each half of each crossing handshake clears,
and the fabric side sees a core reset and ends a waiting read with ERROR,
after about 16 ns. All three fit within the 20 ns.

A core-register read that is waiting when ``rst_core_n`` falls ends within
6 ``clk_fabric`` cycles of the fall, counting 3 cycles for the fabric side's
synchronizer, 1 to register the result and 2 for the ERROR response. It ends
with ERROR, or with OKAY and a value sampled before the reset if the answer
had already crossed. A core-register read sampled 3 ``clk_fabric`` cycles or
more after ``lsu_req_ready`` has risen ends with OKAY, unless another core
reset intervenes.

The first access after a reset is the first one that the ports allow. On the
LSU lanes that is the first cycle in which ``lsu_req_ready`` is 1, and on the
AHB bus it is given in the table above.


Ordering and outcomes
=====================

Rules
-----

The outcomes below follow from these rules.

1. The requests of one lane are granted in the order in which they were
   accepted. A slice is granted at most one request a cycle, by round robin
   over the four lane heads. A lane head waiting for a slice is granted before
   any other lane is granted that slice twice.
2. The requests granted to one slice take effect in their grant order, which
   is the slice's order. Stores and line reads of one slice reach the L2 in
   that order.
3. A load returns, for each byte, a value that the byte held in the L2 or that
   a store of this cache wrote to it. The value is no older than that of the
   latest store of this cache to the byte that precedes the load in its
   slice's order, where "older" is taken in the order in which the L2 performs
   writes to the byte.
4. A load granted after an acquire returns, for each byte, the L2's value at
   some time after the acquire's grant, or the value of a store of this cache
   granted after the acquire and before the load.
5. Without an acquire, a load may return a value older than the L2's present
   value, because the cache does not see other compute units' writes.
6. After a release is granted, no request on any lane is granted until every
   store granted up to and including the release's cycle has been accepted on
   the L2 port.
7. Requests granted in the same cycle as an acquire or a release are ordered
   before it.

Order table
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - load after store, same lane, same address
     - The load returns the stored bytes, unless another compute unit has
       since written them.
   * - load then store, same address, any lanes
     - The load returns the bytes from before the store.
   * - two lanes, same slice, same cycle
     - They are granted in two cycles in round-robin order, and each result
       is consistent with that order.
   * - two loads to one line from two lanes in one cycle
     - Both return the same line data. If the line is absent, the second
       joins the first's miss entry and one line read is sent, unless the
       slice's epoch changes between their lookups or ``ENABLE`` is 0, when
       each takes an entry of its own. The line is not installed in two
       ways.
   * - store and load to one address from two lanes in one cycle
     - They are granted in round-robin order. The load returns the stored
       bytes if the store was granted first, and the bytes from before the
       store otherwise.
   * - two stores to one address
     - They reach the L2 in grant order, and later loads return the bytes of
       the later one.
   * - load right after a store hit to the same word
     - The slice leaves one tag cycle idle after the store, and the load reads
       the merged word.
   * - load to a line being filled
     - The load waits before the tag stage until the tag write can be read.
       It then hits the installed line, or misses and takes an entry of its
       own if the fill installs nothing.
   * - store to a line with an open miss
     - The entry is marked "no install" and the line is not installed from
       it. Loads already waiting on the entry return the line without the
       store. Later loads take a new entry, whose line read follows the store
       at the L2, and return the stored bytes.
   * - load that finds a parity error
     - All matching ways are invalidated, the load becomes a miss, returns
       the line from the L2 and is counted as a miss.
   * - store that finds a parity error
     - All matching ways are invalidated, nothing is merged, and the store
       goes to the L2.
   * - full miss queue
     - It cannot occur, because the six response credits of a slice keep at
       most seven entries in use.
   * - full store queue with ``l2_req_ready`` low
     - The store waits before the tag stage, and requests behind it in the
       slice wait with it. Other slices go on.
   * - requests granted in the acquire's cycle
     - They are ordered before the acquire.
   * - load in flight across an acquire
     - It may hit a line of the old epoch or of the new one, or miss.
   * - load granted after an acquire
     - It returns, for each byte, the L2's value at some time after the
       acquire's grant, or the value of a store of this cache granted after
       the acquire and before the load.
   * - acquire and release in one cycle
     - Both may be granted in one cycle, and their order is free because the
       outcomes agree.
       Requests granted in that cycle come before both. The epoch goes up by
       one, and later grants wait for the release's stores.
   * - two acquires in one cycle
     - One is granted and the other in a later cycle, in either order. The
       epoch goes up by one at each. Requests granted between them are after
       the first and before the second.
   * - acquire at wrap with an unfinished sweep
     - The acquire waits at its lane head, and ``lsu_req_ready`` falls on all
       lanes until it is granted. Requests already queued on other lanes may
       be granted meanwhile and are ordered before it. The sweep then finishes
       on idle tag cycles, and the acquire is granted.
   * - stores from one lane to two slices, no release between
     - They may reach the L2 in either order.
   * - store, release, then any request
     - The store is accepted on the L2 port before the later request is
       granted.
   * - release while ``l2_req_ready`` is low
     - No request is granted on any lane until the earlier stores have been
       accepted. The lane queues fill and ``lsu_req_ready`` falls.
   * - fill answers and hits competing for the response register
     - Each load gets its one writeback, since each took a response credit
       before its tag stage. Their order is free.
   * - responses of one lane from two slices
     - One writeback a cycle on the lane, by round robin over the slices. The
       other waits in the response crossbar, and the order is free.
   * - two loads with the same tag on one lane
     - Both writebacks carry that tag, in either order.
   * - sweep and requests to the same set
     - Fills and requests take tag cycles before the sweep. The sweep clears
       only lines whose epoch lies in the other half, not a line of the
       current epoch.
   * - AHB read of a counter during a burst of events
     - The pair of words is the counter at one ``clk_core`` cycle during the
       read, not torn. It includes each counted load whose writeback was
       sampled before the address phase, and two reads with no core reset
       between them do not go down.
   * - ``CTRL`` write while loads are in flight
     - Each load is handled wholly as enabled or as disabled, and its data is
       correct either way. The new ``ENABLE`` acts in all slices within 8
       ``clk_core`` cycles of the ``clk_fabric`` edge that ends the write's
       data phase. With edges counted from that edge as in section Counter
       hold, a load accepted at edge 7 or later is handled with the new value,
       and a load written back at edge 0 or before with the old.
   * - core reset with requests in flight
     - Loads in flight get no writeback, stores not yet accepted on the L2
       port are lost, and transfers on the L2 port are abandoned.

The ordering rules of the request crossbar and the slice are model checked as
described in Model check of the ordering and replay rules.
