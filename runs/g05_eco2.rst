g05_eco2: ECO 2, a metal-only change on the 1.2 GHz layout g05
================================================================

Release 1.3 adds the region return hold-off and the REVISION register to release 1.2 by a
metal-only change of g05 (the document ECO 2: region return hold-off). ``make eco2`` mapped
eco/eco2/gates.tsv onto g05's spare cells, joined them on g05's final database, routed the touched
nets on M1 to M5 in a scratch session that held every other net as fixed wiring, spliced that
wiring into g05's DEF and ran the flow's final stage and GDS in build/flow/g05_eco2. The layout
step takes about a minute at four threads (connect 2 s, routing 12 s, splice 12 s, database 4 s),
and the final stage and GDS most of the rest.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Try
     - Change
     - Result (the flow's final report, SS, func)
   * - 1
     - Hold-off from the next state of ``return_hold`` into each return buffer's ``ready_q``
       through an INV and a NOR2 after its next-state logic; empty condition unregistered;
       clamps close at *D* + 1
     - -344.7 ps: the next state of ``state[2]`` arrives at 987 ps, and four gates, a BUFx4 and
       200 um of wire to PD_SW follow it
   * - 2
     - Hold-off from the register (``return_hold``), a second register ``return_hold_seen``;
       empty condition still unregistered
     - -300.6 ps: region entry valid, clamp, a five-level OR tree split over three groups, 116 um
       to ``u_csr`` and 96 um back to the clamp register
   * - 3
     - Empty condition registered by the clamps (``close_ready``), clamps close at *D* + 3
     - -17.8 ps: ``mem_rsp_valid[4]`` into ``ready_q`` of bank 4, whose next-state logic gained
       the INV and NOR2
   * - 4
     - The hold-off joins the reset term of ``ready_q``'s next-state gate (its AO32's B inputs
       move to an AO22 of the region's reset and ``return_hold``), so the data inputs see no new
       gate. The first choice of reset net, ``net2744``, had wiring on M7, and the step stopped
       on it; ``net2743`` (M1 to M5) was used
     - worst +19.9 ps, the same path as g05 (``mem_req_ready[6]`` into ``out_valid1`` of bank 6)

What the step did
-----------------

The fourth attempt is the release. Its step, from build/flow/g05_eco2 (logs/5_1_connect.log,
logs/5_2_route.log, eco2/summary.txt):

.. code-block:: text

   eco2 spares: 58 spares in groups 06 15 20 22 23 29 30 32 33 34 35 36 37
   eco2: 58 spare cells joined, 111 nets touched
   eco route: 111 nets to route, top layer M5
   eco route: 53011 nets held as special wiring (1105111 shapes), 0 of them unrouted with two pins or more, after 1.8 s
   eco route: no violations, 111 nets routed within M2-M5
   def_splice: 111 nets spliced into .../eco2/routed.def

The 111 touched nets are 58 new nets, the 13 tie nets of the groups used, and 40 existing nets
that gained or lost a pin: the QN nets of ``state``, ``addr_q``, ``write_q``, ``eight_banks``,
``run_bist`` and ``clamp_open`` (14), the old next-state nets of ``state``, ``clamp_open`` and
``core_rdata[0]`` (6), the clamp outputs 176 to 187 (12), the core reset copy ``net4211``, the
region reset nets ``net2743`` and ``net8229`` (whose AO32 loads moved), two scan enables, the
scan link out of ``u_banks_on.g_bank[2].u_bank.u_rbuf.data[113]``, and the clock leaves
``clknet_leaf_11_clk`` and ``clknet_leaf_163_clk``. Each was routed again from scratch, since the router cannot add a branch
to a routed net. None had wiring on M6 or above, which the step checks.

Spares used and left, from the hand-off list ``shimmy_ilv_spares.csv``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Area (groups)
     - Used
     - Left
   * - Beside ``u_csr`` and ``u_reg_port`` (32 to 39)
     - 35: 10 NOR2, 9 NAND2, 9 INV, 3 BUFx4, 2 AO22, 2 SDFH
     - 53: 14 AO22, 14 SDFH, 7 INV, 7 NAND2, 6 NOR2, 5 BUFx4
   * - Grid over the always-on area (0 to 23)
     - 21: 7 AO22, 6 NOR2, 4 INV, 2 NAND2, 1 BUFx4, 1 SDFH
     - 243: 47 SDFH, 46 NAND2, 44 INV, 42 NOR2, 41 AO22, 23 BUFx4
   * - PD_SW (24 to 31)
     - 2: 1 AO22, 1 BUFx4
     - 86: 16 each of SDFH, INV, NAND2 and NOR2, 15 AO22, 7 BUFx4

The spares used, each with the gate of eco/eco2/gates.tsv that it implements, its lower left
corner and supply (build/flow/g05_eco2/eco2/spares_used.csv):

.. code-block:: text

   gate                  spare                              cell      x um     y um    supply
   rev_state_addr        u_spares.g36_nor1                  NOR2x1      6.156   39.690  VDD
   rev_addr_low          u_spares.g36_nor0                  NOR2x1      5.832   39.690  VDD
   rev_ones              u_spares.g36_nand1                 NAND2x1     5.454   39.420  VDD
   rev_state_write       u_spares.g36_nand0                 NAND2x1     5.346   39.690  VDD
   rev_addr_high         u_spares.g37_nand0                 NAND2x1    11.664   39.960  VDD
   rev_addr3             u_spares.g36_inv0                  INVx1       5.670   39.690  VDD
   rev_zeros_state       u_spares.g37_nor0                  NOR2x1     12.852   39.420  VDD
   rev_zeros_addr        u_spares.g37_nor1                  NOR2x1     13.716   39.420  VDD
   rev_zeros             u_spares.g37_nand1                 NAND2x1    12.366   39.690  VDD
   rev_read              u_spares.g32_nor0                  NOR2x1     12.096   36.450  VDD
   rev_data              u_spares.g36_ao1                   AO22x1      7.074   39.690  VDD
   drain_low             u_spares.g32_nor1                  NOR2x1     12.906   36.450  VDD
   drain_high            u_spares.g32_nand1                 NAND2x1    11.718   36.450  VDD
   drain_reset           u_spares.g33_nand0                 NAND2x1    16.956   36.720  VDD
   drain                 u_spares.g33_nor0                  NOR2x1     17.010   35.910  VDD
   drain_n               u_spares.g33_inv0                  INVx1      16.092   36.720  VDD
   run_bist              u_spares.g32_inv1                  INVx1      11.070   36.450  VDD
   closing               u_spares.g33_nor1                  NOR2x1     17.388   36.450  VDD
   closing_n             u_spares.g32_inv0                  INVx1      10.908   36.450  VDD
   drain_closing         u_spares.g34_nor1                  NOR2x1     12.366   42.390  VDD
   close_wait_n          u_spares.g32_nand0                 NAND2x1    11.394   36.450  VDD
   close_wait            u_spares.g34_nor0                  NOR2x1     12.042   42.390  VDD
   close_wait_inv        u_spares.g33_inv1                  INVx1      16.470   36.720  VDD
   hold                  u_spares.g37_inv0                  INVx1      11.448   39.960  VDD
   hold_next             u_spares.g32_ao0                   AO22x1     12.420   36.450  VDD
   hold_register         u_spares.g33_sdfh0                 SDFHx1     13.824   36.450  VDD
   hold_seen_register    u_spares.g33_sdfh1                 SDFHx1     15.282   36.450  VDD
   hold_seen             u_spares.g37_inv1                  INVx1      11.016   39.960  VDD
   hold_buffer           u_spares.g32_buf0                  BUFx4      13.230   36.450  VDD
   hold_seen_buffer      u_spares.g37_buf0                  BUFx4      13.932   39.690  VDD
   state0_old_n          u_spares.g06_inv1                  INVx1      14.742   30.240  VDD
   state0_next           u_spares.g33_nand1                 NAND2x1    17.172   36.990  VDD
   state1_old_n          u_spares.g34_inv1                  INVx1      11.178   42.660  VDD
   state1_next           u_spares.g34_nand1                 NAND2x1    11.718   42.390  VDD
   state2_old_n          u_spares.g06_inv0                  INVx1      14.904   30.240  VDD
   state2_next           u_spares.g06_nor0                  NOR2x1     15.876   30.240  VDD
   state3_old_n          u_spares.g35_inv1                  INVx1      17.064   42.120  VDD
   state3_next           u_spares.g06_nor1                  NOR2x1     16.200   30.240  VDD
   close_wait_buffer     u_spares.g33_buf0                  BUFx4      17.334   35.910  VDD
   clamp_wait_n          u_spares.g15_inv1                  INVx1      99.198   49.950  VDD
   clamp_now             u_spares.g15_inv0                  INVx1      98.766   50.220  VDD
   clamp_next            u_spares.g15_ao0                   AO22x1    100.494   50.220  VDD
   busy_01               u_spares.g23_ao1                   AO22x1     73.332   90.180  VDD
   busy_23               u_spares.g23_ao0                   AO22x1     72.522   89.910  VDD
   busy_45               u_spares.g20_ao0                   AO22x1     73.008   70.470  VDD
   busy_67               u_spares.g20_ao1                   AO22x1     73.170   69.930  VDD
   busy_89               u_spares.g22_ao1                   AO22x1     51.246   89.910  VDD
   busy_ab               u_spares.g22_ao0                   AO22x1     51.246   89.640  VDD
   idle_03               u_spares.g23_nor0                  NOR2x1     72.198   89.910  VDD
   idle_47               u_spares.g23_nor1                  NOR2x1     71.874   89.910  VDD
   idle_8b               u_spares.g20_nor1                  NOR2x1     72.576   70.740  VDD
   busy_07               u_spares.g23_nand1                 NAND2x1    71.550   89.910  VDD
   close_ready_late      u_spares.g23_nand0                 NAND2x1    70.902   89.910  VDD
   close_ready_next      u_spares.g20_nor0                  NOR2x1     71.928   70.740  VDD
   close_ready_register  u_spares.g23_sdfh1                 SDFHx1     69.552   89.910  VDD
   close_ready_buffer    u_spares.g23_buf0                  BUFx4      73.818   90.180  VDD
   hold_region_buffer    u_banks_sw.u_spares.g29_buf0       BUFx4     116.262   91.800  VDD_SW
   ready_reset           u_banks_sw.u_spares.g30_ao0        AO22x1    137.052   92.070  VDD_SW

Of the 80 spare flip-flops 77 are left, 61 of them on VDD. The groups beside ``u_csr`` are now
short of NOR2 and INV, and a further change there would draw on the grid groups 6 and 12, 15 to
20 um away.

Changed masks
-------------

``make eco2-xor`` against g05's GDS (build/eco2/checks/xor/report.txt):

.. code-block:: text

   M2 drawing       20/0           4.8918       602       0         0  yes
   V1 drawing       21/0           0.1468       453       0         0  yes
   V2 drawing       25/0           0.2981       920       0         0  yes
   M3 drawing       30/0           9.2746       628       0         0  yes
   V3 drawing       35/0           0.2091       484       0         0  yes
   M4 drawing       40/0          19.9658       413       0         0  yes
   V4 drawing       45/0           0.2183       379       0         0  yes
   M5 drawing       50/0          13.8084       183       0         0  yes
   cell instances: 112554 in the reference, 112554 in the layout, 0 added, 0 removed, 0 moved or changed
   unnamed instances (vias): 620556 in the reference, 1602 added, 634 removed
   PASS gds_xor: changed masks M2 V1 V2 M3 V3 M4 V4 M5, the layers outside M1 M2 M3 M4 M5 V1 V2 V3 V4 and the cell instances are as in the reference

M1, V5 and everything from M6 up are unchanged, as are every base layer, pin and label. The
moved-cell bad input (``make eco2-xor-case``) fails as it must.

Sign-off
--------

e2s1 is the whole sign-off of ECO 2 in the working tree at commit 55051f3, on the layout of the
fourth attempt (``signoff run signoff/shimmy_ilv_1200_eco2.toml -j 6 --record --out
build/signoff/eco2_full``, 105 minutes beside other runs):

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 272 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 1334 s
   PASS  gatesim      24 of 24 items passed, 2134 s
   PASS  drc          3 of 3 items passed, 2137 s
   PASS  rtl          7 of 7 items passed, 2485 s
   PASS  exceptions   3 of 3 items passed, 6292 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shimmy_ilv_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

e2s2, ``--release`` on the same layout in the working tree at commit e64787d (after e2s1's rows
were committed), with nothing pending, gave ``SIGNOFF PASS shimmy_ilv_1200_eco2: 30 passed``, the
record among them (23 of 23 figures within their bounds), in 90 minutes beside other runs.

e2s1's frozen figures are cells added, removed, resized and moved 0, and nets rerouted 111. Its
figures became ECO 2's rows in runs/signoff.csv (the record check writes them with
``--record`` and compares them in any later run).

.. list-table:: Slack, release 1.2 (s16) against 1.3 (e2s1), ps
   :header-rows: 1

   * - Check
     - 1.2 (g05)
     - 1.3 (g05_eco2)
   * - Setup SS / TT / FF, func and half
     - +27.9 / +124.6 / +168.5
     - +27.9 / +124.6 / +168.3
   * - Setup SS / TT / FF, shift
     - +594.9 / +675.1 / +720.3
     - +594.9 / +675.1 / +720.3
   * - Hold SS / TT / FF, func and half
     - +12.5 / +10.1 / +8.6
     - +12.6 / +10.3 / +8.7
   * - Hold SS / TT / FF, shift
     - +12.5 / +10.1 / +7.5
     - +12.6 / +10.3 / +7.5
   * - Power at the workload
     - 49.1 mW
     - 49.1 mW (49.13 against 49.11)

``make worst-paths`` with ECO 2's settings and e2s1's parasitics gives the same worst setup path
as 1.2 in func and half (``mem_req_ready[6]`` into ``out_valid1`` of bank 6, +27.9 ps) and in
shift (+594.9 ps), and the same worst hold path in shift (``scan_in[15]``, +7.5 ps). The worst
hold path in func and half is now a scan link inside bank 6's return buffer at +8.7 ps; 1.2's
(+8.6 ps, a scan link from the return crossbar into the reorder buffer) is no longer the worst.

.. code-block:: text

   worst setup, func at SS: slack 27.9 ps
     (reference: the register clock pin that the port's budget counts from)
     start     mem_req_ready[6] (arrival 813.7 ps)
     end       u_banks_sw.g_bank[2].u_bank.u_queue.out_valid1$_SDFF_PP0_/D
     reference u_ret_xbar.g_lane[1].win_data[61]$_DFF_P_/CLK at 349.8 ps
   worst hold, func at FF: slack 8.7 ps
     start     u_banks_sw.g_bank[2].u_bank.u_rbuf.tag[16]$_DFFE_PP_/QN (arrival 198.7 ps)
     end       u_banks_sw.g_bank[2].u_bank.u_rbuf.data[113]$_DFFE_PP_/SI
   worst setup, shift at SS: slack 594.9 ps
     start     u_csr.core_rdata[19]$_DFFE_PP_/QN (arrival 103.8 ps)
     end       u_reg_port.reg_rdata[19]$_SDFFE_PP0P_/D
   worst hold, shift at FF: slack 7.5 ps
     (reference: the register clock pin that the port's budget counts from)
     start     scan_in[15] (arrival 37.7 ps)
     end       u_reg_port.reg_rdata[16]$_SDFFE_PP0P_/SI
     reference u_reg_port.reg_rdata[25]$_SDFFE_PP0P_/CLK at 36.7 ps

ECO 2's own paths
-----------------

``make eco2-paths`` (``make worst-paths`` narrowed to each path, on e2s1's parasitics) gives the
worst setup at SS and hold at FF in func of each path that ECO 2 made:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Paths
     - Worst setup endpoint
     - Setup, SS
     - Hold, FF
   * - From ``return_hold`` (the hold-off register)
     - ``ready_q`` of bank 6's return buffer
     - +186.8 ps
     - +25.7 ps
   * - From ``return_hold_seen``
     - ``close_ready``
     - +383.8 ps
     - +29.3 ps
   * - Into ``close_ready`` (region entries through the clamps)
     - from bank 7's ``valid[0]``
     - +201.5 ps
     - +127.7 ps
   * - From ``close_ready``
     - ``u_csr.clamp_open``
     - +220.8 ps
     - +31.6 ps
   * - Through the AO22 that joins the hold-off to the region's reset
     - ``ready_q`` of bank 7, from the reset synchronizer
     - +76.8 ps
     - +192.5 ps
   * - Through REVISION's AO22 into ``core_rdata[0]``
     - from ``u_csr.state[0]``
     - +278.9 ps
     - +60.1 ps

The hold-off path, from ``return_hold`` into the return buffers, has 186.8 ps of setup slack and
25.7 ps of hold slack. None of ECO 2's paths comes near the worst path of the block.

Own checks, drop and hand-off
-----------------------------

``make eco2-checks`` at 263bd82 on the same layout passed every check:

.. code-block:: text

   PASS equivalence: layout.v equals the RTL (...)
   PASS reset_x: 41 control output bits known in all 302 samples from reset on, ID read 53494c56
   PASS clamp_power: VDD_SW off, 1072 clamp inputs unknown and 7815 always-on flops and every output known in all 136 samples, ...
   PASS scan_shift: 16 chains of 701 701 701 701 703 701 701 702 700 702 695 370 370 370 366 42 flops (9226 scan flops) ...
   PASS clock_skew SS: clk_always_on insertion 340 to 394 ps, skew 54 ps; clk_region insertion 360 to 424 ps, skew 63 ps; ... 77 spare flops tied off
   PASS clamp_multicycle: 12 changes of the clamp register with the region idle (0 with its return ready high and no return), 21806 loads, 472 unowed returns dropped, 864 offered around the changes ...
   PASS bad_clamp_window_1200: FAIL clamp_multicycle: region in use at a change of the clamp register, first clamp_open 1 to 0, cycle before the change: return taken on channels 7..4 (valid 0001, ...
   PASS bad_clamp_window_1200_netlist: FAIL clamp_multicycle: region in use at a change of the clamp register, first clamp_open 1 to 0, ...

The clamp window check (unowed returns on channels 4 to 7 around every change of the clamps,
closing and opening, and in BIST runs) passes on 1.3's RTL and final netlist and fails on 1.2's
RTL and final netlist. On both of 1.2's, the first failing cycle is 2575: a return is taken on
channel 4 in the cycle before the clamps close, which is the hazard that the integration notes
describe. The check without returns in the window passes on 1.3 as on 1.0 to 1.2.

The equivalence checker proved the final netlist equal to the patched RTL only with both
synthesis runs as hints, g05's (the layout's netlist) and the patched copy's, and with the three
used spare flip-flops renamed to their RTL registers in the compared copy. With one set of hints
it gave no answer in 900 s, and with both it once gave no answer in 900 s under load and proved
it in about a minute at 1,800 s; ``make eco2-checks`` now runs it at 1,800 s.

``make eco2-ir`` at 263bd82: 1.06 / 1.53 / 1.14% on VDD, VDD_SW and VSS at 1.64 mW per SRAM, and
2.12 / 0.86 / 2.37% at the SRAMs' Liberty power, the same as 1.2. ``make eco2-views`` wrote 1.2's
views and three more: the changed masks (the XOR above), the scan chain list (9,226 flip-flops)
and the pin order (1,519 pins as in doc/pin_order.csv). The view check's func constraints give a
worst hold of -10.5 ps at SS without drivers, the ``mem_rsp_data`` hold of row G-8, and sign-off
with the specification's drivers meets it. The DRC draws (runs/drc_draws.rst) checked every one of
the 59 windows that hold ECO 2's wiring, and none found a marker beyond the stock rules.

Rebuilds and CI
---------------

A clean clone of commit 750a168 (``make gds``, ``eco``, ``grade`` and ``eco2`` at four threads, 10.7
minutes in all) rebuilt r22, r22_eco1, g05 and g05_eco2. Their final DEFs are byte for byte the
working tree's, whose r22, r22_eco1 and g05 equal releases 1.0, 1.1 and 1.2 (s16). Their GDS files
differ only in the time stamps of the library and structure records (one BGNLIB and 228 to 300
BGNSTR records each), with every other record equal.

``make check-cases`` with the block's settings at f6e27db: all 26 bad inputs fail as they must,
the floorplan's free-spare case with its new recipe among them (it fails on r22 too, which has
no spares, because the renamed flop's data input is left open). With ECO 1's settings at
f29248f, all 26 fail as they must too. With the grade's settings at d9f990d, all 26 fail as they must
(a first grade run beside ECO 1's stopped on the ECO 1 bench case, whose folder build/eco/cases
both runs share, and was run again alone).

A CI rehearsal (``.ci/run`` in a clean clone of 750a168) failed its ECO 2 bench:
git had skipped ECO 1's testbench patch in the clone's build folder (review row V-7), so ECO 2's
testbench patch did not build. After the fix, ``.ci/run`` in a clean clone of b51a39e passed all 8
steps in 17.3 minutes at four threads.

What failed or stays open
-------------------------

* The first three attempts (above), and the choice of ``net2744``, stopped by the step's own
  check of frozen masks.
* The equivalence checker's budget (above).
* CI's skipped testbench patch (review row V-7), which also means that CI's ECO 1 and grade
  benches ran the block's testbench until b51a39e.
* The clean-clone ``make signoff`` of all four configurations was not run in this stretch, so the
  time of four lanes is not known and the release is not yet signed off from a clean clone.
* The runs.csv row of g05_eco2 has no overflow figure, since the ECO has no global route of its
  own (its scratch routing ended with 0 violations).
