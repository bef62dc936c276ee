===================================
Shimmy-ILV interface specification
===================================

The slice is seen from outside as four request lanes and four load lanes
toward the vector unit, eight memory channels toward the channel
controllers, and a register port. This document gives everything that can be
observed at those ports, so that a testbench and a reference model can be
written from it alone. The design behind it is in the Shimmy-ILV
specification.

Ports
=====

Multi-lane buses are packed with lane or channel 0 in the low bits, so lane
*l* of ``req_addr`` is ``req_addr[48*l +: 48]``. Valids, readies and
``reg_ack`` take their reset values as soon as their reset asserts, and the
other outputs at the first edge of their clock in reset. All hold them until
the port's logic has left reset. "Clamped" means 0 whenever the clamps are
closed, which includes the state after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 909 ps, or 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - clk
     -
     - Core reset, active low, asserts asynchronously
   * - ``req_valid``
     - in
     - 4
     - clk
     -
     - A load request is offered on lane *l*
   * - ``req_ready``
     - out
     - 4
     - clk
     - 0
     - Lane *l* takes a request at this edge
   * - ``req_addr``
     - in
     - 4 x 48
     - clk
     -
     - Element address of the request (64-bit elements)
   * - ``load_valid``
     - out
     - 4
     - clk
     - 0
     - Load data is offered on lane *l*
   * - ``load_ready``
     - in
     - 4
     - clk
     -
     - The register file takes the data at this edge
   * - ``load_data``
     - out
     - 4 x 64
     - clk
     - undefined
     - Data of the oldest undelivered load of lane *l*
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     -
     - Register port reset, active low, asserts asynchronously
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     -
     - Access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 0
     - Access done, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     -
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - reg_clk
     -
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     -
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 0
     - Read data, valid while ``reg_ack`` is high after a read, 0 after a
       write
   * - ``scan_en``
     - in
     - 1
     - clk
     -
     - Scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - clk
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - undefined
     - Scan chain outputs, not meaningful in functional use
   * - ``mem_req_valid``
     - out
     - 8
     - clk
     - 0
     - A request is offered on channel *c*, clamped for channels 4 to 7
   * - ``mem_req_ready``
     - in
     - 8
     - clk
     -
     - Channel *c* takes the request at this edge
   * - ``mem_req_row``
     - out
     - 8 x 32
     - clk
     - undefined, clamped
     - Row address in the bank of channel *c*
   * - ``mem_req_tag``
     - out
     - 8 x 9
     - clk
     - undefined, clamped
     - Tag ``{lane[1:0], slot[6:0]}`` of the load
   * - ``mem_rsp_valid``
     - in
     - 8
     - clk
     -
     - A return is offered on channel *c*
   * - ``mem_rsp_ready``
     - out
     - 8
     - clk
     - 0
     - Channel *c*'s return is taken at this edge, clamped for channels 4
       to 7
   * - ``mem_rsp_data``
     - in
     - 8 x 64
     - clk
     -
     - Returned channel word
   * - ``mem_rsp_tag``
     - in
     - 8 x 9
     - clk
     -
     - Tag of the returned load

The top has one parameter, ``RETURN_DEPTH`` (default 3, legal 2 to 6), which
changes timing and throughput but nothing else that the ports show. The
layout is built at the default.

Handshakes
==========

Every valid/ready pair follows the same rules, in both directions.

* A transfer happens at a rising ``clk`` edge at which valid and ready are
  both high.
* Valid must not depend combinationally on ready.
* Once valid is high it stays high, with its data unchanged, until the
  transfer. The slice's own valids are withdrawn only by a core reset, and a
  sender's may be withdrawn only by a reset of that sender together with the
  slice.
* Ready may rise and fall at any time without a transfer.
* The data that goes with a valid (``load_data``, ``mem_req_row``,
  ``mem_req_tag``) is undefined while that valid is low, even where the
  clamps are open.

No transfer completes on any port while the reset of its domain is asserted.
The slice forces its valids and readies low as soon as ``rst_n`` falls,
without waiting for a clock edge.

Loads
=====

Address mapping
---------------

Bits [47:35] of ``req_addr`` must be equal for every load in flight, since
they select the slice upstream. The element address *a* is read as a
polynomial over GF(2), in which bit *i* is the coefficient of x^i.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Mode
     - Bank
     - Row
   * - Eight banks
     - *a* mod (x^3 + x + 1), banks 0 to 7
     - ``a[34:3]``
   * - Four banks
     - *a* mod (x^2 + x + 1), banks 0 to 3
     - ``a[33:2]``

Every bit of *a* enters the bank, and bits [47:35] do not enter the row. With
bits [47:35] fixed, the mapping is one to one in eight-bank mode. In four-bank
mode bit 34 enters the bank but not the row, and x^34 is x modulo Q, so the
addresses ``a`` and ``a ^ (1 << 34) ^ 2`` read the same channel word.

Examples in eight-bank mode, with bits [47:35] zero:

.. list-table::
   :header-rows: 1

   * - Address
     - Bank
     - Row
   * - 0x0 to 0x7
     - 0 to 7
     - 0
   * - 0x8
     - 3
     - 1
   * - 0x9
     - 2
     - 1
   * - 0x1000
     - 7
     - 0x200

Requests and data
-----------------

A load accepted on lane *l* takes the next slot of that lane, starting from
0 after a core reset and counting 0, 1, ..., 127, 0, and so on. A load is
outstanding from its slot allocation until its word is launched from the
reorder buffer into the two-entry output register, and at most 128 loads of
one lane are outstanding. A slot is therefore reused as soon as the earlier
load with that tag has been launched, which can be before that load is
delivered, because its return has already been taken. The output register
and the read in flight together hold at most two words, so with the two-entry
skid buffer a lane holds at most 132 loads that it has accepted and not yet
delivered. Its tag is
``{l, slot}``. The slice sends
one channel request per load, on channel *bank(a)*, with ``mem_req_row`` =
*row(a)* and that tag. It never merges loads, even of the same address.

The channel controller returns each tag exactly once, on the channel that
issued it, with the 64-bit word stored at (bank, row) in that channel. Returns
may come in any order, within a channel and across channels. Lane *l* then
delivers its loads on ``load_data`` in the order it accepted them, each with
the data returned for its tag. There is no order between lanes.

Latency
-------

Latency is counted in ``clk`` edges between two handshake edges. For a load
whose ``req`` handshake is at edge *n* and whose ``mem_req`` handshake is at
edge *n + L*, the request latency is *L*. For a load whose ``mem_rsp``
handshake is at edge *m* and whose ``load`` handshake is at edge *m + R*, the
return latency is *R*. Both are measured without contention: no other load in
flight in the slice, every ready high, and for the return latency the load is
the oldest of its lane. The specification's limit is 7 for each.

Throughput
----------

In eight-bank mode the slice sustains four loads per cycle on strides that the
hash spreads over all banks. The measure is the strided workload. The bench
uses strides 1, 3, 5, 7, 9 and 13, numbered 0 to 5 in that order. Lane *l*
starts at a random base, and its stream is six segments of 360 loads, segment
*s* at stride (*l* + *s*) mod 6 of that list and starting 0x1_0000 above the
previous one. Every channel returns each request 100 cycles after taking it,
and ``load_ready`` is always high. Loads per cycle is the number of loads
delivered over all lanes, divided by the cycles of a window that starts after
the pipeline has filled. The window is 1,600 cycles from cycle 300. The
specification's minimum is 3.6.

Back-pressure
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - What back-pressure does
   * - ``req``
     - ``req_ready`` falls when the lane's skid buffer is full. That happens
       when the oldest request's bank queue in the lane is full, when the
       lane has 128 loads outstanding, during a mode change or BIST, and
       during a core reset. A request waits with its valid high for as long as
       it takes.
   * - ``load``
     - ``load_ready`` low stalls only that lane's delivery. Returns for the
       lane are still taken, so the channels and other lanes keep moving
       until the lane runs out of slots and its ``req_ready`` falls.
   * - ``mem_req``
     - ``mem_req_ready`` low holds the channel's request. The bank queue
       behind it holds 128 requests, after which that bank takes no more, and
       a lane whose oldest request is for that bank stops once its queue for
       the bank is full. Other banks go on.
   * - ``mem_rsp``
     - ``mem_rsp_ready`` falls when the channel's return buffer could be full
       at the next edge. The return buffers always drain, because the
       reorder buffer takes every return whose tag is outstanding.
   * - Register port
     - No back-pressure beyond the four-phase handshake.

Register port
=============

Protocol
--------

The register port runs a four-phase handshake on ``reg_clk``.

1. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four stable until ``reg_ack`` rises.
2. The slice performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the value and stays stable while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The slice drops ``reg_ack``. The master may raise ``reg_req`` for the
   next access once it has seen ``reg_ack`` low.

An access that needs no switch (any read, and every write except those below)
is acknowledged within 8 ``reg_clk`` cycles of ``reg_req`` rising. A write that
changes ``CTRL.EIGHT_BANKS``, and a write of 1 to ``BIST.START``, is
acknowledged only after the slice has stopped taking requests, delivered
every outstanding load and finished the switch or the BIST run. Its time
depends on the loads outstanding and on ``load_ready``, so it has no upper
bound that the slice can promise. ``reg_ack`` rises only for the access whose
``reg_req`` is high, and is low while ``reg_rst_n`` is asserted.

Register map
------------

``reg_addr`` is a word address. Reads of other addresses return 0, writes to
them and to read-only registers are ignored, and bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - [0] EIGHT_BANKS, reset 0. A write that changes it switches the mode
       before the acknowledge. A write of the current value is acknowledged
       at once and changes nothing.
   * - 0x01
     - BIST
     - W, reads 0
     - [0] START. Writing 1 drains the slice, runs March C- on every clocked
       SRAM and empties the bank queues before the acknowledge. Writing 0
       does nothing.
   * - 0x02
     - STATUS
     - RO
     - [0] EIGHT_BANKS, [1] CLAMPS_CLOSED, [2] REGION_CLOCK_ON,
       [3] BIST_DONE, [4] IDLE (no request in the lanes and every accepted
       load delivered). Reads 0x12 after a core reset with no traffic.
   * - 0x03
     - BIST_PASS
     - RO
     - [7:0] bank queue SRAMs 0 to 7, [11:8] reorder buffer SRAMs of lanes 0
       to 3. A bit is 1 only after a clean run of that SRAM, and 0 after a
       core reset, after a failing run, and for banks 4 to 7 whenever the
       region is off and after it wakes, until their next clean run.
   * - 0x04
     - DROPPED
     - RO, write clears
     - [15:0] returns dropped because their tag was not outstanding,
       saturating at 0xFFFF. Drops in one cycle on several lanes all count. A
       write sets it to the drops of the cycle in which it takes effect,
       normally 0.
   * - 0x05
     - ID
     - RO
     - 0x5349_4C56
   * - 0x06
     - DROP_TAG
     - RO
     - New in release 1.1. [8:0] TAG, the tag {lane, slot} of the first
       return dropped since DROPPED was last cleared or the core reset.
       [15] VALID, 1 exactly while DROPPED is not 0, in every cycle and
       also while DROPPED is saturated. TAG reads 0 while VALID is 0. Later
       drops leave TAG unchanged until the next clear.
   * - 0x07
     - REVISION
     - RO
     - New in release 1.3. 0x0000_0001. Releases 1.0 to 1.2 read 0 here.

A clean BIST run in four-bank mode reads BIST_PASS = 0xF0F, and in eight-bank
mode 0xFFF. BIST_DONE is set when a run ends and stays set until the next
START or core reset.

Mode changes
------------

The slice starts in four-bank mode with the clamps closed and the region's
clock off. Going to four banks, the slice closes the clamps and stops the
region's clock, after which channels 4 to 7 see no requests and no ready, and
the board may remove VDD_SW. Going to eight banks, the board must have
restored VDD_SW first. The slice wakes the region, opens the clamps and uses
all eight banks for every load accepted after the acknowledge. Loads accepted
before the switch are all delivered before it, so no load ever straddles a
change of the mapping. In four-bank mode ``mem_rsp`` transfers on channels 4
to 7 never complete.

From release 1.3 the slice keeps channels 4 to 7 from taking a return in the
cycles around each change of the clamps. Let *D* be the first edge at which
the sequencer finds the slice drained in a switch to four banks, and *C* the
edge at which the clamps close.

* ``mem_rsp_ready`` of channels 4 to 7 is low from the cycle after *D* + 1 on,
  so no return is taken on them at edge *D* + 2 or later. The clamps then
  keep it low for as long as the mode is four banks.
* The clamps close at *C* = *D* + 3, three cycles later than in release
  1.2, when no return of channels 4 to 7 waits in a return buffer for the
  return crossbar in the cycle that follows edge *D* + 1. A return that
  waits then, such as one taken at edge *D* + 1, delays *C* by as many
  cycles as it waits, normally one or two.
* Going to eight banks, the return buffers of channels 4 to 7 leave reset at
  the edge *O* at which the clamps open, so ``mem_rsp_ready`` stays low until
  after edge *O* + 1 and the first return can be taken at edge *O* + 2. This
  is unchanged from release 1.2.

No return is therefore taken on channels 4 to 7 at edges *C* and *C* + 1 of a
close, nor at *O* and *O* + 1 of an open. Returns of loads are never held
off, since every load has been delivered by *D*. A return taken at edge
*D* + 1 or earlier is handled as at any other time. BIST does not change the
clamps and holds nothing off.

A core reset ends a switch at any point, the hold-off included. The slice is
then as after any other core reset (see Resets), in four-bank mode with the
clamps closed, and nothing of the hold-off remains, so the next switch to
eight banks takes returns on channels 4 to 7 from edge *O* + 2 as above. The
CTRL write that started the switch is sent again after the reset and executes
once, in four-bank mode, so a write of 0 is then acknowledged at once.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Several lanes have their oldest queued request for one bank in the
       same cycle
     - One is sent per cycle. The lane served least recently at that bank
       goes first, and after a core reset the order is lane 0, 1, 2, 3. A
       lane that keeps requesting waits at most three grants of that bank
       while the bank has credit.
   * - The same address on two lanes, in one cycle or overlapping
     - Both loads are served independently, each with its own tag and
       channel request, and each lane receives the word. The order between
       the lanes is free.
   * - The same address twice on one lane
     - Two channel requests. The lane delivers both, in order.
   * - Several channels hold returns for one lane in the same cycle
     - The lane takes one return per cycle, the channel served least recently
       first. This changes only timing, never the order of delivery.
   * - One return buffer holds returns for several lanes
     - Each of those lanes can take one of them in the same cycle.
   * - Returns out of order, within one channel or across channels
     - Any order is accepted, and every lane still delivers in request order.
   * - A return whose tag is not outstanding, or whose slot already holds
       data
     - Dropped when it reaches the reorder buffer, a few cycles after its
       handshake. DROPPED counts it and no lane output changes. If the lane
       gives that slot to a new load first, the return is taken as the new
       load's data, which is why a controller must never return a tag it does
       not owe. In releases 1.0 to 1.2, such a return on channels 4 to 7
       during a mode change also breaks the timing of the clamps (see the
       integration notes).
   * - A return offered on channels 4 to 7 in the cycles around a change of
       the clamps (release 1.3)
     - Not taken from the second cycle after the drain of a switch to four
       banks until the mode changes back, and not before the second cycle
       after the clamps open (see Mode changes). The controller sees
       ``mem_rsp_ready`` low and keeps the return valid. A return taken
       before is dropped and counted if it is not owed, and the clamps wait
       until it has left the channel's return buffer.
   * - A return of an outstanding tag on a channel other than the one that
       issued it
     - Taken as that load's data. The slice does not check the channel.
   * - A write of CTRL with the current mode
     - Acknowledged at once. Requests are not stopped.
   * - A register access while a mode change or BIST run is in progress
       (possible only after a register reset cut off the access that started
       it)
     - Held. The port forwards it only after the switch has ended and the
       core is idle, and acknowledges it after that.
   * - Requests while a mode change or BIST run is in progress
     - Not taken (``req_ready`` low) from shortly after the access reaches
       the core until two edges after the core's acknowledge (*C* + 4 of a
       close, *O* + 3 of an open), a few ``reg_clk`` cycles before
       ``reg_ack``. Loads already accepted complete normally.
   * - A clearing write to DROPPED in a cycle with drops
     - The drops of that cycle are counted after the clear.
   * - Several lanes drop returns in one cycle (DROP_TAG, release 1.1)
     - Where these are the first drops since the last clear, DROP_TAG keeps
       the tag of the lowest of those lanes. Returns taken at one edge for
       different lanes, with no other return waiting for those lanes, drop
       in one cycle. Two returns for one lane at one edge drop in
       consecutive cycles in the order of the lane's arbiter, and either
       can be the first.
   * - A clearing write to DROPPED in a cycle with drops (DROP_TAG, release
       1.1)
     - DROP_TAG takes the tag of the lowest lane that drops in that cycle,
       and VALID stays 1, as DROPPED counts those drops. A write in a cycle
       without drops clears VALID and TAG.

Resets
======

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` alone, in traffic
     - ``req_ready``, ``load_valid``, ``mem_req_valid`` and
       ``mem_rsp_ready`` are low from the moment ``rst_n`` falls, so no load
       or return is transferred. Every outstanding load is dropped and is
       never delivered. The register port is unaffected.
     - Core registers at reset: four-bank mode, clamps closed, region clock
       off, region in reset, BIST_DONE 0, BIST_PASS 0, DROPPED 0, slots
       restart at 0. The channel controllers and the vector unit must have
       been reset with ``rst_n``. An access that the core had not yet
       acknowledged when ``rst_n`` fell is withdrawn and sent again, so it
       executes once after the reset. An access whose ``reg_ack`` rises
       more than two ``reg_clk`` cycles and one ``clk`` cycle after
       ``rst_n`` falls has run after the reset. One acknowledged sooner may
       have run before the reset and been undone by it, so after a core
       reset the master reads STATUS.
   * - ``reg_rst_n`` alone, in traffic
     - ``reg_ack`` is low. Loads continue. The mode, the clamps, BIST and
       every register keep their state, and a switch that the core has
       started runs to its end.
     - The port is idle and forwards nothing until the core is idle with its
       acknowledge low. An access cut off by the reset may or may not have
       taken effect, so the master reads back what it needs. A new access
       gets its own acknowledge and data.
   * - Both
     - As for each alone.
     - As for each alone.

DROP_TAG (release 1.1) is a core register. A core reset clears it with
DROPPED, and an access started in the first ``reg_clk`` cycle after ``rst_n``
rises reads 0. A register port reset alone leaves it unchanged, and the first
access after it reads the tag held before the reset.

First cycle after a reset
-------------------------

The logic behind a port leaves reset two edges after its reset port rises.
After ``rst_n`` rises, ``req_ready`` and ``mem_rsp_ready`` of channels 0 to 3
are high no later than the fourth rising ``clk`` edge, and a request offered
from the first cycle after the rise is taken at the first edge at which
``req_ready`` is high. A return offered then has no outstanding tag to match,
so it is dropped and counted. After ``reg_rst_n`` rises, an access started in
the first ``reg_clk`` cycle is forwarded as soon as the port has left reset
and the core is idle, and is acknowledged within the bound for its kind.
After ``rst_n`` rises, the core takes no register access until it has seen the
port's request low, so an access started then waits at most a few ``reg_clk``
cycles more.

Test mode outside scan shift
----------------------------

With ``test_mode`` high and ``scan_en`` low, every port and register behaves
as in functional use, with one exception. Both reset synchronizers pass their
reset port straight through, so the logic behind a port leaves reset at the
first edge of its clock after the reset port rises, two edges sooner than with
``test_mode`` low.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - With ``test_mode`` high
   * - ``rst_n`` rises
     - ``req_ready`` and ``mem_rsp_ready`` of channels 0 to 3 are high no
       later than the second rising ``clk`` edge, two edges sooner than with
       ``test_mode`` low.
   * - ``reg_rst_n`` rises
     - An access started in the first ``reg_clk`` cycle is acknowledged two
       ``reg_clk`` cycles sooner than with ``test_mode`` low.
   * - ``rst_n`` or ``reg_rst_n`` falls
     - As with ``test_mode`` low. The valids and readies of the domain's
       ports, or ``reg_ack``, are low at once.

``test_mode`` opens neither the clamps nor any clock gate. They follow
``scan_en`` and the clamp register, so channels 4 to 7 stay clamped in
four-bank mode. A reset release is not synchronized in this state and no
constraint mode times it, so each reset port must rise well clear of the
rising edges of its clock. ``scan_out`` has no meaning here.
