=========================
Shimmy-ILV design review
=========================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Findings DR-1 to DR-11 come from that
review, and R2-1 to R2-5 from a second review of the fixed plan. Rows B-1 to
B-17 are faults that the runs found while the design was built, and T-1 to
T-5 gaps in the tests that were closed for the release. T-6 to T-12 are the
hazards that the testbench met in ECO 1, the DROP_TAG register of release
1.1, and E-1 to E-10 those that its layout script and make targets met on the routed layout
of release 1.0. G-1 to G-9 are the faults that the 1.2 GHz grade's new layout met, in its
scripts, its checks and the hand-off views of 1.0 and 1.1. V-1 to V-6 come from an independent review of ECO 2's plan (release 1.3) and from its first routed layouts, and V-7 from a CI rehearsal. T-13 to T-15 are the testbench cases added for release 1.4, P-1 to P-7 come from an independent review of its power plan, which ran beside its first layout p01 rather than before it, and L-1 and L-2 from its own checks. Q-1 to Q-8 come from an independent review of release 1.5's clock tree plan, given the plan and the measurements of p02 before the first layout of 1.5, with trials of the scripts at the tree stage only. H-1 to H-6 come from an independent review of release 1.6's register port change (ECO 3), given the fault report, the RTL patch, the documents and the first routed ECO, with its timing read on that layout and on q05. Each row gives the failing case, the fix now in the design
or the reason for none, and the run or check that covers it with its
result.

Bench runs are judged by the whole sign-off on the RTL and on the synthesized
and final netlists, in runs s01 (layout r07), s03 (layout r19) and s10 (the
release layout r22, from a clean clone). Rows name the run that last covered
them. The project's own checks ran with ``make checks`` on r22, the floorplan
and equivalence checks on its placed layout and the others on its final
layout, and ``make ir`` ran on r22 at 1.5 mW per SRAM and at the SRAMs'
Liberty power. The ECO's rows name its layout r22_eco1, the whole sign-off
run e03 on it, and ``make eco-checks`` and ``make eco-ir``, the same own
checks and drop on the ECO's files.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - After reset the slice is in four-bank mode with the clamps closed.
       BIST runs, the region's collars are unclocked, and their fail bits
       read 0 through the clamps, so a stuck bit in bank 5's SRAM reads as a
       pass.
     - serious
     - Each collar holds a pass bit that is set only at the end of a clean
       run. The region's SRAMs are tested only in eight-bank mode.
     - Bench run bist_fault (banks 1 and 5 stuck, read 0xF0D in four-bank
       and 0xFDD in eight-bank mode). It passes on the RTL and on both
       netlists in s03. In s01 it failed on the netlists, where the fault
       missed bank 5's SRAM, whose path the flattening renames, and the
       bench now names the SRAM by the part of the path that every view
       keeps.
   * - DR-2
     - Lane 0 has slots 0 to 109 outstanding when ``rst_n`` pulses. Channel 1
       then returns the old tag {0, 0}, and the first new load of lane 0
       takes slot 0 and delivers the old data.
     - serious
     - The channel controllers and the vector unit are reset with ``rst_n``
       (integration contract). The reorder buffer keeps an issued bit per
       slot and drops and counts a return whose slot is not outstanding.
     - Bench runs core_reset and unsolicited, which pass in s01 and s03.
       A stale return after the slot has been reused cannot be detected
       (still open, a limit stated in the integration notes).
   * - DR-3
     - A register reset during a switch to four banks is followed by a
       status read. The core finishes the drain, sees the new request high
       and acknowledges a read that never executed. With the control
       register on ``reg_clk``, the reset would also close the clamps on live
       traffic.
     - serious
     - The control and status registers are in the core domain and reset
       only by ``rst_n``. After a register reset the port forwards nothing
       until the core's acknowledge is low, and the core captures address and
       data when it takes a request.
     - Bench run reg_reset, which passes in s01 and s03
   * - DR-4
     - The requirements put full scan in the RTL, and the plan inserts scan
       flip-flops and chains in the flow.
     - serious as reported
     - Not adopted as proposed. Scan muxes in the RTL would map to about
       10,000 separate MUX2 cells and fix a chain order that placement must
       undo. The RTL is scan-ready instead, and the flow swaps the flip-flops
       and stitches 16 chains by location.
     - Scan shift check on r19, which passes with 16 chains of 42 to 699
       flops (9,186 scan flops). Equivalence with ``scan_en`` at 0 passes on
       the placed r19 and in sign-off's equiv check (s03).
   * - DR-5
     - With a two-flop synchronizer and synchronous resets, the registers
       reset three edges after ``rst_n`` falls, and up to 12 requests and 24
       returns are taken and lost meanwhile. With ``clk`` stopped nothing
       resets.
     - minor
     - The synchronizer is built from the kit's asynchronous-reset
       flip-flops, and its output gates every port's valid and ready at once.
     - The bench fails any run in which a core port is active while
       ``rst_n`` is low, or ``reg_ack`` is high while ``reg_rst_n`` is low.
       Every run passes in s01 and s03.
   * - DR-6
     - Bank 2's queue holds three requests when BIST starts. March C-
       rewrites every word and three requests go out with row 0 and tag
       {0, 0}, so the real loads never return and the lane hangs.
     - minor
     - A BIST start is taken like a mode change. The slice stops taking
       requests, drains, runs BIST, empties the bank queues and then
       acknowledges.
     - Bench run bist_busy (about 100 loads outstanding at the start), which
       passes in s01 and s03
   * - DR-7
     - At stride 47 four consecutive requests hash to bank 7, and the fourth
       reaches the channel at edge 8. This is legitimate contention, but it
       fails a latency goal read from the strided run.
     - minor
     - Latency is defined without contention, and a directed run of
       isolated loads measures it.
     - Bench run latency, 5 cycles for requests and 4 for returns (limit 7),
       in s01 and s03
   * - DR-8
     - Banks 0 to 3, the return crossbar and the region's return-buffer
       clamps, with 10% for clock and repair cells, need about 2,800 um2 of
       cells beside 1,475 um2 of SRAMs in a 90 x 56 um quadrant, about 78%.
     - serious
     - The return crossbar and those clamps move to the middle band at the
       region's south-west corner, and the region's return buffers to its
       west side.
     - Floorplan check on the placed r19, with 59%, 55%, 56% and 45% in the
       south-west, south-east, north-west and north-east quadrants (limit
       75%). Global routing of r19 ends 45 tracks over the adjusted capacity
       on 44 edges, all with free tracks, and detailed routing with no
       violation.
   * - DR-9
     - Slices stack at about 112 um, not a multiple of the 40 um bump pitch, so the
       bump rows land at a different height in each slice and the region may get one
       VDD_SW bump. Pins placed under one slice's bumps are wrong for the
       next.
     - serious
     - Supply and ground alternate by bump column, which does not move. Each
       column lands on a full-height group of M9 straps that is the supply
       pin. IR drop is analysed at the worst row offset.
     - ``make ir`` at all five row offsets on r19, at 1.5 mW per SRAM. The
       worst drop is 9.25 mV on VDD, 11.05 mV on VDD_SW and 8.55 mV on VSS,
       against 16.8 mV (estimates). Sign-off's drop check fails (B-5).
   * - DR-10
     - The west-edge ports add up to 575 signal pins, not about 500.
     - minor
     - The count is corrected and the split between M4 and M6 is derived
       from it.
     - Floorplan check on the placed r19, with 575 pins west and 944 east,
       760 on M4 and 759 on M6
   * - DR-11
     - A ``req_ready`` that depends on the hashed bank's queue passes the
       48-bit XOR tree and a full flag, about 460 to 500 ps, against 519 ps
       left after the 360 ps port budget.
     - minor
     - Each lane has a two-entry skid buffer, so ``req_ready`` comes from a
       flip-flop.
     - Sign-off's timing at SS. Every path to ``req_ready`` starts at the
       lane's ready register or at the reset synchronizer. The worst has
       111.7 ps of setup slack on r19 (s03) and 179.0 ps on r07 (s01).
   * - R2-1
     - BIST is running when the register port is reset. The master then
       writes four banks, the port forwards it, and the old BIST acknowledge
       answers it, so the write is acknowledged and never executed.
     - serious
     - The core holds busy until its work is done and it has seen the
       request low. After a reset the port forwards nothing until the
       synchronized busy and acknowledge are both low.
     - Bench run reg_reset, which passes in s01 and s03
   * - R2-2
     - Two abutted slices: the full-height M9 straps of one slice's VDD_SW
       column touch the VDD part of the same column in the slice above,
       shorting the rails.
     - serious
     - VDD_SW straps end one spacing inside the north edge, and the supply
       column is split at the region boundary.
     - Slice seam check in the grid step of every run, which passes on r19
       (26 supply shapes at the north edge, 32 at the south edge). The
       stacked-slice checks pass on r22: the supply trace of two abutted
       slices finds each slice's VDD_SW on a net of its own and VDD and VSS
       joined only by the 26 M9 contacts of the bump columns and the VDD
       straps over the region, and the flow's deck on 5 um each side of the
       seam finds no marker that one slice does not have. The latch-up rule
       is judged only within that window. A VDD_SW strap drawn to the north
       edge fails the trace, and one ending 0.5 um short of it the seam
       DRC.
   * - R2-3
     - A CTRL write is acknowledged, and a core reset follows before
       ``reg_req`` falls. The port sees the core idle again and forwards the
       finished write a second time.
     - serious
     - After reset the core holds a restart level until it has seen the
       request low. The port withdraws and resends the request only if
       ``reg_ack`` had not been given.
     - Bench run core_reset, which passes in s01 and s03
   * - R2-4
     - Repair buffers inserted between a region driver and its clamp would
       sit on VDD with undriven inputs when VDD_SW is off.
     - serious
     - Every buffer between a region driver and its clamp stays inside the
       region on VDD_SW.
     - Boundary check on r19. All 1,072 nets that leave the region pass a
       clamp, and no cell sits on the wrong side of the boundary.
   * - R2-5
     - ``test_mode`` forces the clamps open in capture as well as in shift,
       so scan cannot detect a clamp stuck open.
     - minor
     - ``scan_en`` forces the clamps open instead, so the clamp register
       controls them in capture.
     - Scan shift check and clamp simulation on r19, which both pass. No
       capture patterns were generated.
   * - B-1
     - The kit's register file abstract draws its M4 supply bars 0.024 um
       east of the signal pins, where 0.072 um is needed beside a bar that
       wide. Detailed routing of r05 stopped with 3,820 violations at the
       register files' pins.
     - serious
     - The layout reads a run-time copy of the abstract whose bars start at
       the macro's M4 obstruction, 0.100 um in (``flow/register_file_lef.tcl``).
       Size, pins and obstructions are the kit's.
     - Detailed routing with no violation from r06 on, r19 included.
       Sign-off's DRC takes the register file as its LEF pins, so the
       spacing to the kit's own bars is not checked (still open).
   * - B-2
     - Timing repair rebuilt cones of logic and folded clamp gates into the
       always-on logic behind them, which then read the region's outputs
       directly (24 unclamped nets on r07, 34 on r09).
     - serious
     - The clamp cells are kept as they are from the clock tree on, after
       placement has buffered the ports, and every cell the flow adds in the
       region joins PD_SW by connection (r17).
     - Boundary check on r19, 0 unclamped nets. Clamp simulation on r19,
       with 1,072 clamp inputs at X and 7,714 always-on flops and 657 output
       bits known in every sample.
   * - B-3
     - The clamp register fans out to every clamp, and its buffer tree sits
       in series with the return crossbar (-88.9 ps in func on the placed
       r02). Its two-cycle paths hold only while the region's outputs are
       idle around every change. A channel that returned a tag it does not
       owe during a switch would be taken in the cycle after the clamps
       close.
     - minor
     - Paths from the clamp register get two cycles for setup, with the
       reason in the constraints. The integration notes forbid a return of
       a tag that the channel does not owe, in particular during a switch.
     - Clamp multicycle check on the RTL and on the final netlist (region
       outputs idle in the cycle before and after every change, through
       switches, BIST and unowed returns outside switches, and every clamp
       following the register). Both pass on r21 with 12 changes of the
       clamp register, 21,194 loads and 15 unowed returns dropped, and both
       fail on a clamp register that follows the written mode bit at once.
   * - B-4
     - The port buffers that r07 added at the scan outputs took over the
       ports, and on chains 11 to 14 the old net still joined clamp and
       buffer. Sign-off found four loops and two drivers on each of
       ``scan_out[14:11]`` (s01).
     - serious
     - The scan stitch keeps every port on its own net behind one buffer and
       stops unless each scan output has exactly one driver (r09).
     - Sign-off's structure, equiv and rtl checks, which pass on r09, r18
       and in s03
   * - B-5
     - Sign-off added the specification's 1.5 mW per SRAM (``macro_mw``) to
       the register file's own Liberty power, so each SRAM counted about
       7.5 mW and the drop read 3.92% on VDD, 4.60% on VDD_SW and 3.78% on
       VSS on r19 (s03).
     - serious as measured
     - The specification's limits were corrected and no longer add
       ``macro_mw``, so sign-off counts each SRAM at its Liberty power alone.
       That still read 3.19%, 3.72% and 3.07% on r19 (s04), which B-13,
       B-14 and B-16 closed.
     - Sign-off's ir check on r22 (s09d): 1.44% on VDD, 0.65% on VDD_SW and
       1.39% on VSS (limit 2.4%). ``make ir`` at 1.5 mW per SRAM reads
       0.97%, 1.40% and 1.03% on r22.
   * - B-6
     - The region's clock gate (ICGx1) drove the region's whole tree from
       the region's corner. At SS the region's registers arrived 60 to 70 ps
       after the others, and sign-off's port skew read 100.3 ps against
       45.45 ps (r09).
     - serious
     - A BUFx12 of the region's tree follows the gate, so the gate drives one
       input (r18).
     - Own clock skew check at SS, TT and FF on r19, which passes. At SS
       the region's registers are clocked at 351 to 375 ps against 332 to
       360 ps outside. Sign-off's port skew
       at SS reads 22.5 ps (limit 45.45 ps) in s03.
   * - B-7
     - The register files joined the leaf of the nearest flop after the
       tree was built. Their two clock pins of 25 fF each took twelve
       leaves to 99.1 ps of slew at TT (r18, limit 60 ps).
     - serious
     - Each register file clock pin had its own BUFx12, driven from the net
       above its leaf (r19). Since r21 the pin's own clock gate (B-13) takes
       that place as an ICGx3, driven from the same net.
     - Sign-off's clocks check, which passes in s03 with a worst flop clock
       pin slew of 24.7 ps at TT (99.9 ps in s01), and on r21 in s06.
   * - B-8
     - At the planned return buffer depth of 4, placement gave 50,663 cells
       before the clock tree and hold repair, 2,700 over the planned
       48,000 (r01).
     - minor
     - ``RETURN_DEPTH`` is 3 from the RTL freeze on, 46,244 placed cells
       (r03).
     - Bench run workload, 3.85 loads per cycle at depth 3 (limit 3.6), in
       s01 and s03
   * - B-9
     - The planned die height of 113.4 um puts the bump rows at sixteen
       different heights in a stack of sixteen slices, each a separate drop
       case and a separate VDD_SW bump to find.
     - serious
     - The die is 179.28 x 112.0 um, so the slices share five row offsets
       (0, 8, 16, 24 and 32 um). The region starts at 55.62 um, so that every
       offset has a VDD_SW bump.
     - ``make ir``, which fails on an offset without a bump, feeds every
       offset on r18. Floorplan check on r19.
   * - B-10
     - The reset check found scan outputs unknown after reset, since chains
       ended on data flops without reset (r09). ``scan_out[15]`` then read
       unknown in the first two samples, before ``reg_clk`` had an edge.
     - minor
     - Each chain ends on the flop with a synchronous reset nearest its end
       (r09). Registers reset synchronously by design, so the check samples
       once each clock has had an edge in reset.
     - Reset check on the RTL and the final netlist of r19, with 41 control
       output bits known in all 302 samples
   * - B-11
     - The rows were made before the region (r03, r04), so the rows in the
       region's height carried VDD_SW rails across the whole core. The grid
       shorted 462 VDD pins of taps and end caps and cut 326 parts off VDD.
     - serious
     - The voltage area is made before the rows, and the grid build stops
       when any row runs through the region's boundary.
     - Grid connection check in every run, all three nets connected on r19.
       Sign-off's grid check passes in s01 and s03.
   * - B-12
     - Synthesis built the reset synchronizer's test bypass as an OA222
       with a consensus term, which case analysis on ``test_mode`` does not
       cut, so ``rst_n`` reached the channel valids and readies at -19.9 ps
       (placed r03).
     - minor
     - The bypass is built from kit cells, with ``test_mode`` on one input
       of an AO22 (RTL freeze).
     - Sign-off's slack check at SS, FF and TT in every mode, which passes
       in s01 and s03
   * - B-13
     - The register file's Liberty charges 1.345 pJ on every edge of each
       clock pin, and both pins were clocked every cycle, so each SRAM drew
       5.9 to 6.0 mW whatever its use, 71.9 of the workload's 97.0 mW (r19,
       s04).
     - serious
     - Each port's clock has its own clock gate, enabled by that port's
       access, with ``scan_en`` as test enable (RTL, commit d288cd7). The bank
       queues' SRAMs, which the strided workload never fills, fall to their
       leakage (0.13 mW), and the reorder buffers' to 4.9 mW.
     - Sign-off's power check on r21 (s05): 46.2 mW at the workload, of which
       20.8 mW is the SRAMs. Bench, coverage, mutants and equivalence pass
       on the gated RTL.
   * - B-14
     - The reorder buffers' four SRAMs stood in one row up to 40 um west of
       the only VDD column of the west half and drew their current sideways
       on M8, which set the worst drop of VDD (22.3 mV at ``g_rob[0]``) and
       VSS (21.5 mV at ``g_rob[2]``) in s04 (r19).
     - serious
     - They stand two by two, centred between the west VSS and VDD columns,
       so each M8 band feeds two of them over at most 26 um (r21).
     - Drop map of s05 (r21): the worst point of the reorder SRAMs is
       8.2 mV on VDD and 9.3 mV on VSS. Placed drop estimates of r20 and
       x1 in the record of r21.
   * - B-15
     - The make include removed every later stage's results when a stage
       was rebuilt. Make reads each target's date once, so a later stage
       whose inputs came out unchanged counted as built though deleted, and
       a second ``make`` was needed (r19).
     - minor
     - Each stage removes only its own results (commit 3937647).
     - One ``make signoff`` in a clean clone, which rebuilds every result.
   * - B-16
     - Each SRAM was fed through three 0.12 um M5 straps per net and M8 to
       M5 stacks of at most two rows of cuts, so even the SRAMs under a
       bump column read 11 to 18 mV (s04). A macro grid with straps of its
       own comes out empty inside the region, on M5, M6 or M7, with or
       without halo, and in either domain.
     - serious
     - The always-on SRAMs have macro grids with M5 straps of 0.312 um at
       1.08 um and via stacks to M8 (r21, six rows of cuts from r22, B-17).
       The region's SRAMs keep the region's straps, and with gated clocks
       they draw 0.13 mW.
     - Sign-off's ir check on r21 (s05), 1.47% on VDD and 1.32% on VSS, and
       on r22 (s09d), 1.44% and 1.39%. Placed estimates: 19.8 to 12.4 mV on
       VDD with the macro grids (x1 to x2).
   * - B-17
     - The macro grids' full via stacks from M5 to M8 left landing pads on
       M6 as tall as the M8 straps (1.77 um), where M6 allows 0.64 um.
       Sign-off's DRC found 47 in its sample of windows on the clean-clone
       rebuild of r21 (s08), and a count over the grid found 1,214.
     - serious
     - The stacks take at most six rows of cuts, so the tallest pad is
       0.444 um (r22).
     - Sign-off's DRC on r22 (s09d) passes on the same sample of windows.
   * - T-1
     - DROPPED must saturate at 65,535 and clear on a write and on a core
       reset, which no bench run reached.
     - minor
     - None needed in the RTL.
     - Bench run dropped_saturation (4 drops a cycle to 65,000, 66,500 and
       68,500 drops, reads while saturated, clears during drops, when quiet
       and by core reset). It passes on the RTL and on both netlists in
       s08 (bench and gate-level simulation).
   * - T-2
     - The functional ports while ``test_mode`` is high and ``scan_en`` low
       had no stated behaviour and no run.
     - minor
     - The specification leaves them free (its Test section gives the
       reason). The bench limit of twelve runs is reached, so no run was
       added.
     - None
   * - T-3
     - The clamp simulation forced the region's outputs unknown, but no
       simulation switched the region's supply itself.
     - minor
     - The netlist with supply ports is a hand-off view, and the clamp
       simulation also runs on it with cell models that go unknown without
       supply.
     - Power-aware clamp simulation on r21's views: with VDD_SW off, 1,072
       clamp inputs unknown and every always-on flop and output known;
       after power-up, BIST_PASS 0xFFF and eight-bank traffic clean. It
       fails with one clamp's enable tied open and with one clamp on
       VDD_SW.
   * - T-4
     - The pin order was only in the floorplan script, so a change of it
       could pass unseen by the chip team.
     - minor
     - The pin order is a generated file, doc/pin_order.csv.
     - CI's pin order check rewrites it from the placed layout and fails on
       any difference, and on two swapped address bits.
   * - T-5
     - The flow's DRC deck on the whole GDS of two stacked slices did not
       end (stopped after 97 minutes, 75 of them and 16 GB in the latch-up
       rule ACTIVE.LUP.1).
     - minor
     - The seam is judged on flat 5 um windows against one slice's own edge
       windows, which is exact for every rule that reaches 1 um or less.
     - ``make check-stack`` on r22, which passes, and fails on both bad
       strap cases.
   * - T-6
     - A register read samples DROPPED or DROP_TAG in the core cycle in
       which the access executes, somewhere between ``reg_req`` rising and
       ``reg_ack``, and a return is dropped a few cycles after its
       handshake. Where the model counts at the handshake, a read during
       drops, or a DROPPED read and a later DROP_TAG read, can see
       different states.
     - minor
     - The bench compares exact values only once the channels have been
       quiet for 30 cycles, and during drops only where nothing may change
       (saturated). After a clear during drops, DROPPED must lie between the
       drops after the acknowledge and after the request, and TAG must be
       one of the 65 tags dropped within 32 places, in handshake order, of
       the first one counted. The model checks its own VALID against
       DROPPED in every cycle, and each clear goes through it.
     - Bench runs unsolicited and dropped_saturation on the ECO's patched
       sources (eco_bench). After a clear during 2,400 drops DROPPED reads
       2,340 and DROP_TAG 0x807F. With only the testbench patch on the 1.0
       RTL, which has no DROP_TAG, both runs fail (DROP_TAG reads 0 with
       DROPPED 1 at the first drop of unsolicited, and with DROPPED 65,000
       in dropped_saturation).
   * - T-7
     - Seen at the ports, a drop in the cycle in which a DROPPED clear takes
       effect looks the same as one after it. Single drops stepped one
       cycle at a time from ``reg_req`` can step over that cycle, because
       the clear's cycle varies by one either way with the phase of
       ``reg_clk`` against ``clk``. A probe of the RTL saw the distance
       between drop and clear change by 0 or 2 cycles from one step to the
       next.
     - serious
     - Channel 2 returns a train of six unowed tags in consecutive cycles,
       for lanes 1, 2 and 3 in turn, started at each of 16 offsets from
       ``reg_req``. Where the clear keeps part of the train, the first drop
       kept came in the clear's own cycle, and DROP_TAG must hold its tag,
       not the one from before the clear.
     - Bench run unsolicited (eco_bench), with 4 of the 16 offsets keeping
       part of the train and 12 all of it. With the clear left out of the
       tag's capture (case ``bad_drop_tag_clear_cycle.patch``) it fails at
       offset 0, where DROP_TAG reads tag 0x1AA from before the clear and
       0x160 is expected, and dropped_saturation fails after its clear
       during drops.
   * - T-8
     - The model sees drops at the channel handshake. Two returns for one
       lane at one edge drop in consecutive cycles in the order of the
       lane's arbiter, so the model cannot tell which came first, and the
       stale returns on every slot put two returns of each lane at their
       first edge.
     - minor
     - The model accepts either tag of the lowest lane at the first edge.
       A directed case drops lanes 3, 2 and 1 at one edge on channels 0, 1
       and 3, one return each, so that the lowest lane comes on the highest
       channel, then drops lanes 0 and 1 and writes DROP_TAG.
     - Bench run unsolicited (eco_bench), DROP_TAG 0x8089 (lane 1, slot 9)
       before and after the later drops and the write
   * - T-9
     - A core reset in traffic leaves DROPPED at 0, and a TAG from before
       the reset would still be visible if only a later drop or clear
       replaced it. A register port reset must leave it as it was.
     - minor
     - None needed in the RTL, since TAG reads 0 while VALID is 0. The bench
       reads DROP_TAG in the first ``reg_clk`` cycle after each reset alone,
       in traffic.
     - Bench run unsolicited (eco_bench): 0x0000_0000 after the core reset
       with more than 100 loads outstanding, and 0x814D before and after
       the register port reset.
   * - T-10
     - Every DROP_TAG read of the first bench had bit 1 of lane 2's slot at
       0, so a second draw of mutants (seed 2) left lane 2's captured slot
       bit 1 stuck at 0 alive.
     - minor
     - Each lane drops one return alone after a clear, with slot 0x55 and
       then 0x2A, so every tag bit of every lane is read back at 0 and at 1.
     - Bench run unsolicited (eco_bench). The same draw (eco_mutants_seed2)
       now catches it. The default draw (eco_mutants) catches 30 of 30 and
       20 of 20 control mutants, none of them in the new logic.
   * - T-11
     - The second draw of mutants (seed 2, eco_mutants_seed2) also left five
       survivors in the logic of release 1.0. No run saw ``reg_rdata``
       change in the second cycle of ``reg_ack``. No run gave lane 0 a
       return from the second entry of channel 5 with nothing else for
       lane 0, where a lost priority update of its arbiter survived. No
       run sent a stale return to a slot of lane 0 after a load that was
       delivered straight from its return, so slot 23 left issued after
       delivery survived. The three-cycle wait after ``accept`` falls could
       take its length from the access before, which the bench did not
       time. The register reset synchronizer's test mode bypass stuck open
       acts only with ``test_mode`` high.
     - minor
     - The bench checks that ``reg_rdata`` holds while ``reg_ack`` is high.
       Each lane takes a return from channels 1 and 5 at one edge, after
       channel 1 served it alone and then channel 5 from its second entry,
       so DROP_TAG must hold channel 1's tag (the least recently served
       channel goes first). A single load at a time then passes through
       every slot of every lane before a stale return to each slot, and all
       512 must drop. With the slice empty, a switch must keep ``req_ready``
       low for the same number of cycles as the first access after a core
       reset, right after another switch and after a read. Only the wait
       shows at the ports, because a request taken as ``accept`` falls is
       in its skid buffer at the next edge. The bypass survivor stays,
       because the specification leaves the ports free with ``test_mode``
       high outside shift and the bench holds it at 0 (T-2).
     - Bench runs unsolicited and mode_switch (eco_bench_t11c). The port
       stays closed for 22 cycles going to eight banks and 7 going to four
       after each history. The same draw (eco_mutants_t11b_seed2) catches
       all but the bypass, 29 of 30 and 20 of 20 control mutants. There
       ``reg_rdata`` of a read changes from 0 to 0x10000 under ``reg_ack``,
       DROP_TAG reads 0x8068 where 0x8067 is expected, lane 0 delivers the
       stale word, and the port stays closed for 19 and 34 cycles after a
       core reset and a switch.
   * - T-12
     - A third draw (seed 3, eco_mutants_t11_seed3) left five survivors,
       none of them in the ECO's logic. A register reset reached the port
       one ``reg_clk`` edge late, so ``reg_ack`` stayed high into the
       reset, and no run asserted the reset with ``reg_ack`` high. Two
       mutants of the BIST controller ran each descending element of
       March C- over one word, which still passes every SRAM with a stuck
       bit. The return buffer of channel 5 left reset with
       ``mem_rsp_ready`` high, and the queue of bank 6 kept its read flag
       through a reset or flush.
     - minor
     - A register reset falls while ``reg_ack`` is high, and the bench's
       check that ``reg_ack`` is low in register reset applies at the next
       edge. BIST with the slice empty must keep ``req_ready`` low for at
       least its 1,280 operations. Two survivors stay. Channel 5's ready
       rises one cycle earlier after the region's reset, where the
       interface bounds only channels 0 to 3, and a return taken then is
       dropped and counted all the same. Bank 6's read flag follows the
       SRAM read enable, which is 0 from the second edge of any reset
       (the synchronizer holds it for at least two) and in the flush
       cycle (BIST starts only on drained queues), so no input reaches a
       difference, though the proof did not finish. That reason is wrong
       (T-15).
     - Bench runs reg_reset and bist_fault (eco_bench_t11c), with BIST
       closing the port for 1,292 cycles. The same draw
       (eco_mutants_t11b_seed3) catches 30 of 30 and 18 of 20 control
       mutants. There ``reg_ack`` is high in register reset and BIST closes
       the port for 784 cycles. All 12 runs pass in 3.1 s of simulation
       for 80,635 cycles (73 us), and the default draw (eco_mutants_t11b)
       catches 30 of 30 and 20 of 20.
   * - E-1
     - The new ``make eco`` target met an older one of the same name, the
       timing round on a routed database, whose recipe then ran on r22 and
       stopped for want of parasitics (it wrote nothing).
     - minor
     - The timing round is now ``make timing-eco``; ``make eco`` is the
       functional ECO alone.
     - ``make eco`` on r22 (layout r22_eco1), which leaves r22's results
       untouched.
   * - E-2
     - The sweep of dead logic reached one net from two removed cells and
       read it again after it had been destroyed, which stopped the script.
     - minor
     - The sweep keeps net names and looks each one up again.
     - ``make eco`` on r22: 33 cells of the old read-data cones removed, each
       one named in the frozen table's exceptions; sign-off's structure
       check finds no undriven or unread net (e03).
   * - E-3
     - The new flip-flops took their names as synthesis wrote them
       (``u_csr.drop_tag[8]$_DFFE_PP_``), while the database keeps the
       start's flattened names with escaped brackets. Sign-off's extraction
       then found 92 nets on the new flip-flops without whole parasitics,
       and its power and drop could not read them.
     - serious
     - The script gives new flip-flops the escaped form, as the start's
       registers have it.
     - Sign-off run e01 (failed: parasitics, power, ir); e03 on the fixed
       layout passes all three.
   * - E-4
     - Fill and decap cells cover every free site of the routed layout, so
       no new cell has room, and fill taken out and placed again anew would
       show as a change of the whole layout.
     - minor
     - The script takes the 55,407 fill cells out, places the new cells with
       every start cell held, and puts each fill cell back under its own
       name and place unless a new cell covers it (263 gave way); new fill
       closes the gaps.
     - ``make eco``: 0 start cells moved; sign-off's frozen placement passes
       with only the 33 listed removals (e03).
   * - E-5
     - Hold repair on the whole database may buffer or resize any cell,
       which the frozen placement forbids, and the routed start has paths
       within a few ps of the hold margin at placement estimates.
     - minor
     - Repair runs with every start cell and net marked do-not-touch, so
       buffers go on new nets only (one was added); the new flip-flops hang
       on the nearest ungated leaf of clk's tree.
     - Sign-off run e03: hold +8.0 ps at FF and setup +31.0 ps at SS in func, against +8.0 and +30.6 on r22 (s12);
       frozen clock tree passes with the 37 new sinks listed.
   * - E-6
     - Each new flip-flop must be a scan flip-flop on an always-on chain of
       clk; a chain that ends on a new flip-flop, or one that crosses into
       the region, would break the chain rules of the 1.0 layout.
     - minor
     - The new flip-flops of each module form one segment ahead of the
       nearest always-on chain flip-flop on ungated clk, outside the region;
       no chain's ends change.
     - ``make eco-checks``: the scan shift check passes on all 16 chains of
       the ECO's netlist, now 698, 698, 698, 698, 705, 705, 707, 698, 712,
       698, 688, 370, 370, 367, 369 and 42 flip-flops (9,223); crossings pass
       (e03).
   * - E-7
     - The ECO's synthesis of the whole patched RTL differs from r22's
       outside the changed cones (41,502 cells against 41,512), and only the
       cones of the listed and added registers are copied. A changed register
       missing from the list would keep its 1.0 logic.
     - serious
     - The changed registers are listed with their reason in
       eco/changed_registers.txt; the added ones are found by name.
     - ``make eco-checks``: the equivalence checker proves the ECO's final
       netlist equal to the patched RTL (exit 0); sign-off's equiv and rtl
       pass (e03).
   * - E-8
     - The captured slot registers have no reset, so TAG holds unknown bits
       after power-up.
     - minor
     - TAG reads 0 while VALID is 0, and VALID follows DROPPED, which the
       core reset clears.
     - ``make eco-checks``: reset X check on the ECO's RTL and netlist, every
       control output known from reset on.
   * - E-9
     - ``make eco-views`` wrote the netlist UPF of the ECO's hand-off views
       from the block's final DEF, not the ECO's, and stopped in a build
       that had not run the block's GDS stage. The ECO's UPF read check and
       power-aware clamp simulation then read power intent that names the
       block's cells.
     - minor
     - ``make eco-views`` passes the ECO's final DEF (commit 04ffc5b).
     - ``make eco-views`` in a build with only ``make eco`` run. Its UPF is
       byte for byte the one that the clean-clone run s13 wrote from the
       block's DEF, because the ECO adds and removes no cell inside the
       region and no clamp, so the ECO's UPF check in s13 stands.
   * - E-10
     - ``make eco-checks`` did not name the ECO's run, so the key of the
       hand-off views pointed at the block's database. The power-aware
       clamp simulation needs the supply netlist, and make wrote the ECO's
       again from the block's database before the simulation read it: the
       check passed on release 1.0's netlist (7,714 always-on flip-flops
       where the ECO has 7,751), and the ECO's hand-off netlists in that
       build were the block's.
     - serious
     - ``make eco-checks`` names the ECO's run (commit 52bf432). The
       power-aware check first runs scripts/netlist_matches_def.py, which
       fails unless the netlist holds exactly the final DEF's cells, fill,
       tap and decap aside; its bad input renames one cell of the DEF
       (``make check-cases``).
     - Found in s13 (clamp power with 7,714 flip-flops) and in e03 before
       it. With the fix, ``make eco-checks`` on the same layout reports
       7,751; the netlist check passes on the ECO's supply netlist and fails
       on the block's against the ECO's DEF. s15 runs the whole
       ``make signoff`` with the fix.
   * - G-1
     - The grade's flow constraints set the 833 ps period and source the
       block's from the folder above. Synthesis may read only the script's
       own folder and the sign-off helpers, so it read no clock, and the
       first synthesis of the grade aimed at a clock of 64 ps.
     - serious
     - Synthesis may also read the project's constraints folder
       (tools/synth.tcl, commit d6a3e8f). The block's synthesis is
       unchanged by it.
     - Seen in the first placement of g01 (the reorder buffer's counters at
       -266 ps); after the fix, -71 ps. r22's netlist and final DEF rebuilt
       byte for byte.
   * - G-2
     - The spare flops' clock pins floated: the spare script tied only pins
       of signal type SIGNAL, and a flop's CLK is of type CLOCK.
     - serious
     - flow/spare_cells.tcl ties SIGNAL and CLOCK inputs.
     - Sign-off's structure check on g02 (80 undriven pins); it passes on
       g05.
   * - G-3
     - With SLVT cells to choose from, the repair after the clock tree
       rebuilt the cone behind ``mem_rsp_valid[2]`` and absorbed the port's
       input buffer, which every port must have.
     - serious
     - The nets between ports and their buffers are kept through that
       repair in the grade (``KEEP_PORT_NETS``, flow/cts_repair.tcl). It
       cost the ready paths about 9 ps.
     - Sign-off's electrical check on g02 (port_buffers); it passes on g05.
   * - G-4
     - The floorplan and scan checks counted the 80 spare flops as scan
       flops left out of the chains, and the clock skew check as sinks
       without a clock.
     - minor
     - The checks count spare flops apart (scripts/scan_trace.tcl,
       scripts/check_floorplan.tcl, scripts/check_clock_skew.tcl). A spare
       flop found inside a chain fails the floorplan and scan shift checks.
     - ``make check-cases-ci``: a chained flop renamed as a spare fails the
       floorplan check (bad_floorplan_spare_in_chain).
   * - G-5
     - The hand-off SPEF of 1.0 and 1.1 left 8 drivers without parasitics,
       which the view check let pass under its 1% bound. They are the carry
       outputs (FAx1 CON) of full adders whose carry is unused: no load and
       no wire.
     - minor
     - The view check lists drivers without loads apart and fails on any
       driver with a load left without parasitics (commits 58c5b67 and
       80b817e). The manifest and integration notes give the reason.
     - ``make check-cases-views``: a SPEF without its first net fails
       (bad_views_spef_net). The grade's views have 0 such drivers and list
       the 440 spare outputs apart.
   * - G-6
     - ``make grade-views`` wrote the netlist UPF from the block's final DEF,
       because the grade's settings did not name its own.
     - serious
     - The grade's views take its check settings, which name its final DEF.
     - Found on g02's views before any was handed off; g05's UPF lists 8,159
       cells in PD_SW, the grade's own.
   * - G-7
     - A ``make grade-ir`` started while a sign-off run read the grade's
       final folder copied g05's layout over g02's. Likewise ``make
       port-budgets`` with only the grade's views folder named wrote r22's
       views into it.
     - minor
     - Trial runs name a final folder of their own (``GRADE_FINAL``), and
       ``make grade-port-budgets`` passes all of the grade's settings.
     - g02's sign-off run was stopped and is not counted
       (runs/g02_slvt_spares.rst); the grade's views were written again from
       g05 and the manifest names the run.
   * - G-8
     - Timed on the grade's hand-off views at SS, as the parent sees them
       (no driving cells, port delays referred to a register inside the
       block), the hold of ``mem_rsp_data`` into the return buffers misses
       by 10.6 ps. Sign-off, with the specification's BUFx2 drivers at the
       ports, gives those paths +12.5 ps at SS and +9.0 ps at FF (the
       grade's worst hold paths). With an ideal edge at the port the input
       buffer is faster, and the grade has less hold margin on these inputs
       than 1.0 (+22.4 ps on 1.0's views).
     - open
     - Not fixed in release 1.2: it needs a layout run with more hold margin
       on the channel inputs and a new sign-off. Choosing the reference
       register with all three corners loaded, as sign-off does, moved the
       figure by 1 ps only. The integration notes state the figure.
     - ``make grade-port-budgets`` on g05's views: FAIL, ``mem_rsp_data``
       hold -10.6 ps, every other group met. Release 1.4 meets it at SS
       (``mem_rsp_data`` +49.0 ps on p02's views), but the check now times
       every corner in a session of its own, and at FF ``req_addr`` misses by
       0.2 ps on p02 (runs/p02_clock_measurements.rst), so it stays open on
       1.2, 1.3 and 1.4. Release 1.5 keeps its input buffers beside their
       pins and sets its margins from its own views (Q-5): ``make
       lp2-port-budgets`` on q05's views meets every group at SS, TT and FF,
       ``req_addr`` +10.3 ps and ``mem_rsp_data`` +10.5 ps at FF.
   * - G-9
     - Three bad inputs assumed the block: the clamp multicycle case swapped
       the block's ``rtl/ilv_csr.v`` by name, so on a patched copy it
       compiled no design, and the clamp and clamp power cases edited the
       clamp ``u_and[4]`` only as an RVT or LVT cell, which repair had made
       SLVT in the grade, so they planted nothing.
     - serious
     - The cases take the sources being checked and match any threshold
       voltage (scripts/checks.mk, tests/cases).
     - ``make check-cases`` with the grade's settings: all 26 bad inputs
       fail as they must (runs/s16_signoff_1200.rst).
   * - V-1
     - ECO 2's plan froze M6 to M9 and V6 to V9 only, and let the XOR accept
       V5, which joins M5 to M6. A via on V5 would then change a mask that
       the ECO does not list.
     - serious
     - The touched nets are routed on M1 to M5, V5 joins the frozen layers,
       and the XOR accepts M1 to M5 and V1 to V4 only.
     - ``make eco2-xor``: changed masks M2 to M5 and V1 to V4; sign-off's
       frozen check on V5 to V9 and M6 to M9.
   * - V-2
     - The layout step rips up every net whose pins change, including a clock
       leaf, scan enables, a reset copy and the twelve clamp outputs, so
       their RC changes even where no wire had to move.
     - minor
     - Kept: the router cannot add a branch to a routed net without routing
       it again. The step fails on a touched net with wiring on M6 or above
       (it stopped on ``net2744``, which was then not used), and sign-off
       timing and the clock skew check judge the rerouted nets.
     - Sign-off slack and clock skew on ECO 2 (runs/g05_eco2.rst).
   * - V-3
     - The scan and clock skew checks counted every spare flip-flop apart
       and failed on any in a chain, so a used spare would either fail them
       or be left out of the clock skew figures.
     - serious
     - A spare flip-flop whose data input is off its tie net counts as a
       scan flip-flop and a clock sink; a free spare in a chain still fails
       (the bad input now ties the renamed flop's data input like a free
       spare's). The hookup is written out in ``eco/eco2/gates.tsv``.
     - ``make eco2-checks`` and ``make check-cases`` (runs/g05_eco2.rst).
   * - V-4
     - The gates rest on RTL facts that the plan did not trace: EIGHT_BANKS
       is the current mode until CLOSE, ``run_bist`` is set for the whole
       drain of a BIST request, ``net4211`` is the core's active-low reset,
       the clamps 176 to 187 carry the return entries of channels 4 to 7,
       and only the state and the clamp register change at the close.
     - serious
     - Traced in the RTL and g05's netlist: each holds (``net4211`` comes
       from the reset synchronizer through two inverters and three
       buffers). The equivalence checks prove the result against the
       patched RTL.
     - Sign-off's equiv and rtl, and the equivalence checker, on ECO 2's
       final netlist.
   * - V-5
     - The hold-off and empty paths are single-cycle paths across the block
       through spare x1 gates. On the routed layout the first version missed
       setup by 345 ps (hold-off into ``ready_q``) and 301 ps (empty
       condition into the clamp register), and joining the hold-off after
       ``ready_q``'s next-state logic missed by 18 ps on
       ``mem_rsp_valid[4]``.
     - serious
     - ``return_hold`` acts on ``ready_q`` from the register, through the
       reset term of its next-state gate, so the data inputs see no new
       gate; the empty condition is registered by the clamps
       (``close_ready``); the clamps close three cycles after the drain
       instead of one.
     - The flow's final report on the routed ECO, and sign-off slack
       (runs/g05_eco2.rst).
   * - V-6
     - The plan's tests ran the new bench test on the RTL only, had no case
       that keeps returns waiting in the region across the close, no core
       reset in the middle of a switch, and no read of addresses beside
       0x07.
     - minor
     - The bench's hold-off test runs at the end of the mode switch run, so
       sign-off's gate simulations run it on the synthesized and final
       netlists too. It sweeps trains of unowed returns on two of channels 4
       to 7 over offsets from four cycles before the drain to nineteen after
       it, over 24 switches and BIST runs in both modes. The clamp window
       check offers returns on all four channels. REVISION is read and
       written, and the unmapped-address read moved to 0x08. A core reset in
       the middle of a switch was not among these cases (added in T-13).
     - Sign-off bench and gatesim on ECO 2 (e2s1, runs/g05_eco2.rst).
   * - V-7
     - In a clone whose build folder is a plain folder inside it, as CI makes it, git took the
       patched copy's staging folder for part of the project's repository and skipped every
       file of a git-style patch outside that folder, with exit 0. ECO 1's testbench patch was
       skipped that way, so CI's ECO 1 and grade benches ran the block's testbench on the
       patched RTL (the CI rehearsals before this one show "Skipped patch" twelve times), and
       ECO 2's testbench patch then did not build. Sign-off runs built elsewhere (s13, s15, s16,
       whose build folder lay outside the clone) applied it.
     - serious
     - ``scripts/eco_source.py`` keeps git from looking above the staging folder
       (``GIT_CEILING_DIRECTORIES``) and fails on any skipped file.
     - CI rehearsal in a clean clone (runs/g05_eco2.rst): every patch applies, and the ECO 2
       bench builds and passes.
   * - T-13
     - No run asserted a core reset in the middle of a switch to four banks
       while channels 4 to 7 held off their returns, and none offered a
       request and a return in the first cycle after such a reset (the gap
       left by V-6).
     - minor
     - The interface now says that a core reset ends a switch at any point,
       the hold-off included, and that the CTRL write is sent again and
       executes once in four-bank mode. The core reset run adds four such
       resets. Lanes 0 and 1 keep their last load until the region's return
       buffers are full of unowed returns, so the clamps wait for them and
       the reset falls inside the hold-off with the clamps still open. Each
       reset is checked at the ports at once and at every edge, then
       ``req_ready`` and ``mem_rsp_ready`` of channels 0 to 3 by the fourth
       edge, slot 0 on every lane, channels 4 to 7 clamped until the cut-off
       write is answered, CTRL, STATUS (0x12), BIST_PASS, DROPPED and
       DROP_TAG, and the next opening of the region.
     - Bench run core_reset (test reset_holdoff): 4 of 4 resets fall 6 to 10
       edges after the drain, with returns held off for the last 5 to 9
       edges, the clamps open and 21 to 29 returns dropped before. The run
       takes 16,689 cycles. It fails with ``mem_rsp_ready`` not gated at
       once by the reset, a third core synchronizer stage (ready at edge 5),
       the clamp register, the region clock enable, DROPPED or the BIST pass
       bits kept through the reset, DROP_TAG taken from the highest lane, and
       ``mem_rsp_ready`` of channels 4 to 7 one cycle early at the next
       opening.
   * - T-14
     - The ports with ``test_mode`` high and ``scan_en`` low had no stated
       behaviour and no run (T-2), so the register reset synchronizer's
       bypass stuck open survived (seed 2, ``reg_rst_n`` held at 1 at pin A2
       of ``u_rst_reg.u_bypass``, T-11). That mutant leaves the register
       port out of reset whenever ``test_mode`` is high.
     - minor
     - The interface now states the behaviour in its own section. Every port
       and register works as in functional use, except that each reset
       releases two edges of its clock sooner. ``test_mode`` opens no clamp
       and no clock gate. The register reset run adds test test_mode, which
       measures both releases with ``test_mode`` low and high, resets the
       register port with ``reg_ack`` high, and runs loads, switches, BIST and
       both resets in traffic with ``test_mode`` high.
     - Bench run reg_reset (test test_mode): ports ready at edge 4 and 2 after
       ``rst_n`` rises, and the first read after a register reset
       acknowledged after 7 and 5 ``reg_clk`` edges. The run takes 7,156
       cycles. The seed 2 draw now catches 30 of 30 and 20 of 20 (29 of 30
       before), the bypass mutant with ``reg_ack`` high after ``reg_rst_n``
       fell. The run also fails with the bypass cut from the register port,
       with a third synchronizer stage and with clamps that ``test_mode``
       opens.
   * - T-15
     - Of the two survivors that T-12 kept, channel 5's early
       ``mem_rsp_ready`` is caught since release 1.3, by the check at the
       opening of the clamps. Bank 6's read flag kept through a reset or
       flush still survives. T-12's reason is wrong. The region's clock stops
       after the first edge of a core reset, so bank 6 can keep the flag set
       until the next wake, which then loads a stale SRAM word into the
       channel's output register.
     - minor
     - No fix. The stale word shows only on ``mem_req_row`` and
       ``mem_req_tag`` of channel 6 while ``mem_req_valid`` is low, which the
       interface now calls undefined, so no test can catch it and the
       survivor stays.
     - Seed 3 draw: 30 of 30 and 19 of 20, as before. Channel 5's mutant is
       now caught first by the core reset run. A run on a patched copy that
       resets the slice during bank 6 reads and then wakes the region showed
       a different row and tag on channel 6 in 5 of 12 wakes, always with
       ``mem_req_valid`` low, and every bench check passing.
   * - P-1
     - The gate enables of the request queues, return buffers, second skid
       entries and bank output entries hold no reset term, so a register
       behind a closed gate would miss its reset, leave X in the clamp
       simulation and differ from 1.3 after a core reset.
     - minor
     - No design change. Every gated register of those groups is a data or
       tag register behind a valid bit, which 1.3 does not reset either; the
       reorder buffer's slot groups, whose bits do reset, have the core reset
       in their enable. The specification's sentence that every register
       resets synchronously now names the control registers and says that
       data registers are undefined until first written.
     - 1.4's synthesized netlist is equal to 1.3's RTL (equivalence checker,
       exit 0, registers compared with the golden powered up in any state).
       The four-state reset check passes on 1.4's final netlist (p02).
   * - P-2
     - The plan did not say how the tree is built across 180 gates. As sinks
       of the tree, the gates put their flip-flops behind an extra stage,
       which costs skew at the port registers and hold buffers on paths from
       ungated to gated registers.
     - minor
     - The tree builder balances each gated subtree against the rest within
       its 30 ps skew bound. It reports the gates 310 ps ahead of the last
       register. On p02 this takes 1,198 clock buffers (551 on g05) and 5,658
       hold buffers (3,156), 1,480 of them behind the input buffers of the
       ports (543) and 4,178 inside (2,613). The clock buffers still draw
       1.29 mW less than g05's, because the gated subtrees are quiet, and the
       hold buffers 0.31 mW more. Hanging the gates at leaf level, as the
       register file port gates are, is left for a later layout. Measured
       later on p02's final layout, the entry gates stand 70 to 128 ps ahead
       of their flip-flops; the 310 ps is the region's gate at the root. The
       cost is the split of the tree: 725 buffers below entry gates and 135
       above them, so gated flip-flops and their neighbours part near the
       root, and scan links between them took 1,985 hold buffers (570 on
       g05).
     - Sign-off of p02: port skew, clock slew and every hold path met
       (runs/p02_vt_recovery.rst); power split p02. Closed in release 1.5
       (Q-1, Q-4): q05 has 473 clock buffers and 3,264 hold buffers, 251 of
       them on scan links (runs/q05_channel_margin.rst).
   * - P-3
     - The plan kept every load mux behind its gate in one place and removed
       the return buffers' in another.
     - minor
     - Only the return buffer entries lose their mux, because their enable is
       the write itself, built from the same terms as 1.3's load condition
       (lowest free entry, ``mem_rsp_valid`` and the registered ready). Every
       other group keeps its load conditions behind a wider enable. The
       specification's clock gating section says so.
     - Equivalence with 1.3's RTL as in P-1.
   * - P-4
     - The hold fix at the channel inputs covers only ``mem_rsp_*``, and its
       25 ps beat the measured 23 ps difference by little.
     - minor
     - The second skid entry keeps its load mux, so ``req_addr`` keeps 1.3's
       path. The views, timed without drivers as the parent times them, are
       the pass criterion.
     - ``make lp-port-budgets`` on p02's views: every group met at SS,
       ``mem_rsp_data`` hold +49.0 ps (-10.5 ps on 1.3), ``req_addr`` hold
       +20.1 ps.
   * - P-5
     - Two enables are far wider than their load: the second skid entry's
       gate is open whenever the lane streams, and bank output entry 1's
       whenever entry 0 is valid.
     - minor
     - Kept, because a tighter enable needs the channel's ready or the lane's
       move, which would put a port or a long path on the gate. The measured
       saving is small for both.
     - Power split of p02: second skid entries 0.27 to 0.21 mW, bank output
       entries 1.58 to 0.65 mW (all three entries).
   * - P-6
     - The plan counted about 6,900 gated flip-flops where its own table adds
       up to 6,448, and gave no estimate of the result.
     - minor
     - Counts corrected in the specification, with the estimate and the
       measured figures.
     - Power split of 1.3 and p02 (runs/power_split_1300.rst,
       runs/p01_clock_gating.rst).
   * - P-7
     - Threshold voltage recovery cannot reach the power goal, since SLVT
       leakage at TT is 0.07 mW, and swapping several cells on one path on
       the same slack can break setup.
     - minor
     - Kept for leakage at SS and the SLVT share, not for the goal. Swaps go
       in batches with the timing updated after each, and a batch that takes
       the worst slack below the margin is undone.
     - p02: 5,521 cells SLVT to LVT and 6,047 LVT to RVT, 492 SLVT cells
       left; sign-off setup and hold met after the swaps.
   * - L-1
     - The clamp simulation of p02's final netlist failed with every sample
       unknown. Its probes took pin A of each clamp gate for the data pin,
       and layout repair had swapped the two inputs of 15 clamps, so the
       bench forced an enable net to X. The power-aware clamp simulation, the
       clamp register check, the boundary check and the netlist UPF made the
       same assumption.
     - serious
     - Each of them now finds a clamp's data pin by its connections: the
       enable pin is the one that comes, through buffers and inverters, from
       the gate that joins ``scan_en`` and the clamp register
       (scripts/clamp_pins.tcl for netlists, scripts/clamp_pins_db.tcl for
       layouts). A clamp where neither or both pins qualify fails the check.
     - ``make lp-checks`` on p02; the same scripts find every data pin on A
       in r22, r22_eco1 and g05_eco2.
   * - L-2
     - ``make check-cases`` on p02 found two faults in the bad inputs. The
       clamp cases (``bad_clamp_open_gate``, ``bad_clamp_power_open_enable``,
       ``bad_clamp_power_region_rail``) matched the clamp ``u_and[4]`` only as
       an AND2x2, and repair had sized it up to AND2x4 on p02, so they planted
       nothing and the clamp simulation passed on them. The clamp register
       case (``bad_clamp_multicycle``, a sequencer that switches without
       waiting for the drain) still fails the check, with 599 errors, but its
       first error since ECO 2 is wrong load data at cycle 713 and not the
       region in use at a change of the clamp register, which the case
       expects. 1.3's RTL gives the same first error, so the change came with
       ECO 2's hold-off and not with the clock gating.
     - minor
     - The clamp cases match any drive strength of the clamp. The clamp
       register case stays as it is and is listed as a miss on 1.3 and later.
       ``make check-cases`` and ``check-cases-ci`` now run every case as a
       target of its own, print PASS or MISS for each, and fail at the end
       if any missed, so the cases after it run too. A further case,
       ``bad_clamp_close_undrained`` (the sequencer closes the clamps in
       DRAIN without waiting for the drain or ``close_ready``), fails the
       clamp register check with its own message (region in use at a change
       of the clamp register) on 1.0 to 1.4.
     - ``make check-cases`` with the low-power layout's settings on p02: the
       clamp register case fails its expectation as described, and the other
       cases of the target, run after it, all fail as they must (the clamp
       simulation with 136 of 136 samples unknown, both power-aware cases,
       the UPF, scan shift, boundary, netlist, cells and clock skew cases).
       With the cases run one by one, ``make check-cases`` with 1.4's
       settings on p02 gives 26 of 27 as they must and lists
       ``bad_clamp_multicycle`` as the one miss; the new case fails as it
       must on the RTL of 1.0, 1.2, 1.3 and 1.4. ``make lp2-check-cases`` on
       q05 (1.5) gives the same, 26 of 27 with the same miss.
   * - Q-1
     - With each gate placed halfway towards its enable's driver, the return
       buffer gates' enable from ``mem_rsp_valid`` missed by 17.7 ps at the
       tree stage (t01), a gating check that counts against the 25 ps setup
       goal. The gate drove four leaf buffers 65 um apart with 89 ps of slew,
       so the tree clocked it 182 ps ahead of its flip-flops.
     - serious
     - Each gate stands at the centre of its leaf buffers and is sized by
       their count (ICGx3, ICGx5 for three or more). A gate whose enable a
       data input reaches within six cells (the 24 return buffer and four
       second skid entry gates) takes the SLVT ICG, whose enable setup time
       at SS is 39 ps against RVT's 61 ps.
     - Sign-off of q05: setup +29.7 ps at SS, the worst path now
       ``mem_req_ready`` into a bank output entry; q03, with four cells of
       search, still had an RVT return buffer gate at +25.3 ps.
   * - Q-2
     - The planned split of each return buffer entry's gate into one gate
       per 16 data bits cannot drive its flip-flops alone: on the placement
       the 16 bits of one quarter span 45 to 100 um, and the script gave
       every split gate a leaf buffer anyway.
     - serious
     - Dropped. Release 1.5 has no RTL change: its sources are 1.4's
       patches as they stand, and the return buffer gates keep leaf buffers
       over clusters of their flip-flops.
     - ``make lp2-source`` applies the six patches of 1.4;
       ``make lp2-equivalence-1400``: 1.5's synthesized netlist equals 1.4's
       RTL (run s21).
   * - Q-3
     - Threshold recovery returns without a swap when the flow's worst setup
       is below its margin, so a 35 ps margin over a layout at 18 ps would
       leave p01's 40.55 mW against the 40.31 mW limit, and a 10 ps repair
       margin aimed sign-off at about 6 ps, not 25.
     - serious
     - Recovery keeps the lower of its start and its margin as its floor and
       runs in every case. Setup repair and recovery both keep 35 ps, the
       25 ps of the limits and the 5 ps or more by which sign-off read q02's
       worst path below the flow. With a start at or above the margin it
       swaps as before, so p02 rebuilds byte for byte.
     - q05: recovery from 34.5 ps kept it, 4,859 SLVT cells to LVT and 5,008
       LVT to RVT; sign-off 38.91 mW. p02 rebuilt at four threads to its
       release checksum.
   * - Q-4
     - The plan's tree still adds hold buffers (5,250 at t01's tree stage
       against p02's 4,551): the gates are clocked 70 to 145 ps ahead of
       their flip-flops from short branches that leave the ungated path near
       the root, the 5% derates act on about 300 ps of uncommon clock path,
       and scan chains stitched before the tree link flops of different
       gates.
     - serious
     - After the tree each scan chain is regrouped by clock net, keeping its
       flops, its ends, every buffered link and each synchronizer pair
       (links across clock nets 4,973 to 944 on q05's run). A gate moves
       onto a net of its neighbours' clock path within 8 ps of its own
       arrival. The register file port gates hang two levels above the
       nearest flop's leaf, which removed the 48 ps by which the register
       files were clocked after the flops that write them.
     - q05: 3,264 hold buffers, 251 on scan links (p02 1,985) and 649 into
       the register files (p02 1,776); scan shift through all 16 chains
       passes on q04 and in run s21. The aim of at most g05's 3,156 is
       missed by 108, because the channel inputs keep 1,512 for the views.
   * - Q-5
     - The channel input margin was set to 5 ps in the constraints before
       any view of the new tree was timed, from one corner of p02's views.
     - serious
     - The margins come from the views of the new layouts, timed at SS, TT
       and FF one corner a session: q02 at 10 ps kept 17.1 and 23.8 ps at
       FF, q04 at 3 ps missed by 1.6 ps on ``mem_rsp_tag``, so ``req_addr``
       keeps 3 ps and ``mem_rsp_*`` 8 ps. Input buffers stand beside their
       pins, where placement had left 146 of them over 20 um away.
     - ``make lp2-port-budgets`` on q05's views: every group met at all
       three corners.
   * - Q-6
     - The power limit is 1.4's own figure, and the plan had no power
       figure before routing.
     - serious
     - Every routed attempt ran sign-off's power check and the power split
       by group (q02 39.07, q03 38.47, q04 38.67, q05 38.91 mW). No estimate
       at the tree stage was made: a routed attempt took 3 minutes at four
       threads, and its power was read within 5 more.
     - Run s20r, the whole sign-off of q05: power 38.91 mW against 40.31.
   * - Q-7
     - The report after the tree compared each gate with the neighbours of
       its moved position and at the slow corner only, kept code of a
       rejected trial, and lifted dont_touch from the branches with no step
       to check them later.
     - minor
     - The report compares each gated flip-flop with the ungated flip-flops
       within 20 um of that flip-flop, at the slow corner, as it says; the
       unused code is gone. The branches lose dont_touch after the tree so
       that antenna repair may work on them, and ``make clock-tree-report``
       on the final layout counts the leaf buffers below each gate.
     - ``make lp2-clock-tree`` on q05: 231 buffers below entry gates, every
       gate within 3 um of its flip-flops' centre, offsets by kind -23.0 to
       +7.3 ps at SS.
   * - Q-8
     - At the tree stage of t01, 86 of 205 gate clock pins and 107 flip-flop
       clock pins read over 50 ps of slew at SS, against sign-off's 60 ps at
       TT.
     - minor
     - Gates are sized by their branch, leaves are BUFx12 over clusters of
       at most 40 flip-flops within 40 um, and a group of at most 16
       flip-flops within 24 um hangs on an ICGx4.
     - Run s20r: clock pin slew at TT 34.9 ps at most (limit 60 ps), port
       skew 28.1 ps at SS (limit 41.65 ps).
   * - H-1
     - The access hold loaded only while the port's reset was low. The
       reset's assertion reached the request flip-flop in 303 to 354 ps and
       the hold in 348 to 446 ps at SS on the first routed ECO, so with the
       reset falling in between before an edge, the request could rise while
       the hold kept the previous access, and the core would run that again.
     - serious
     - The reset is out of the hold's load condition (eco/eco3/rtl.patch), so
       a rising request always loads the hold. The hold may also load during
       a register reset while the core is quiet, which the core never takes.
     - Equivalence of q05_eco3's final netlist with the patched RTL
       (``make eco3-checks``), and the bench's cut writes on the RTL and the
       final netlist (sign-off).
   * - H-2
     - A master whose reset changes ``reg_req`` and ``reg_addr`` 26 to 124 ps
       before a ``reg_clk`` edge can have the new address taken with the old
       request, since the two reach their flip-flops at different times.
     - minor
     - No change to the RTL: such a change breaks the port's input timing,
       and no synchronous port can take it whole. The integration notes'
       Reset contract now asks the master to keep that timing during its
       reset.
     - None beyond the documents.
   * - H-3
     - The hold registers switch together with the request, and the core can
       take them two core periods and 0.2 ns later, but their paths kept the
       register port's 10 ns bound. Placement, not a constraint, kept them
       at 136 to 170 ps.
     - serious
     - Release 1.6's constraints (constraints/lp2_1200_eco3) bound them to
       one core period.
     - Sign-off's timing of q05_eco3 in every mode and corner.
   * - H-4
     - For releases 1.0 to 1.5 the integration notes asked the master to keep
       its access for three ``clk`` periods after ``reg_rst_n`` falls. On q05,
       a reset 94 ps before to 120 ps after the forward edge lets the core
       take the address up to three periods and 0.2 ns after the reset.
     - serious
     - The rule is one ``reg_clk`` period, and the known limit covers a reset
       shortly before the forward.
     - None beyond the documents (the review's timing figures on q05).
   * - H-5
     - The first cut-write case ran the cut after a mode write of the current
       mode, so a port that re-ran the previous access would pass, and it had
       not run on a netlist.
     - minor
     - The case precedes each cut with an access whose repetition shows
       (eco/eco3/tb.patch).
     - ``make eco3-bench`` and ``make eco3-cases``; sign-off's bench on the
       RTL and the final netlist of q05_eco3.
   * - H-6
     - With ``clk`` stopped after the core's copy of a request is high and
       before it takes the access, a register reset and a new forward let the
       core take the new access mixed with the old, or answer it with the
       old one's acknowledge. This holds for every release.
     - minor
     - None. The integration notes list it, and ask that ``clk`` runs during
       a register reset.
     - None.
