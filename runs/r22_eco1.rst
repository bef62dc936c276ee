r22_eco1: ECO 1, the DROP_TAG register on the routed layout of release 1.0
============================================================================

Release 1.1 adds the read-only register DROP_TAG (0x06, doc/interface.rst) as a functional ECO
on r22's routed database, so that the layout of release 1.0 stays as it is. ``make eco RUN=r22``
applied eco/rtl.patch and eco/tb.patch to a copy of the sources (build/eco/src), synthesized the
copy as the block is synthesized, and ran flow/functional_eco.tcl on r22's final database, then
the flow's final stage and GDS in the run folder r22_eco1. The whole ECO took under a minute of
layout time (18 s for the script at four threads, most of it reading the database); the final
stage and GDS took most of the rest.

What the script did
-------------------

The patch adds 28 flip-flops that hold each reorder lane's returned slot for one cycle, 9 for
the tag and the read path of address 0x06; bits 0 to 8 and 15 of the read data register change.
From the patched netlist, scripts/eco_cones.py took the fan-in cones of the 37 added and the 10
changed registers (eco/changed_registers.txt): 174 gates, reading 191 register outputs and four
clamp outputs of the region (BIST_PASS bits 4 to 7). The script's summary
(build/flow/r22_eco1/eco_summary.txt):

.. code-block:: text

   fill cells taken out: 55407
   cells removed: 33
   ungated leaves of clk: 265
   always-on chain flip-flops on ungated clk: 7666
   scan: g_rob\[0\].u_rob, 7 flip-flops inserted ahead of g_rob\[0\].u_rob.read_busy$_SDFF_PP0_
   scan: g_rob\[1\].u_rob, 7 flip-flops inserted ahead of g_rob\[1\].u_rob.read_busy$_SDFF_PP0_
   scan: g_rob\[2\].u_rob, 7 flip-flops inserted ahead of u_ret_xbar.g_lane\[0\].bus_data\[41\]$_DFF_P_
   scan: g_rob\[3\].u_rob, 7 flip-flops inserted ahead of g_rob\[2\].u_rob.outstanding\[5\]$_SDFF_PP0_
   scan: u_csr, 9 flip-flops inserted ahead of g_rob\[0\].u_rob.out_word1\[5\]$_DFFE_PP_
   start cells moved by placement: 0
   hold buffers added: 1
   fill restored: 55144, given way to new cells: 263
   nets whose wires were taken up: 172 of 384 touched
   new cells: 212 (37 flip-flops, 174 cone cells, 1 hold buffers)
   start cells resized: 0

The 33 removed cells are the read-data cones of 1.0 that nothing read any more (24 gates of
synthesis, five rebuffer cells, one remapped gate and three inverters). Detailed routing of the
touched nets ended with 0 violations after five iterations. The new cells sit beside the
reorder buffer's SRAMs and the register block in the west half (doc/images/layout_eco1.png, new
cells highlighted).

Sign-off
--------

The first sign-off run on the ECO (e01, ``--only`` without the bench groups) failed three
checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 638 s
           fail SS: 92 of 52021 loaded nets have no or partial parasitics (unrouted or open?): _02360_, _02522_, _02859_, _03235_, _05136_ and 87 more
   ERROR power        0 of 1 items passed, 1096 s
           error run: the parasitics do not fit the layout (net g_rob\[0\].u_rob.dropped_slot\[1\]$_DFF_P_ not found)

The new flip-flops had taken their names as synthesis writes them, with bare brackets, while
the database keeps every flattened name of the start with escaped brackets; the nets on their
pins could not be matched to the extracted parasitics. The script now gives them the escaped
form (commit e8b9d25), and the layout was built again. Run e02 was stopped for e03, the whole
sign-off with ``--record`` on the fixed layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 253 s
           note: placement: frozen.except allows 33 changes
           note: clock_tree: frozen.except allows 37 changes
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  rtl          7 of 7 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 1437 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS shimmy_ilv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen figures (e03): cells added 212 (goal: at most 422, twice the 211 cells of the patched
cones as synthesized), removed 33, resized 0, moved 0, nets rerouted 498. Ports, pins, pin order
and outline are unchanged; the clock tree is unchanged but for the 37 new sinks.

.. list-table:: Release 1.0 (s12 on r22) against release 1.1 (e03 on r22_eco1)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack SS / TT / FF, func and half (ps)
     - +30.6 / +152.8 / +217.0
     - +31.0 / +153.0 / +217.2
   * - Setup slack SS / TT / FF, shift (ps)
     - +678.6 / +756.9 / +800.6
     - +679.3 / +756.7 / +800.3
   * - Hold slack SS / TT / FF, every mode (ps)
     - +30.4 / +16.9 / +8.0
     - +30.4 / +17.0 / +8.0
   * - Clock pin slew at TT, port register skew (ps)
     - 25.9, 24.2
     - 30.9, 24.3
   * - Clock arrival at the port registers, SS / TT / FF (ps)
     - 331.6 / 231.0 / 173.7
     - 330.5 / 230.2 / 173.1
   * - Placed cells, registers, synthesized cells
     - 50,184, 9,190, 41,512
     - 50,363, 9,227, 41,490
   * - Cell area (um2), wire length (um), wire capacitance (pF)
     - 7,103.7, 424,865, 68.08
     - 7,128.7, 428,748, 68.84
   * - Power at the workload (mW), of it SRAMs
     - 45.71, 20.80
     - 44.95, 20.18
   * - Sign-off drop VDD / VDD_SW / VSS
     - 1.44 / 0.65 / 1.39 %
     - 1.40 / 0.64 / 1.35 %
   * - DRC markers beyond stock rules, markers in stock rules (default draw)
     - 0, 32,585
     - 0, 32,661

The workload's power is lower on 1.1 because its bench reads DROP_TAG after each DROPPED read,
which moves the measuring window's traffic by a few cycles (bench cycles 2,635 on 1.0, 2,723 on
1.1); the SRAMs' share follows their access count in that window.

Own checks and drop
-------------------

``make eco-checks`` (the block's own checks on the ECO's files, on the patched copy's sources)
passed every check: floorplan (utilization 55.8%), pin order (1,519 pins as in
doc/pin_order.csv), equivalence of the final netlist with the patched RTL (exit 0), reset X on
the patched RTL and the netlist, clamp simulation, power-aware clamp simulation (which in this
build ran on release 1.0's supply netlist, not the ECO's: review row E-10, fixed in commit
52bf432 and run again in s15, runs/s13_signoff_r22_eco1.rst), the netlist UPF read, scan shift, boundary (1,072 nets through clamps, no
always-on cell inside the region), cells (SLVT 0 of 50,363), clock skew at SS, TT and FF
(always-on 58, 38 and 29 ps, as on r22), the clamp register's multicycle condition on RTL and
netlist, and the stacked-slice trace and seam DRC (12,368 seam markers, all also in one slice's
edge windows). The scan chains are now 698, 698, 698, 698, 705, 705, 707, 698, 712, 698, 688,
370, 370, 367, 369 and 42 flip-flops long (9,223 scan flip-flops): chains 4, 5, 6 and 8 took the
new segments.

``make eco-ir``, worst of the five row offsets: at 1.5 mW per SRAM VDD 0.97%, VDD_SW 1.40%,
VSS 1.03% (as on r22); at the SRAMs' Liberty power VDD 1.92%, VDD_SW 0.80%, VSS 2.16%. ``make
eco-views`` wrote and opened the hand-off views of r22_eco1 (7,598 cells on VDD_SW and 42,777
on VDD in the supply netlist).

Worst paths
-----------

``make worst-paths WORST_SIGNOFF=build/signoff/e03 WORST_DEF=build/eco/final/final.def``, one
timer session per mode and corner on e03's parasitics; every slack equals e03's. The paths are
those of release 1.0 (runs/s12_signoff_r22.rst), which the ECO did not touch:

.. code-block:: text

   worst setup, func at SS: slack 31.0 ps      (half: the same path and slack)
     start     mem_req_ready[1] (arrival 806.2 ps)
     end       u_banks_on.g_bank[1].u_bank.u_queue.out_entry1[8]$_DFFE_PP_/D
     levels    11 cells, 4 of them buffers or inverters
     capture   clock arrival 303.2 ps, setup time 31.6 ps
     largest stages
       52.4 ps  u_banks_on._08011_/Y (AO32x1_ASAP7_75t_R)
       37.9 ps  rebuffer6614/Y (BUFx3_ASAP7_75t_L)
       35.1 ps  u_banks_on._07983_/Y (OR2x6_ASAP7_75t_L)
   worst setup, shift at SS: slack 679.3 ps
     start     u_csr.core_rdata[6]$_DFFE_PP_/QN
     end       u_reg_port.reg_rdata[6]$_SDFFE_PP0P_/D (3 cells, 193.0 ps)
   worst hold, func, half and shift at FF: slack 8.0 ps
     start     g_lane[3].u_lane.skid_addr0[33]$_DFFE_PP_/QN
     end       g_lane[3].u_lane.queue_row1[197]$_DFFE_PP_/SI (no cell between)
     capture   clock arrival 183.3 ps against launch 158.6 ps, hold time 7.1 ps

The setup path gained 0.4 ps over 1.0 as the tree's load changed by the 37 new sinks; the
capture clock still arrives about 50 ps before the port registers' reference pin. What would be
tried next for margin is as for 1.0: the ready input as the last select of the pop logic (an RTL
change for a full layout), or the output entries' clock delayed by up to 40 ps together with a
check of the ready input's hold at FF. The hold path is a scan link between leaf buffers 24.7 ps
apart at FF; stitching neighbours on one leaf buffer, or a delay cell on the closest SI nets, would
give it margin. In shift the read data crossing into the register port is the worst setup path,
with 679 ps to spare. In e03's own timing tables (timing/func/SS and FF, sta.tsv), the worst
setup slack at SS of an endpoint that the ECO added or changed is +182.3 ps
(``u_csr.drop_tag[3]``, from the address register), and the worst hold slack at FF +16.6 ps
(the SI of ``u_csr.core_rdata[7]``, a scan link of 1.0 whose D cone the ECO replaced) and
+18.8 ps on a new flip-flop (a scan link between two of lane 0's captured slot bits).
