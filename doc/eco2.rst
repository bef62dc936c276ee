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
one cycle later.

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
* Each return buffer of channels 4 to 7 loads ``ready_q`` low while the
  register's next state is high, so ``mem_rsp_ready`` is low from the cycle
  after *D*. Using the next state rather than the register saves a cycle.
* The sequencer closes the clamps only in a cycle in which ``return_hold`` is
  set and no return entry of channels 4 to 7 is valid after the clamps. With
  no unowed return about, that is the cycle after *D*, so the clamps close at
  *C* = *D* + 1, one cycle later than in 1.2. A return taken up to *D* makes it
  wait until the crossbar has taken the entry.

No return can then be taken on channels 4 to 7 at edges *D* + 1 to *C* + 1,
and no return entry of theirs is valid in the cycles that end at *C* and
*C* + 1. Returns of loads are never held off, because every load has been
delivered by *D*. The interface specification gives the cycles in its
section Mode changes.

REVISION is one more case of the read data multiplexer: ``core_rdata[0]``
loads 1 in EXECUTE for a read of 0x07.

The gates
=========

``eco/eco2/gates.tsv`` lists the change as 62 spare cells of g05, one line a
gate, with the nets that it joins named by the pins of g05's netlist.
``scripts/eco2_spares.py`` gives each gate the nearest free spare of its cell
on its supply, measured from an anchor cell.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Function
     - Spares
     - Where
   * - REVISION decode into ``core_rdata[0]``
     - 11
     - Groups 32, 36 and 37 beside ``u_csr``
   * - DRAIN decode with the core reset, hold-off register and its next
       state, the four state bits' next state while waiting
     - 27
     - Groups 6, 32 to 35 and 37 beside ``u_csr``, and one BUFx4 toward the
       region
   * - Clamp register's next state while waiting
     - 3
     - Group 15, 6 um from ``u_csr.clamp_open`` (which sits by the clamps)
   * - Return entries of channels 4 to 7 empty (an OR of the twelve clamp
       outputs ``u_clamp.u_and[176]`` to ``[187]``) and its buffer
     - 13
     - Groups 20, 22 and 23, 15 to 35 um west of those clamps
   * - ``ready_q`` of return buffers 4 to 7 low during the hold-off
     - 8
     - Groups 26, 29 and 30 in PD_SW, on VDD_SW

Gates on VDD drive into the region only (the hold-off to ``ready_q``), and
every gate whose input comes from the region sits in the region, so no new
signal leaves PD_SW without a clamp. The flip-flop's D, SE and SI, and every
used input, are taken off the group's TIELO net. Unused inputs of used
spares stay tied.

Scan and clock
--------------

The hold-off register is ``u_spares.g33_sdfh0``. It joins the always-on chain
between ``u_csr.state[2]`` and ``g_rob[0].u_rob.head[2]``, the link that it
lengthens least (1 um): its SI takes ``state[2]``'s QN, ``head[2]``'s SI moves
to its QN, and its SE takes ``head[2]``'s scan enable. Its clock is
``head[2]``'s leaf net of clk, ``clknet_leaf_11_clk``. The chain grows by one
and the flop inverts, as every SDFHx1 does. The scan shift simulation and the
chain list are redone from the new netlist.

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

An XOR of the new GDS against g05's, layer by layer, lists the changed masks
and fails on any change outside M1 to M5 and V1 to V5 or any moved cell.
Sign-off's frozen check keeps ports, pins, pin order, outline, placement,
base layers and the clock tree (the hold-off register is a new sink), and
M6 to M9 with V6 to V9, with goals of no cell added, removed, moved or
resized.

Timing to watch
---------------

* The hold-off next state starts from ``state[2]``'s old next state, which
  is late (it includes the drain condition from every reorder buffer), and
  runs from ``u_csr`` on the west side to PD_SW on the east (about 120 um)
  through one BUFx4.
* The empty condition runs from the clamps (north, x about 85 um) through the
  OR tree and one BUFx4 to ``u_csr`` and then to the clamp register by the
  clamps. Its first part starts at the clamp enable, so it is one of the
  two-cycle paths from ``clamp_open``.
* ``core_rdata[0]`` gains four gate levels.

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
