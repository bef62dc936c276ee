s12: release 1.0, make signoff from a clean clone
=================================================

One ``make signoff`` in a fresh clone of commit 21eb3e9, with ``build/`` empty, ran synthesis, the
layout to GDS, the hand-off views and their checks, the whole sign-off, the project's own checks
and the drop at the bumps, each stage once, in one invocation. The final DEF equals r22's, so the
timing, power and drop figures of s10 (runs/s10_signoff_r22.rst) hold for it. Its sign-off run
printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         9 of 9 items passed, 79 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  macros       7 of 7 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  bench        16 of 16 items passed, 483 s
   PASS  crossings    9 of 9 items passed, 490 s
   PASS  coverage     3 of 3 items passed, 698 s
   PASS  parasitics   3 of 3 items passed, 726 s
   PASS  electrical   19 of 19 items passed, 726 s
   PASS  corners      14 of 14 items passed, 729 s
   PASS  slack        66 of 66 items passed, 730 s
   PASS  routing      6 of 6 items passed, 949 s
   PASS  power        4 of 4 items passed, 1124 s
   PASS  rtl          7 of 7 items passed, 1170 s
   PASS  ir           3 of 3 items passed, 1340 s
   PASS  gatesim      24 of 24 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1427 s
   PASS  exceptions   3 of 3 items passed, 3661 s
   PASS  clocks       24 of 24 items passed, 3662 s
   PASS  constrained  26 of 26 items passed, 3662 s
   PASS  sdc          30 of 30 items passed, 3667 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shimmy_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks and the drop at the bumps that followed in the same invocation printed:

.. code-block:: text

   PASS views: LEF, Liberty, netlist and parasitics read
   PASS views: shimmy_ilv_func.sdc read
   PASS views: shimmy_ilv_half.sdc read
   PASS views: shimmy_ilv_shift.sdc read
   PASS views: build/views/shimmy_ilv.gds has 229 cells and every macro holds its abstract
   PASS pg_netlist: 7598 cells on VDD_SW, 42598 on VDD, 50196 on VSS, supply ports VDD, VDD_SW and VSS
   PASS floorplan: aspect 1.601, utilization 54.0%, SLVT 0.0%, 12 macros, pins west 575 east 944, 16 chains
   PASS pin_order: 1519 pins (west 575, east 944) as in doc/pin_order.csv
   PASS equivalence: layout.v equals the RTL (exit 0 of the equivalence checker, see build/checks/equivalence/run.log)
   PASS reset_x: 41 control output bits known in all 302 samples from reset on, ID read 53494c56
   PASS reset_x: 41 control output bits known in all 302 samples from reset on, ID read 53494c56
   PASS clamp_sim: 1072 clamp inputs at X; 128 loads on banks 0 to 3 delivered in order; 7714 always-on flops and 657 output bits known in all 136 samples
   PASS clamp_power: VDD_SW off, 1072 clamp inputs unknown and 7714 always-on flops and every output known in all 136 samples, 128 loads on banks 0 to 3; VDD_SW on, BIST_PASS fff, 128
   PASS upf: build/views/shimmy_ilv.upf read, upf_version 1, create_power_domain 2, create_supply_port 3, create_supply_net 4, connect_supply_net 3, set_domain_supply_net 2, add_port_
   PASS scan_shift: 16 chains of 698 698 698 698 698 698 698 698 698 698 688 370 370 367 369 42 flops (9186 scan flops) each return their stream over 898 shift clocks
   PASS boundary: 1072 nets leave through clamps, 0 unclamped, 0 region cells outside, 0 always-on cells inside
   PASS cells: utilization 55.7% (7104 um2 cells and 3371 um2 macros in 18801 um2 of core), SLVT 0 of 50184 cells, 0.0% (at most 28%)
   PASS clamp_multicycle: 12 changes of the clamp register with the region idle (6 with its return ready high and no return), 21194 loads, 15 unowed returns dropped
   PASS clamp_multicycle: 12 changes of the clamp register with the region idle (6 with its return ready high and no return), 21194 loads, 15 unowed returns dropped
   PASS stack_trace: supplies connect across the seam only where the design joins them
   PASS stack_drc: all 12368 markers of the seam window are also in one slice's edge windows
   PASS ir VDD: 6.81 mV (0.97 %, limit 2.4 %) at row offset 8.000 um, at (173.5020, 41.8500) um, SRAMs 1.5 mW
   PASS ir VDD_SW: 9.78 mV (1.40 %, limit 2.4 %) at row offset 24.000 um, at (166.6380, 90.9600) um, SRAMs 1.5 mW
   PASS ir VSS: 7.24 mV (1.03 %, limit 2.4 %) at row offset 32.000 um, at (145.8540, 90.5760) um, SRAMs 1.5 mW
   PASS ir VDD: 13.42 mV (1.92 %, limit 2.4 %) at row offset 32.000 um, at (16.9020, 102.8700) um, SRAMs at their Liberty power
   PASS ir VDD_SW: 5.57 mV (0.80 %, limit 2.4 %) at row offset 16.000 um, at (170.1000, 58.5900) um, SRAMs at their Liberty power
   PASS ir VSS: 15.11 mV (2.16 %, limit 2.4 %) at row offset 32.000 um, at (38.3820, 90.5760) um, SRAMs at their Liberty power

``make signoff`` exited with 0. CI's steps ran in a clean clone of commit c933ee3 at reduced thread
counts: six of seven passed, and the bad equivalence input then found no answer within the
budget, so it was replaced by the output inverter of commit a687e16, whose case then passed
(``make check-cases-ci``).

Worst paths
-----------

``make worst-paths`` printed the worst setup path of each mode at SS and the worst hold path at
FF, one timer session per mode and corner, on r22's final DEF with s12's own parasitics
(``WORST_SIGNOFF`` set to s12's output folder, ``WORST_DEF`` to its final DEF). Each slack
equals the one that s12 reported, to the 0.1 ps that the script prints.

.. list-table:: Worst paths of r22 (s12's parasitics)
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ps)
     - Start
     - End
     - Cells
   * - func, half
     - setup, SS
     - +30.6
     - ``mem_req_ready[1]``
     - ``u_banks_on.g_bank[1].u_bank.u_queue.out_entry1[8]``
     - 11
   * - shift
     - setup, SS
     - +678.6
     - ``u_csr.core_rdata[6]``
     - ``u_reg_port.reg_rdata[6]``
     - 3
   * - func, half, shift
     - hold, FF
     - +8.0
     - ``g_lane[3].u_lane.skid_addr0[33]`` (QN)
     - ``g_lane[3].u_lane.queue_row1[197]`` (SI)
     - 0

The functional setup path is the bank queue's pop. The channel's ready enters at the port's
450 ps budget after the reference clock pin (354.6 ps), passes the 27.5 ps hold buffer
``hold11373`` and the input buffer, and then nine levels of the pop logic, among them a
rebuffer with a fanout of 18, into output entry bit 8 of bank 1 (the largest stages, from the
script's log):

.. code-block:: text

                      450.0  804.6 ^ input external delay
     1    0.8   12.4    3.3  807.9 ^ mem_req_ready[1] (in)
     1    1.2   14.7   27.5  835.3 ^ hold11373/Y (BUFx2_ASAP7_75t_R)
     4    6.0   17.8   22.6  857.9 ^ input156/Y (BUFx6f_ASAP7_75t_L)
     4    5.8   21.2   35.1 1002.9 ^ u_banks_on._07983_/Y (OR2x6_ASAP7_75t_L)
    18   10.3   48.3   37.9 1040.8 ^ rebuffer6614/Y (BUFx3_ASAP7_75t_L)
     1    0.8   26.8   52.4 1093.2 ^ u_banks_on._08011_/Y (AO32x1_ASAP7_75t_R)
                17.6    0.1 1121.3 ^ ...u_queue.out_entry1[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

The capturing clock reaches the output entry at 304.4 ps, 50 ps before the reference pin that
the budget counts from. The data path from the port to D takes 316.7 ps of the 347.2 ps that the
budget, this skew, the setup time and the uncertainty leave. We would try two things for margin.
The first is to make the ready input the last select of the pop logic, so that both next values
of the output entries are formed from registered state and ready only picks one of them in the
cell before D. That is an RTL change for a later release. The second is to delay the clock of
all three output entries of each queue together by up to 40 ps in the tree. Entry 0 drives
``mem_req_row`` and ``mem_req_tag``, which had 143.5 and 124.2 ps of setup slack at SS in the
port budgets, and the other entries feed only the entry below them. The hold of the ready input
into the entries must then be checked again at FF, because the same delay comes off it.

In scan shift the core runs at 100 MHz, and the worst setup path is the read data crossing from
``clk`` into the register port, bounded at 909 ps with the clock latency ignored. Its three
cells take 193.7 ps, so nothing needs doing there.

The hold path is the same in all three modes. The scan chain stitches ``skid_addr0[33]``'s QN
straight to the SI of ``queue_row1[197]`` in lane 3, with 0.1 ps of wire. The two registers hang
on different leaf buffers, and the capture clock arrives 24.9 ps after the launch clock at FF.
With the 10 ps uncertainty and the 7.1 ps hold time, less 18.5 ps of reconvergence credit, that
leaves 8.0 ps of the 31.4 ps from clock to SI. The timer keeps this SI check in the functional
modes although ``scan_en`` is held at 0 there, so it is the worst hold path in every mode. We
would try stitching neighbours on the same leaf buffer first, and a delay cell on the closest SI
nets next.

The record of release 1.1 needs the same section once its sign-off has run. The target then takes
``WORST_SIGNOFF`` and ``WORST_DEF`` of that run.
