========================
Shimmy-ILV specification
========================

Shimmy-ILV is the load-path interleaver of one memory slice of the vector
processor. It takes up to four load requests per cycle from the vector address
generators on its west edge, spreads them over eight banks by a polynomial
hash, and sends each bank's requests to its own memory channel on the east
edge. The data comes back out of order, and the slice returns it to the vector
register file on four 64-bit lanes in request order. Banks 4 to 7, with their
queues, return buffers and channel ports, sit in a power region on a
switchable rail. The board turns that rail off in the half-memory
configuration, and the slice then runs on banks 0 to 3.

The block is one flat level, ``shimmy_ilv``, in ASAP7 at 1.1 GHz, with the
switched banks in a voltage area of their own. What the ports and registers do
is specified in the Shimmy-ILV interface specification, and what the chip must
provide in the Shimmy-ILV integration notes. The ordering rules were
model-checked before the reorder buffer was written, and the results are in
the Ordering model document.

Data flow
=========

A load travels east on the request path and its data travels west on the
return path::

   west edge                                                            east edge

   req 0..3  -> skid -> hash -> VOQ x8 -> bank arbiter x8 -> bank bus -> bank queue -> mem_req 0..7
   load 0..3 <- reorder buffer <- lane bus <- return crossbar <- return buffer x8 <- mem_rsp 0..7

Every load gets a tag ``{lane, slot}`` when it enters its bank's virtual output
queue (VOQ). The tag travels with the row address to the channel, and the
channel returns it with the data. The reorder buffer is indexed by the tag, so
returns may arrive in any order, and each lane drains its slots in the order it
allocated them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Function
   * - ``g_lane[l].u_lane``
     - ``ilv_req_lane``
     - Skid buffer, hash (``u_hash``, ``ilv_hash``) and eight two-entry VOQs
       for lane *l*
   * - ``g_bank[b].u_arb``
     - ``ilv_req_arbiter``
     - Matrix arbiter over the four lanes' VOQs for bank *b*, mux crossbar,
       credit counter and the bank bus registers
   * - ``u_banks_on``, ``u_banks_sw``
     - ``ilv_bank_group``
     - Banks 0 to 3 (always on) and banks 4 to 7 (switched region PD_SW).
       Each bank holds its queue (``u_queue``) and return buffer (``u_rbuf``)
   * - ``u_clamp``
     - ``ilv_clamp``
     - One AND gate per signal leaving ``u_banks_sw``
   * - ``u_sw_clock_gate``
     - ``ilv_clock_gate``
     - Clock gate of the region, on the always-on side
   * - ``u_ret_xbar``
     - ``ilv_return_xbar``
     - One eight-input matrix arbiter and mux per lane over the eight
       channels' return buffers, and the lane bus registers
   * - ``g_rob[l].u_rob``
     - ``ilv_rob_lane``
     - Reorder buffer of lane *l*: slot allocation, issued and valid tables,
       data SRAM and in-order drain
   * - ``u_csr``
     - ``ilv_csr``
     - Registers, mode sequencer and BIST start, in the core domain
   * - ``u_reg_port``
     - ``ilv_reg_port``
     - Register port in the reg_clk domain and its handshake to ``u_csr``
   * - ``u_bist``
     - ``ilv_bist_ctrl``
     - March C- controller common to all twelve SRAM collars
   * - ``u_rst_core``, ``u_rst_reg``
     - ``ilv_reset_sync``
     - Reset synchronizers of the clk and reg_clk domains

Every SRAM sits in an ``ilv_sram`` wrapper, which holds the macro and its BIST
collar. Clock gates and synchronizers have wrappers of their own
(``ilv_clock_gate``, ``ilv_sync``), so the kit cells appear in a few small
modules only.

Address mapping
===============

The bank and row of an element address are defined exactly in the interface
specification. In eight-bank mode the bank is the address, read as a GF(2)
polynomial, modulo P(x) = x^3 + x + 1, and in four-bank mode modulo
Q(x) = x^2 + x + 1. Each residue bit is the parity of a fixed subset of the 48
address bits, so ``ilv_hash`` is three XOR trees (two in four-bank mode) and a
mux. The subsets repeat because x^7 = 1 modulo P and x^3 = 1 modulo Q. The
residues of x^0 to x^6 modulo P are 1, 2, 4, 3, 6, 7 and 5, so bit i of the
address toggles the bank bits given by entry i mod 7 of that list.

For example, address 0x8 is x^3, which is x + 1 modulo P, so it lands in bank
3, row 1. Addresses 0x0 to 0x7 land in banks 0 to 7, row 0.

Consecutive elements at one stride spread evenly over the banks for almost
every stride. We applied the hash to 4,096 consecutive loads from address 0
for every stride from 1 to 1000. In eight-bank mode only eleven strides put
more than a fifth of the loads on one bank (127, 129 and some of their
multiples, and 565), and the worst of them put 31% there. Four-bank mode is
less even, because Q has only three nonzero residues to cycle through. Stride 7
puts 46% of the loads on one bank, and 191 strides of the thousand put more
than 30% on one.

Request path
============

Each lane takes a request into a two-entry skid buffer. ``req_ready`` is a
register that says whether the skid will have a free entry in the next cycle,
so it never waits on the hash (DR-11). The oldest skid entry is hashed and
moves into the VOQ of its bank at the next edge when that VOQ has room and the
lane's reorder buffer has a free slot. At that edge the lane allocates the slot,
and the VOQ entry holds the 32-bit row and 7-bit slot. A lane stalls only when
the VOQ for its oldest request is full or all its 128 slots are in use.

We give each lane one VOQ per bank, rather than a single request register,
because a single register blocks the whole lane whenever its head loses
arbitration. With a VOQ per bank, a lane whose head waits for bank 3 can still
feed bank 5 from its next request.

Each bank has a least-recently-served matrix arbiter over the four lanes
("Router Architecture", section 4.1.4 of the BiNoC thesis chapter). The
arbiter keeps the upper triangle of the priority matrix in six flip-flops, and
after a grant the winner becomes lowest priority. A mux crossbar ("FPGA
Implementation of Router and Network Component", section 4.1.1) selects the
winner's row and tag. The grant and the priority update happen in the same
cycle, which the matrix form allows because a grant is a few gates deep over
four requests.

A lane competes for a bank only while that bank's credit counter is above
zero. The counter starts at 128, the depth of the bank queue, and counts every
grant that has not yet been returned. The bank returns a credit when an entry
moves into its channel output register. No ready signal travels west across
the block, so the arbiter's decision depends only on local registers.

The winner is registered next to the arbiters and registered again at the
bank, so the span across the block has a full cycle to itself. Each bank queue
is a 128-entry FIFO in one 128x64 SRAM, of which 41 bits are written (32-bit
row and 9-bit tag). When the queue is empty and the output register is free,
an arriving request bypasses the SRAM into the channel output register, which
drives ``mem_req_*``.

Return path
===========

Each channel has a return buffer of ``RETURN_DEPTH`` entries (64-bit data and
9-bit tag), three in the built design (see Size). ``mem_rsp_ready`` is a
register that is high only when a free entry is guaranteed for the next edge, and an accepted return is written at the
handshake edge. The buffer is not a FIFO. The return crossbar may take any
entry, and up to four entries of one buffer in a cycle, one per lane.

For each lane, every channel offers its lowest-numbered valid entry whose tag
belongs to that lane, and an eight-input matrix arbiter of the same kind picks
one channel. The chosen entry is cleared at the edge and its slot and data are
registered, then registered again at the reorder buffer on the lane bus. The
reorder buffer takes one write per lane per cycle, and it always takes it,
because the slot was allocated when the request was accepted. A FIFO return
buffer would hold a lane's entry behind one for a busy lane, and each reorder
SRAM can absorb only one write per cycle, so the freedom to take any entry is
what keeps all four lanes busy.

The reorder buffer of each lane has one 128x64 SRAM, written at the slot, and
two 128-bit tables in flip-flops. ``issued`` is set when a slot is allocated
and cleared when its word is launched towards the output register. ``valid`` is cleared at allocation and
set when the data arrives. A return whose slot is not issued, or is already
valid, is dropped and counted (DR-2). The lane launches its oldest slot once
it is valid and the two-entry output register will have room, counting the
load that ``load_ready`` takes in the same cycle. The launch reads the SRAM
and frees the slot at once, and the word enters the output register at the
next edge. When the return for the oldest slot arrives, no read is in flight
and the output register has room, it bypasses the SRAM and enters the output
register directly.

Pipeline and latency
====================

The cycle counts below hold without contention, with every ready high. The
interface specification defines how latency is counted from one handshake to
the other, and gives its limits. A directed bench run of isolated loads
measures both figures, because bank conflicts in the strided workload
legitimately add cycles (DR-7).

.. list-table:: Request path
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - ``req`` handshake, the request is written into the skid buffer
   * - 1
     - Hashed and written into its VOQ, slot allocated
   * - 2
     - Granted, row and tag registered next to the arbiter
   * - 3
     - Registered at the bank
   * - 4
     - Bypasses the empty queue into the channel output register
   * - 5
     - ``mem_req`` handshake

.. list-table:: Return path
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - ``mem_rsp`` handshake, the return is written into a free entry
   * - 1
     - Won the lane's crossbar arbiter, slot and data registered
   * - 2
     - Registered at the reorder buffer on the lane bus
   * - 3
     - Oldest load, bypasses the SRAM into the output register
   * - 4
     - ``load`` handshake

A request that goes through the SRAM adds two edges (write, then read). The
spare cycles allow one more register on either span if placement needs it.

Ordering
========

The ordering rules were model-checked in Murphi before the reorder buffer was
written, with one model of the handshakes as messages and one of a reorder
lane cycle by cycle. Both check that a slot holds at most one load, that every
load delivers the word of its own return, that every lane delivers in request
order, and that all outstanding loads and any register access can still
finish from every reachable state. The models, their sizes, what they leave
out and their runs are in the Ordering model document. Within a lane, loads
are delivered in the order they were accepted, whatever order the channels
return them in, and between lanes there is no order.

The models settled the following decisions, and each counterexample behind
them is a bench test.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Decision
     - Reason
   * - The oldest load bypasses the SRAM only when no read of the previous
       head is in flight and the output register has room.
     - Otherwise a bypassed word and a word read from the SRAM reach the
       output register at the same edge, and one is lost.
   * - ``load_ready`` takes part in the room check of the same cycle.
     - Without it a two-entry output register sustains only two loads in
       three cycles.
   * - A mode change or BIST start first stops the lanes, waits until a
       request taken just before that has reached its lane, and then waits
       for every lane and reorder buffer to be empty.
     - A load left in a bank queue of the region is switched off with it,
       and a load left in any bank queue is overwritten by March C-.
   * - The channel controllers and the vector unit are reset with
       ``rst_n``.
     - An old return would otherwise be written into a reused slot as the
       new load's data (DR-2).
   * - An access cut off by a core reset is sent again and performed from
       the reset state.
     - A write of four-bank mode is then acknowledged at once, and a write of
       eight-bank mode switches again.

One case is a limit of the slice and is not fixed. A return for a tag that is
not outstanding is dropped only if it reaches the reorder buffer while its
slot is still free or already holds data. If the lane allocates that slot to
a new load first, the return is taken as that load's data. All 512 tags are in
use, so no spare bit can tell the two apart, and a controller that returns a
tag it does not owe breaks the integration contract just as a stale return
after a reset does.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Clock
     - Period
     - Drives
     - Relation
   * - ``clk``
     - 909 ps (func, half), 10 ns (shift)
     - The whole datapath, ``u_csr``, ``u_bist``, ``u_rst_core``
     - Asynchronous to ``reg_clk``
   * - ``reg_clk``
     - 10 ns
     - ``u_reg_port``, ``u_rst_reg``
     - Asynchronous to ``clk``

Only four levels cross between the domains, each through a two-flop
``ilv_sync``: the port's request into the core, and the core's acknowledge,
busy and restart levels back to the port. The address, write data and read
data are held stable while the level that qualifies them is high, and the
receiving side captures them only after the qualifying level has passed its
synchronizer. These buses are therefore bounded by a maximum delay instead of
a false path, one ``reg_clk`` period (10 ns) from ``reg_clk`` to ``clk`` and
one core period (909 ps) the other way. The read data is held until the
acknowledge has crossed. Up to release 1.5 the core takes the address and write
data from the ports, which the master drives a ``reg_clk`` cycle before the
request reaches the core, so each bound is shorter than the time the data has
before it is captured. A register reset that ends the master's hold early can
then let a changed access through (integration notes, Reset contract).

From release 1.6 the port loads the write bit, address and written bit into
``reg_clk`` registers at the edge that raises the request, and keeps them until
it is idle again with the core's acknowledge, busy and restart seen low. Those
registers switch together with the request, and the core takes them at the
third of its edges after the request reaches its synchronizer at the earliest,
so their paths into the core are bounded to one core period (833 ps).

The 1.2 GHz speed grade (release 1.2) runs ``clk`` at 833 ps in func and half.
``reg_clk`` and scan shift stay at 100 MHz, the port budgets keep their
absolute values, and the bounds that equal one core period (the crossing from
``clk`` to the register port, ``rst_n`` and the scan ports in the functional
modes) become 833 ps. The grade's constraint files set that period and then
read the block's.

Resets
======

Each reset port passes an ``ilv_reset_sync`` in its own domain, two of the
kit's asynchronous-reset flip-flops outside the scan chains. Its output
asserts as soon as the port does and releases two edges after the port rises.
Every other control register (valids, pointers, counters, arbiter
priorities, state) resets synchronously, because the kit's scan flip-flops
have no reset pin. Data and tag registers behind a valid bit are not reset,
and their content is undefined until they are first written. The synchronizer output also gates every port's valid and
ready directly, so no handshake completes while a reset is asserted, even
before the clock has delivered an edge (DR-5). In test mode the synchronizer
output follows the reset port. The assertion path from each reset port
through the synchronizer's set and clear pins to the port gates is bounded to
one period of its clock, and the release is timed as an ordinary path from the
synchronizer.

A core reset returns the whole clk domain to its reset state, which includes
four-bank mode with the clamps closed. It drops every outstanding load. All
512 tags can be in use, so no spare bit is left to tell an old return from a
new one, and the integration contract is that the channel controllers and the
vector unit are reset with ``rst_n`` (DR-2). A register reset touches only the
register port. The control and status registers live in the core domain, so a
register reset never changes the mode or the clamps (DR-3). The interface
specification gives what is seen at the ports for each reset alone.

``region_reset`` holds the logic of banks 4 to 7 in reset, together with the
core reset, whenever the region is off or waking up.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Mode
     - clk
     - Case analysis
     - Purpose
   * - func
     - 909 ps
     - test_mode 0, scan_en 0, clamps open, eight-bank mode
     - Main mode
   * - half
     - 909 ps
     - test_mode 0, scan_en 0, clamps closed, four-bank mode
     - Region off
   * - shift
     - 10 ns
     - test_mode 1, scan_en 1
     - Scan shift at 100 MHz

Control and mode switching
==========================

The registers are listed in the interface specification. A write that changes
``CTRL.EIGHT_BANKS``, and a write of ``BIST.START``, runs a sequence in
``u_csr`` and is acknowledged only after the sequence ends. The sequencer
first stops the lanes taking requests (``accept`` low), waits three cycles
for a request taken just before that to show in its lane, and then waits
until every request lane is empty and every reorder buffer has delivered all
its loads.
It then does one of the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Request
     - Sequence after the drain
   * - Four banks
     - Close the clamps. In the next cycle stop the region clock, assert
       ``region_reset`` and switch the hash to four banks. From release 1.3
       the sequencer first holds off returns on channels 4 to 7
       (``return_hold``) and closes the clamps only once the return buffers
       have held off for a cycle with every return entry of channels 4 to 7
       empty, which ``close_ready`` registers. That is three cycles after the
       drain when no unowed return is about.
   * - Eight banks
     - Start the region clock with ``region_reset`` held for 16 cycles, so
       that every synchronous reset in the region sees several edges. Then
       release the reset, open the clamps and switch the hash to eight banks
       at the same edge. The credits of banks 4 to 7 are held full while the
       reset is asserted.
   * - BIST
     - Start the March C- run, wait for done, then empty the bank queues for
       one cycle, because the run overwrote every word (DR-6).

The sequencer then raises ``accept`` and the acknowledge. Because the
drain comes first, no load is ever in flight across a change of the hash, and
the VOQs and bank queues of banks 4 to 7 are empty when the region goes off.

Power intent
============

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Domain
     - Supply
     - Contents
   * - PD_TOP
     - VDD
     - Everything except ``u_banks_sw``, including the clamps, the region's
       clock gate and the always-on strip east of the region
   * - PD_SW
     - VDD_SW
     - ``u_banks_sw``: queues, channel ports and return buffers of banks 4
       to 7, and the region's clock tree

Both supplies share VSS. There is no power switch on the block, because the
kit has no switch cell and the board switches VDD_SW. In the half state VDD_SW
is off and every output of ``u_banks_sw`` is unknown.

Every output of ``u_banks_sw`` passes one AND gate of ``u_clamp`` on VDD, just
outside the region. The clamp enable is ``clamp_open`` from ``u_csr`` OR
``scan_en``. ``scan_en`` rather than ``test_mode`` forces the clamps open, so
that in capture the clamp register controls them and scan can detect a clamp
stuck open (R2-5). The clamps are ordinary cells in the RTL, and the power
intent names them as the region's isolation, so the flow inserts none of its
own. Buffers
that the flow adds between a region driver and its clamp stay inside the
region on VDD_SW, so that no always-on cell has an input driven from the
switched rail other than a clamp (R2-4).

.. list-table:: Signals leaving the region (D = RETURN_DEPTH)
   :header-rows: 1
   :widths: 60 40

   * - Signals
     - Clamps
   * - ``mem_req_valid``, ``mem_req_row``, ``mem_req_tag``,
       ``mem_rsp_ready`` of channels 4 to 7
     - 4 x (1 + 32 + 9 + 1) = 172
   * - Return buffer entries of channels 4 to 7 (valid, tag, data)
     - 4 x D x (1 + 9 + 64) = 296 D
   * - ``credit_return``, ``bist_pass``, ``scan_out`` of the region
     - 4 + 4 + 4 = 12
   * - Total at D = 3, as built
     - 1,072

The 1.2 GHz grade's layout carries 40 groups of spare cells for metal-only
ECOs. A group holds two SDFHx1, two INVx1, two NAND2x1, two NOR2x1, two AO22x1
and one BUFx4, all RVT, and one TIELOx1 that holds every input of the group low,
the flip-flops' clocks included. The 8 groups inside PD_SW run on VDD_SW and
belong to PD_SW in the netlist UPF, so a spare that an ECO uses there is
switched off with the logic it serves. The other 32 run on VDD. The 480 spare
cells count as placed cells in the cell figures and in the SLVT share, which
they lower slightly, and their only power is leakage. Their outputs drive
nothing, so they cross no clamp.

Release 1.3 (ECO 2) puts 58 of them to use, two in PD_SW and 56 on VDD, and
leaves 382 free (see ECO 2: region return hold-off). The two in PD_SW read only
the region's reset and the hold-off from the always-on side and drive the
region's return buffers, and the gates on VDD read only always-on signals and
clamp outputs, so no new signal leaves PD_SW without a clamp.

The clamp simulation runs the final netlist in four states with the region's
outputs unknown while clamped, and no always-on output may become unknown.
On run r22 all 1,072 clamp inputs are held at X while 128 loads run on banks 0
to 3, and the 7,714 always-on flip-flops and 657 output bits stay known in
every sample. The boundary check of the same layout finds every net that
leaves the region behind a clamp, and no cell on the wrong side.

Test
====

The RTL is scan-ready rather than scan-inserted (DR-4). It declares the scan
ports and ``test_mode``, ties every clock gate's test enable to ``scan_en``,
and has no flip-flop outside the chains except the four in the reset
synchronizers. The flow replaces the other flip-flops with scan flip-flops
after the floorplan and stitches the chains by location after the first
global placement. Scan muxes written in the RTL would map to about 10,000
separate MUX2 cells, because synthesis does not fold a mux into the kit's scan
flip-flop, and they would fix a chain order that placement then has to undo.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Chains
     - Flip-flops
     - Scan ports
   * - 0 to 10
     - Always-on core logic, 7,668 (688 to 698 a chain)
     - ``scan_in[10:0]``, ``scan_out[10:0]``
   * - 11 to 14
     - Region, 1,476 (367 to 370 a chain)
     - ``scan_in[14:11]``, ``scan_out[14:11]`` through the clamps
   * - 15
     - reg_clk domain, 42
     - ``scan_in[15]``, ``scan_out[15]``

The counts are those of run r22, whose 9,186 scan flip-flops are all chained. Release 1.5
regroups each chain by clock net once the clock tree stands (see Clock tree through the gates),
with the same flip-flops in each chain.
No chain ends on the first stage of a synchronizer, and each ends on the
flip-flop with a synchronous reset nearest its end, so that every scan output
is known after reset. Each scan output has one buffer of its own and no other
load. The longest chain, 698 flip-flops, shifts in 7.0 us at 100 MHz. The
scan shift check of run r22 shifts a stream through every chain of the final
netlist and reads it back at the scan outputs.

The 80 spare flip-flops of the 1.2 GHz grade are in no chain. Their data,
scan and clock inputs are tied low, so they hold no function and test nothing,
and scan coverage counts only the chained flip-flops (9,223 on run g05). An ECO
that puts a spare flip-flop to use must also stitch it into a chain, or list it
as unscanned. The floorplan and scan shift checks count a spare whose data
input is off its tie net as a scan flip-flop, count the free spares apart, and
fail if a free spare is found in a chain. Release 1.3 stitches its three used
spare flip-flops into chains 4 (two) and 9 (one), so 9,226 flip-flops are
chained on its layout and 77 spare flip-flops are free.

Memory BIST covers all twelve SRAMs. ``u_bist`` runs March C- (up w0, up r0 w1,
up r1 w0, down r0 w1, down r1 w0, up r0), one operation per cycle and all
SRAMs in parallel, which is 10 x 128 = 1,280 operations, about 1.2 us. Each
collar compares its own read data and holds a pass bit that is set only at the
end of a clean run. A clamped or unclocked region therefore reads as not
passed, never as passed (DR-1), and the region's SRAMs are tested only in
eight-bank mode. The bank queues use 41 of the 64 bits, and BIST tests all 64.

With ``test_mode`` high and ``scan_en`` low (scan capture) the slice works as
in functional use, and the interface's section on test mode outside scan shift
gives what is seen at the ports. ``test_mode`` reaches only the two reset
synchronizers, whose outputs then follow their reset ports, so a reset
releases at the port's edge rather than two clock edges later. The clamps and
clock gates follow ``scan_en`` and behave as in functional use. No constraint
mode times this state (func and half hold ``test_mode`` at 0, shift runs at
10 ns), so at-speed capture is not signed off. The chip holds ``test_mode`` at
0 in functional use. The testbench runs with it at 0, except in its test mode
case, which runs traffic, switches, BIST and both resets with it high.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Instances
     - Macro
     - Contents
   * - 8, one per bank
     - fakeregfile_128x64
     - Bank queue, 128 x (32-bit row, 9-bit tag)
   * - 4, one per lane
     - fakeregfile_128x64
     - Reorder buffer, 128 x 64-bit data

The macro is the kit's 1R1W register file, 8.36 x 33.6 um, with its 212
signal pins on the west edge on M4 and horizontal M4 supply bars. Read data
is valid the cycle after a read. It has only a typical timing view (218 ps
from clock to read data), so we derate it by 10% to 240 ps and mark every
figure that depends on it as an estimate. The kit's Verilog model has other
ports than the Liberty view, so simulation uses a behavioural model named
after the macro.

Each port's clock passes a clock gate of its own, enabled by that port's read
or write (BIST accesses included), with ``scan_en`` as its test enable. The
macro's Liberty view charges 1.345 pJ on every edge of each clock pin whether
or not the port is used, and with both pins clocked every cycle each SRAM drew
5.9 mW, 72 of the workload's 97 mW (run s04 on r19). The macro's model holds
its read data while ``ren_in`` is low, so a skipped edge changes nothing. This
change to the frozen RTL is B-13 in the design review.

Size
====

.. list-table:: Estimate before synthesis
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Flip-flops
     - Cells
     - Cell area (um2)
   * - 4 request lanes with hash and VOQs
     - 2,800
     - 7,500
     - 1,540
   * - Request arbiters, crossbar, bank buses
     - 500
     - 3,500
     - 510
   * - 8 bank queues with SRAM wrappers and collars
     - 1,200
     - 6,000
     - 970
   * - 8 channel ports
     - 950
     - 2,400
     - 510
   * - 8 return buffers, RETURN_DEPTH 4
     - 2,350
     - 5,500
     - 1,200
   * - Return crossbar and lane buses
     - 600
     - 9,000
     - 1,140
   * - Reorder buffer, 4 lanes with collars
     - 1,400
     - 7,000
     - 1,130
   * - Clamps, BIST controller, register port, mode control
     - 450
     - 2,600
     - 400
   * - Total before clock tree and repair buffers
     - 10,250
     - 43,500
     - 7,400

The estimate takes 0.36 um2 for a scan flip-flop (SDFHx1, 1.35 x 0.27 um)
and 0.11 um2 for any other cell. The clock tree and repair add about 10%,
which gives about 48,000 placed cells. Each return buffer entry adds about
3,000 cells over the eight channels, so ``RETURN_DEPTH`` is the parameter that
moves the size, and trial synthesis sets it between 2 and 6.

Trial synthesis at ``RETURN_DEPTH`` 4 gave 6,033 um2 of cells with 9,483
flip-flops, about 9% below the estimate. Swapping every flip-flop for its scan
twin adds 0.073 um2 each, 692 um2 in all. The floorplan below uses these
figures, and the breakdown by unit keeps the estimate's proportions.

At depth 4 the first placement (run r01) came to 50,663 cells before the clock
tree and hold repair, about 2,700 over the planned 48,000, and at depth 3 to
46,244 (run r03). ``RETURN_DEPTH`` is therefore 3 from the RTL freeze on. The
strided workload still reaches 3.85 loads per cycle at that depth. The built
design (run r22) has these counts:

.. list-table:: As built, run r22
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - Cells
     - Flip-flops
   * - Synthesis, before the scan swap
     - 41,524
     - 9,190
   * - Placement, after the scan swap and port buffers
     - 46,978
     - 9,190
   * - Routed, with clock tree and repair
     - 50,184
     - 9,190

Cells are counted without the 12 SRAMs and the 5,218 tap cells, and include
the 25 clock gates. The routed layout holds 382 clock buffers and no SLVT
cell.

The 1.2 GHz grade's layout g05 synthesizes to 41,914 cells with 9,227
flip-flops (release 1.1's function, 37 flip-flops more than r22) and holds
51,823 placed cells, among them the 480 spare cells (80 of them flip-flops),
551 clock buffers and 5,642 SLVT cells (10.9%, all placed by repair). Its cell
area is 7,266 um2, 56.6% of the core with the SRAMs.

Floorplan
=========

Outline
-------

The standard cells take 6,033 + 692 = 6,725 um2 after the scan swap, and the
twelve SRAMs 12 x 8.36 x 33.6 = 3,370 um2. At 53% utilization the core needs
(6,725 + 3,370) / 0.53 = 19,047 um2. A 1.6:1 rectangle of that area is
174.6 x 109.1 um, and rounded to whole rows (0.27 um) and sites (0.054 um)
the core is 174.96 x 109.08 um. The die adds 2.16 um on every side, which
gives 179.28 x 113.4 um. The block is wider than tall because slices stack in
a column, and pins sit only on the west and east edges, because slices abut
on the north and south edges.

We then cut the die height to 112.0 um and kept the width. Slices stack at
the die height, and the 40 um bump rows fall at k x H modulo 40 um above the
south edge of slice k. At 113.4 um the sixteen slices would see sixteen
different offsets, each a drop case of its own and each in need of a VDD_SW
bump over the region. At 112 um they share five offsets (0, 8, 16, 24 and
32 um), as the Power grid document derives. The built outline is:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Box
     - Extent (um)
     - Size
   * - Die
     - (0, 0) to (179.28, 112.0)
     - 179.28 x 112.0 um, 1.601:1
   * - Core
     - (2.16, 2.16) to (177.12, 109.62)
     - 174.96 x 107.46 um, 18,801 um2
   * - Region PD_SW
     - (89.64, 55.62) to (172.8, 109.62)
     - 83.16 x 54.0 um

After the scan swap and port buffers, placement of run r22 has 6,778 um2 of
cells, which with the SRAMs fill the core to 54.0%. The routed layout reaches
55.7% without its tap cells (56.5% with them, as sign-off counts). The region starts one row pair below the core's middle (55.89 um), so
that a VDD_SW bump lands on it at every row offset.

Zones
-----

Requests flow west to east and returns east to west, so the block is cut into
vertical zones in the order of the data flow. Banks 0 to 3 take the south-east
quadrant and the region takes the north-east quadrant, less an always-on strip
along the east edge. Coordinates are in the die's frame.

.. list-table::
   :header-rows: 1
   :widths: 15 25 36 12 12

   * - Zone
     - Extent (um)
     - Contents
     - Planned demand (um2)
     - Planned density
   * - West third
     - x 2.16 to 60.48
     - Request lanes with VOQs, reorder buffer with its four SRAMs,
       register port, BIST controller, mode control
     - 2,670 + 1,860
     - 71%
   * - Middle band
     - x 60.48 to 89.64
     - Bank arbiters, return crossbar, clamps of the region's return
       buffers, bank and lane buses
     - 1,620
     - 51%
   * - South-east
     - x 89.64 to 177.12, y 2.16 to 55.62
     - Banks 0 to 3 with their four SRAMs
     - 1,220 + 1,860
     - 65%
   * - Region (PD_SW)
     - x 89.64 to 172.8, y 55.62 to 109.62
     - Banks 4 to 7 with their four SRAMs
     - 1,220 + 1,860
     - 68%
   * - East strip
     - x 172.8 to 177.12, y 55.62 to 109.62
     - Clamps and port buffers of channels 4 to 7
     - about 50
     - about 20%

The planned demand scales each unit's estimated area by the trial synthesis
figure at depth 4 and counts each SRAM with its 2 um halo,
(8.36 + 4) x (33.6 + 4) = 465 um2. The extents are those of the built
outline.
A quadrant that held a bank group, its SRAMs and the return crossbar together
would run at about 80%, which is why the crossbar sits in the middle band at
the region's south-west corner, where the return buffers of both bank groups
meet it over short wires (DR-8). The region's return buffers lie on its west
side, next to their clamps, and those of banks 0 to 3 on the west side of the
south-east quadrant. The bank arbiters sit in the band too, west of centre,
so that each bank bus runs east on its own. The west third is the densest
zone, and placement is expected to spread some of its lane logic into the
band. It does so in run r22, whose floorplan check reads these densities per
quadrant after placement (at most 75% allowed):

.. list-table::
   :header-rows: 1

   * - South-west
     - South-east
     - North-west
     - North-east
   * - 64%
     - 56%
     - 51%
     - 45%

No always-on net crosses the region, and nothing always-on is placed inside
it. The east strip, 4.32 um (80 sites) wide, holds the clamps of the channel
outputs and the buffers of the channel inputs of channels 4 to 7, about 650
small cells.

In the 1.2 GHz grade the spare groups are placed after the scan chains are
stitched, at fixed points that placement legalizes: 24 on a grid of six columns
(12, 40, 68, 96, 124 and 152 um) and five rows (10 to 90 um) over the always-on
area, moved east of a macro where a point falls on one, 8 in PD_SW in two rows
below and between its SRAMs, and 4 on each side of the centres of ``u_csr`` and
``u_reg_port``. The hand-off list ``shimmy_ilv_spares.csv`` gives each spare's
name, cell, place and supply.

Macros
------

Every pin of the register file is on its west edge, so each SRAM stays R0 and
keeps a channel for its logic on its west side. Each bank group has its four
queue SRAMs in a row, in bank order from west to east, one per quarter of the
region's width (20.8 um). The region's row lies along its north edge and
that of banks 0 to 3 along the core's south edge, which leaves the middle of
the east half for the return buffers and the crossbar's approach. Every SRAM
has a 2 um halo.

The four reorder SRAMs are the only ones in use nearly every cycle, so they
set the drop of the west half. They stand two by two, centred on x = 31.2 um
between the west VSS column (11.2 um) and VDD column (51.2 um): lanes 2 and 3
on the north edge, lanes 0 and 1 directly below them, with a 6 um channel
between the two of a row for the eastern SRAM's pins. In one row along the
north edge they stood up to 40 um from the VDD column and drew their current
sideways on M8 (B-14).

Pins
----

The west edge carries 575 signal pins and the east edge 944, in the order
that the integration notes give. Channels 0 to 3 take the south half of the
east edge and channels 4 to 7 the north half, so that each channel's 118
pins face its bank. Each half of the east edge holds 472 pins over about
53.8 um, from the core's edge to the die's middle (56.0 um). Pins alternate
between M4 and M6, so the pitch on a layer is 2 x 53.8 / 472 = 0.228 um, about
4.7 M4 tracks or 3.6 M6 tracks. On the west edge the 575 pins spread over the
core's height of 107.46 um, 0.374 um apart on a layer. The floorplan check of
run r22 counts 575 pins west and 944 east, 760 on M4 and 759 on M6. The
pin order file (doc/pin_order.csv) lists them as the flow placed them, and CI
checks the placed layout against it.

Power grid
==========

The grid and its analysis are described in the Power grid document, and only
the rules that shaped it are given here. Every row has the kit's followpins
on M1 and M2, on VDD outside the region and on VDD_SW inside it. M5 straps
cross the SRAMs, whose supply pins are horizontal M4 bars, and the standard
cell rows. A mesh on M8 and M9 carries the current from the bumps, and
signals stay on M1 to M7.

Bumps lie on a 40 um grid above the block. The slices stack at the die
height, which is not a multiple of 40 um, so the bump rows fall at a different
height in each slice while the bump columns stay put. Supply and ground
therefore alternate by column, and each column lands on its own full-height
group of M9 straps, which are the block's supply pins (DR-9). The supply
column over the region carries VDD_SW there and VDD below it. It is split at
the region boundary, and its VDD_SW straps stop short of the north edge, so
that they cannot touch the next slice's VDD (R2-2). The region may get a
single VDD_SW bump, so the drop is analysed with the feed points of the worst
row offset.

The limit of 3% at 1.25 times the workload's power is 2.4% at the workload's
own power, since static drop is linear in current. At 0.7 V this is 16.8 mV
on each rail. The region's four SRAMs alone draw
4 x 1.5 mW / 0.7 V = 8.6 mA through its VDD_SW bump. The limit is the block's
share only, because the drop in the chip's grid above adds to it.

Each always-on SRAM has a macro grid of its own: M5 straps 0.312 um wide at a
1.08 um pitch, starting 1.5 um inside the pin edge, with full via stacks to
M8 of six rows of cuts, which keep their landing pads on M6 within its
0.64 um maximum width. The core's 0.12 um straps and stacks of two rows of cuts gave about half
of an SRAM's drop even under a bump column (B-16). Inside the region the grid
builder leaves such a grid empty, so the region's SRAMs keep the region's
straps, which their gated clocks leave lightly loaded.

.. list-table:: Static drop, layout r22
   :header-rows: 1
   :widths: 46 18 18 18

   * - Analysis
     - VDD
     - VDD_SW
     - VSS
   * - Sign-off's ir check, SRAMs at their Liberty power (s09d)
     - 1.44%
     - 0.65%
     - 1.39%
   * - ``make ir``, 1.5 mW per SRAM, worst of five row offsets
     - 0.97%
     - 1.40%
     - 1.03%
   * - ``make ir``, SRAMs at their Liberty power, worst offset
     - 1.92%
     - 0.80%
     - 2.16%

The limit is 2.4% on each rail. ``make ir`` takes the workload's activity and
the platform's wire resistances, sign-off the sheet resistances of the kit's
extraction rules, so the two read differently at the same power. Figures that
rest on the SRAMs' power are estimates, since that power is a model's.

Clock structure
===============

The clock tree is built from the ``clk`` pin on the west edge, from BUFx12
and BUFx8 cells, with the tree builder's skew bound (``-max_skew``) at 30 ps.
In run r22 it is seven levels deep. The region's clock passes
``u_sw_clock_gate`` (one ICGx1) at the region's south-west corner, on the
always-on side. The gate drives a single BUFx12 of the region's tree, which
the tree builder places inside the region, and the region's subtree hangs
from that buffer on VDD_SW. When the gate drove the whole subtree itself, the
region's registers were clocked 60 to 70 ps after the others at SS (run r17).
The tree is balanced across the gate, because the bank buses and the return
buffer entries cross the region boundary at every edge.

Each of the 24 register file clock pins (``wclk`` and ``rclk`` of twelve
macros) is driven by its own port clock gate. The gates are kept off the
clock net while the tree is built, and afterwards each is driven from the net
above the leaf of the nearest flip-flop, so the register file is clocked at
that leaf's level. The layout sizes them up to ICGx3, because each pin loads
25 fF. Hung on the leaves, such pins took twelve leaves to 99 ps of slew at TT
(run r18), and as sinks of the tree the gates would clock the register files
a gate delay late, where their inputs need about 50 ps of hold.

Clock and repair buffers that drive only region logic stay in the region, and
always-on ones outside it. ``reg_clk`` drives 44 flip-flops next to the
register port pins (chain 15 and its reset synchronizer) through a tree of
two levels. Scan shift uses the same trees at 10 ns.

.. list-table:: Clock figures, run r22, sign-off run s10
   :header-rows: 1
   :widths: 56 22 22

   * - Figure
     - r22
     - Limit
   * - Clock buffers (1 region root), and port clock gates
     - 382 and 24
     -
   * - Worst flip-flop clock pin slew at TT
     - 25.9 ps
     - 60 ps
   * - Mean port register arrival at SS, TT, FF
     - 332, 231, 174 ps
     -
   * - Largest distance of a port register from the mean arrival, SS
     - 24.2 ps
     - 45.45 ps

Clock gating (release 1.4)
==========================

Release 1.4 is the 1.2 GHz grade built to draw no more than release 1.1 at the strided workload
(45.0 mW). In release 1.3 the registers' clock pins alone take 13.31 mW of 49.13 mW, because
every flip-flop takes every clock edge, and most of them only hold (runs/power_split_1300.rst).
Release 1.4 therefore clocks the registers that hold most often through clock gates, in a patch
(lp/rtl.patch) applied after ECO 2's. Each gate is an ``ilv_clock_gate`` (the kit's ICGx1) with
``scan_en`` as its test enable, so scan shift clocks every flip-flop.

Each gate's enable covers every cycle in which a register of its group can change, and is
built from registers, or from a port and registers. The registers keep their own load
conditions behind the gate, so every register takes exactly the value it takes in release 1.3.
Only the return buffer entries lose their load mux, because their enable is the write itself,
built from the same terms as before.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 30 10 12 48

   * - Group
     - Gates
     - Flip-flops
     - Enable
   * - Return buffer entry of a channel (data and tag)
     - 24
     - 1,752
     - lowest free entry, ``mem_rsp_valid`` and the registered ready
   * - Request queue entry 0 of a lane and bank (row and slot)
     - 32
     - 1,248
     - first skid entry valid and bound for the bank, or entry 0 valid
   * - Request queue entry 1 of a lane and bank
     - 32
     - 1,248
     - first skid entry valid and bound for the bank, and entry 0 or 1 valid
   * - Second skid entry of a lane
     - 4
     - 192
     - ``req_valid``, the registered ready, and a skid entry valid
   * - Reorder buffer slot group of eight slots (issued and valid bits)
     - 64
     - 1,024
     - core reset, or the group holds the tail, the head or the slot of the valid return
       on the lane bus
   * - Bank output entry 0
     - 8
     - 328
     - a new entry this cycle, or entry 0 valid
   * - Bank output entry 1
     - 8
     - 328
     - entry 0 valid
   * - Bank output entry 2
     - 8
     - 328
     - a new entry this cycle, and entry 1 or 2 valid

That is 180 gates and 6,448 flip-flops. At 1.44 uW a flip-flop and the shares of cycles in
which these groups hold at the workload (91 to 99.9%, 72% for bank output entry 0), we
expected about 8 mW less before the gates' own cost. Layout p02 measures 40.31 mW, 8.8 mW
below 1.3 (runs/p02_vt_recovery.rst), with the registers at 7.36 mW against 14.40 and the
clock tree at 4.98 mW against 6.27.

The gates inside banks 4 to 7 sit in the switched region and take the region's gated clock.
The tree builder takes each gate as a sink and balances its subtree against the others within
its skew bound, so the gates stand about one subtree ahead of their flip-flops. Gating adds no
enable path of its own to the ports but two: ``mem_rsp_valid`` into the return buffer gates
and ``req_valid`` into the second skid entry's gates, both shorter than the paths that the
load muxes had.

Not gated: the bank arbiters' and the return crossbar's pipeline registers load in every
cycle, valid or not, and holding them on a low valid would change their contents in idle
cycles. The reorder buffer's output registers drive ``load_data``. The first skid entry loads
in almost every cycle at the workload.

Two further steps belong to the low-power layout. Repair may use SLVT cells, and after routing
every cell whose setup slack stays above the margin goes back from SLVT to LVT and from LVT to
RVT (flow/vt_recovery.tcl). The flow repairs the hold of the channel returns
(``mem_rsp_valid``, ``mem_rsp_data``, ``mem_rsp_tag``) against an arrival 25 ps before the
clock edge, since the parent times the hand-off views without drivers, where these inputs
arrive about 23 ps sooner than with the specification's BUFx2 (review row G-8).

Power is measured as for release 1.3: sign-off's power run in the functional mode with eight
banks at TT, on the locked bench's workload window and activity, with every pin's activity,
clock pins included.

Clock tree through the gates (release 1.5)
==========================================

Release 1.5 is release 1.4's function, REVISION included, in a new layout whose clock tree runs
through the gates. In 1.4 the tree builder took each gate as a sink and built a subtree below
it, so the gates stood 70 to 128 ps ahead of their flip-flops on branches that left the ungated
tree near the root. A gated flip-flop and its ungated neighbour then shared only the top of the
tree, the 5% timing derates acted on the rest of both clock paths, and the layout needed 1,198
clock buffers and 5,658 hold buffers, 1,985 of them on scan links (runs/p02_clock_measurements.rst).

In 1.5 each gate gets its branch before the tree is built (flow/clock_gates_before_tree.tcl):

.. list-table:: Branches of the gates, layout q05
   :header-rows: 1
   :widths: 34 10 56

   * - Group
     - Gates
     - Branch
   * - Reorder buffer slot group (16 flip-flops in 3 x 10 um)
     - 64
     - the gate (ICGx4) drives its flip-flops
   * - Request queue entry, bank output entry, second skid entry
     - 92
     - one or two BUFx12 leaves, each over at most 40 flip-flops within a 40 um half
       perimeter, the gate (ICGx3) at their centre
   * - Return buffer entry (73 flip-flops over up to 42 x 74 um)
     - 24
     - four BUFx12 leaves, the gate (ICGx5) at their centre

The branch nets stay out of the tree builder's reach while it runs, so it takes each gate as a
sink with its branch's delay behind it and balances the gated flip-flops against the ungated
ones. The gates stand in the tree's last two levels, 52 to 95 ps ahead of their flip-flops. After
the tree, a gate whose own arrival is also found, within 8 ps, on a net of its ungated
neighbours' clock path moves onto that net, so the two share the tree further down. Gates whose
enable a data input reaches within six cells (the return buffer and second skid entries, whose
enables come from ``mem_rsp_valid`` and ``req_valid``) are SLVT ICGs, because the enable arrives
late in the cycle and the SLVT cell's enable setup time at SS is 39 ps against RVT's 61 ps.

Three further steps belong to the layout:

- Once the tree stands, each scan chain is regrouped by the clock net of its flops, in the
  order in which each net first appears in the chain (flow/scan_reorder.tcl). Chain membership,
  length, both ends, every link through a buffer and each synchronizer pair stay as they were.
  On q05's run, the links between different clock nets fell from 4,973 to 944.
- The register file port gates hang two levels above their nearest flop's leaf, not one. One
  level up, the register files' slow clock pins put them 48 ps after the flops that write them,
  where their inputs need 50 ps of hold.
- Each data input's buffer stands beside its pin. Placement had left 146 of them more than 20 um
  away on 1.4, and the longest such nets set both the worst setup at SS and the views' worst hold.

.. list-table:: Clock figures of release 1.5 (layout q05, SS)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.4 (p02)
     - 1.5 (q05)
   * - Clock buffers (all clocks)
     - 1,198
     - 473
   * - Hold buffers, of them on scan links
     - 5,658, 1,985
     - 3,264, 251
   * - Clock skew, ``clk_always_on`` and ``clk_region``
     - 62, 71 ps
     - 66, 51 ps
   * - Gated flip-flops against their neighbours, by kind
     - -3.8 to +3.3 ps
     - -23.0 to +7.3 ps

The flow repairs setup to 35 ps and threshold recovery keeps 35 ps of the flow's own worst slack,
since sign-off has read the worst paths up to 5 ps below the flow. The hold margins of the inputs
come from the views of 1.5's own layouts, timed without drivers at SS, TT and FF: 3 ps at
``req_addr`` and 8 ps at ``mem_rsp_*`` (constraints/lp2_1200/flow.sdc). Power is measured as for
1.4.

Timing budget
=============

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Outside the block
     - Inside, after 30 ps uncertainty
   * - West ports (``req_*``, ``load_*``)
     - 360 ps
     - 909 - 360 - 30 = 519 ps
   * - East ports (``mem_*``)
     - 450 ps
     - 909 - 450 - 30 = 429 ps
   * - Register port
     - 4 ns
     - 10 - 4 - 0.03 = 5.97 ns
   * - Bank bus, lane bus, crossbar registers
     - none
     - 909 - 30 = 879 ps
   * - SRAM read to the next register (estimate)
     - none
     - 879 - 240 = 639 ps

In the 1.2 GHz grade every internal budget is 76 ps shorter: 443 ps behind the
west ports, 353 ps behind the east ports and 803 ps from register to register.

Every output port comes from a register, and every input reaches a register
through a few gates, which leaves most of the internal budget for the pin
wire and its buffers. The critical spans are
register to register across the block, and the arbiter's grant and priority
update, which must fit in one cycle.

The paths from the clamp register are the one multicycle exception. The
register fans out to all 1,072 clamps, and its buffer tree lies in series with
the clamps and the return crossbar, which missed by 89 ps in one cycle on the
placed run r02. It changes only while the slice is drained and every valid
that leaves the region is low, so its paths get two cycles for setup. In
releases 1.0 to 1.2 that holds only while no channel returns a tag it does
not owe during a switch, which the integration notes forbid. From release 1.3
the slice itself holds off returns on channels 4 to 7 around every change of
the register (the interface specification, Mode changes). The clamp
multicycle check tests both on the RTL and the final netlist, and its window
variant, with unowed returns offered around every change, fails on 1.2 and
passes on 1.3.

Sign-off on run r22 (s10) meets every mode at every corner with extracted
parasitics. The worst setup slack is +30.6 ps at SS in func and half
(+678.6 ps in shift), and the worst hold slack +8.0 ps at FF. Paths that touch
the register files rest on their typical view, so their slack is an estimate.

RTL freeze
==========

The RTL is frozen at commit 143064b, which set ``RETURN_DEPTH`` to 3 and built
the reset synchronizer's test bypass from kit cells. The frozen outline is a
die of 179.28 x 112.0 um with a core of 174.96 x 107.46 um (18,801 um2), which
the synthesized cell and SRAM area fills to 53.8% at placement. From this
commit on, every change to ``rtl/`` states its reason from a report, a review
finding or a failing test.

One change followed. Commit d288cd7 gives each SRAM port's clock a clock gate
of its own, because sign-off's power report on r19 (s04) put 72 of the
workload's 97 mW in the SRAMs' clock pins whether or not a port was used
(B-13). The outline did not change. Bench, coverage, mutants, the
gate-level simulation and the equivalence checks pass on the changed RTL
(s10).
