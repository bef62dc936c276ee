==================================
ECO 2: region return hold-off
==================================

Release 1.3 is a metal-only change of the 1.2 GHz layout g05. It adds two
things to release 1.2's function, and is built from g05's spare cells with
new wires and vias on M1 to M5 only.

* Channels 4 to 7 take no return in the cycles around a change of the clamp
  register. Until 1.2 only the integration notes asked this of the channel
  controllers, and the clamp register's two-cycle paths rest on it.
* REVISION at 0x07 reads 0x0000_0001, so that software can tell 1.3 from 1.2
  (which reads 0 there).

Everything else is 1.2's: throughput, latencies, every other register and
port. The one timing change is that a switch to four banks closes the clamps
three cycles later.

The hold-off
============

The clamp register is ``clamp_open`` in ``u_csr``. Its paths through the
clamps into the return crossbar are timed over two cycles (see the
specification, section Timing), which holds if every output of the region
is idle in the cycle that ends at the edge where the register changes and in
the cycle after it. The outputs are the request valids and credits of banks
4 to 7, the return entries of channels 4 to 7, and their return handshakes.

We looked at both directions in 1.2's RTL, with *D* the first edge at which
the sequencer in DRAIN sees the slice drained (every lane idle, every
reorder buffer empty):

Close
  1.2 changes the clamp register at *D* itself. Every owed load has been
  delivered by then, but ``mem_rsp_ready`` of channels 4 to 7 is high in the
  cycles before *D* and in the cycle after it (the region's ``ready_q`` is
  only clamped at the port), so an unowed return taken at *D* − 1 or *D*
  puts a valid entry into the return buffer in the window, and one taken at
  *D* + 1 is taken while the clamps switch. A return taken earlier can still
  wait in the buffer at *D* when the crossbar is busy.

Open
  The region is held in reset until the same edge *O* at which the clamps
  open, and the return buffer's ``ready_q`` is cleared by that reset, so
  ``mem_rsp_ready`` of channels 4 to 7 is low until after *O* + 1. The first
  return is taken at *O* + 2 and its entry is valid from *O* + 2 on, after the
  window. Nothing needs to change here.

The fix, in ``eco/eco2/rtl.patch``:

* A new register ``return_hold`` in ``u_csr`` is set at *D* in a switch to
  four banks (DRAIN, drained, EIGHT_BANKS 1, not a BIST run), stays set while
  the sequencer is in DRAIN, and clears in CLOSE. A core reset clears it
  through its next state, since the spare flip-flop has no reset pin.
* Each return buffer of channels 4 to 7 loads ``ready_q`` low while
  ``return_hold`` is high, as it does in reset, so ``mem_rsp_ready`` is low
  from the cycle after *D* + 1.
* ``return_hold_seen`` is ``return_hold`` a cycle later, so it is high in
  cycles in which the return buffers already hold off.
* ``close_ready`` registers, in each cycle, that ``return_hold_seen`` is high
  and no return entry of channels 4 to 7 is valid after the clamps. The
  sequencer closes the clamps only in a cycle in which ``close_ready`` is
  set. With no unowed return about that is the cycle that ends at *D* + 3,
  so *C* = *D* + 3, three cycles later than in 1.2. A return taken up to edge
  *D* + 1 makes it wait until the crossbar has taken the entry.

In the cycle before *C*, ``close_ready`` says that the entries were empty a
cycle earlier while no return could be taken, so they are still empty, and
``ready_q`` stays low in that cycle and the next. No return can therefore be
taken on channels 4 to 7 at edges *D* + 2 to *C* + 1, and no return entry of
theirs is valid in the cycles that end at *C* and *C* + 1. Returns of loads
are never held off, because every load has been delivered by *D*. The
interface specification gives the cycles in its section Mode changes.

A first version used the next state of ``return_hold`` at the return
buffers and the empty condition unregistered, so that *C* = *D* + 1. On the
routed layout the hold-off missed setup by 345 ps and the empty condition by
301 ps (both are single-cycle paths across the block through spare x1
gates), which the two extra registers and two cycles remove.

REVISION is one more case of the read data multiplexer: ``core_rdata[0]``
loads 1 in EXECUTE for a read of 0x07.

The gates
=========

``eco/eco2/gates.tsv`` lists the change as 58 spare cells of g05, one line a
gate, with the nets that it joins named by the pins of g05's netlist.
``scripts/eco2_spares.py`` gives each gate the nearest free spare of its cell
on its supply, measured from an anchor cell.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Function
     - Spares
     - Where
   * - REVISION decode into ``core_rdata[0]``
     - 11
     - Groups 32, 36 and 37 beside ``u_csr``
   * - DRAIN decode with the core reset, the close held while waiting,
       ``return_hold`` and ``return_hold_seen`` with their next state, the
       four state bits' next state while waiting
     - 28
     - Groups 6 and 32 to 37 beside ``u_csr``, with three BUFx4 toward the
       clamps, the clamp register and the region
   * - Clamp register's next state while waiting
     - 3
     - Group 15, 6 um from ``u_csr.clamp_open`` (which sits by the clamps)
   * - Return entries of channels 4 to 7 empty (an OR of the twelve clamp
       outputs ``u_clamp.u_and[176]`` to ``[187]``), ``close_ready`` and its
       BUFx4 toward ``u_csr``
     - 14
     - Groups 20, 22 and 23, 15 to 35 um west of those clamps
   * - Hold-off into ``ready_q`` of return buffers 4 to 7
     - 2
     - Groups 29 and 30 in PD_SW, on VDD_SW

The hold-off reaches ``ready_q`` through the reset term of its next-state
gate: each buffer's AO32 has the region's reset on both B inputs, and those
move to an AO22 that ORs the reset with ``return_hold``. The data inputs of
``ready_q`` (``mem_rsp_valid`` among them) therefore see no new gate. The
AO22 takes the reset from the same net as three of the four AO32s
(``net2743``). Gates on VDD drive into the region only, and the gate that
reads the region's reset sits in the region, so no new signal leaves PD_SW
without a clamp. Every used input is taken off its group's TIELO net, and
unused inputs of used spares stay tied.

Scan and clock
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Register
     - Spare
     - Scan link and clock
   * - ``return_hold``
     - ``u_spares.g33_sdfh0``
     - SI from ``u_csr.state[2]``, then ``return_hold_seen``; clock
       ``clknet_leaf_11_clk`` and the scan enable of
       ``g_rob[0].u_rob.head[2]``
   * - ``return_hold_seen``
     - ``u_spares.g33_sdfh1``
     - SI from ``return_hold``; its QN goes on to ``g_rob[0].u_rob.head[2]``;
       same clock leaf and scan enable
   * - ``close_ready``
     - ``u_spares.g23_sdfh1``
     - Between ``u_banks_on.g_bank[2].u_bank.u_rbuf.data[113]`` and
       ``u_banks_on.g_bank[0].u_bank.u_rbuf.data[111]``, on the latter's clock
       leaf ``clknet_leaf_163_clk`` and scan enable

Each joins the link that it lengthens least (1 um and 0 um). Two chains grow,
one by two flip-flops and one by one, and each flop inverts, as every SDFHx1
does. The scan checks and the clock skew check count a spare flip-flop whose
data input is off its tie net as a scan flip-flop and a clock sink, and fail
on a free spare inside a chain.

The layout step
===============

``make eco2`` runs on g05's routed database, keyed on content:

1. Read the final database, apply the connections, and take the used inputs
   off their tie nets. Every net whose pins changed loses its wires. The step
   fails if such a net had any shape on M6 or above, since rerouting it
   would change a frozen mask.
2. In a scratch session from that DEF, turn every other routed net into
   special wiring of the same net, so that the router treats it as fixed,
   and route the touched nets on M1 to M5 (global, then detailed routing).
3. Splice the touched nets' new wiring into the DEF. Every other line stays
   as g05 wrote it, which the splice checks.
4. Load the result as the ECO run's database and run the flow's final
   report and GDS stream.

An XOR of the new GDS against g05's, layer by layer (``make eco2-xor``),
lists the changed masks and fails on any change outside M1 to M5 and V1 to
V4 or on any moved cell. V5 stays too, since nothing is routed on M6.
Sign-off's frozen check keeps ports, pins, pin order, outline, placement,
base layers and the clock tree (the three used spare flip-flops are new
sinks), and V5 to V9 with M6 to M9, with goals of no cell added, removed,
moved or resized.

Nets that are rerouted
----------------------

Every net whose pins change loses all of its wiring and is routed again on
M1 to M5. That includes existing nets that gain a load: the clock leaf
``clknet_leaf_11_clk``, the scan enables of the two chains, the core reset
copy ``net4211``, the region reset ``net2743`` and ``net8229``, the twelve
clamp outputs and the QN and old D nets of the sequencer's registers. The
step checks that none had a shape on M6 or above (``net2744``, one option for
the region reset, has M7 and was not used). The router does not reuse the
old wiring, so the RC of those nets changes, and sign-off timing and the
clock skew check judge the result.

Tests
=====

* The bench on ECO 2's sources (``make eco2-bench``) with a new test whose
  channel controller offers unowed returns on channels 4 to 7 over every
  clamp change, and checks DROPPED against the returns taken.
* The clamp multicycle check with unowed returns inside the switch window:
  it must fail on 1.2's RTL and final netlist, and pass on 1.3's.
* Sign-off's equivalence checks and the equivalence checker against the
  patched RTL, the gate simulations, the clamp and power-aware clamp
  simulations, the scan shift simulation, the four-state reset check, and
  mutants on ECO 2's sources.
