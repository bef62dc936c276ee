# Shimmy-ILV

Shimmy-ILV is the load-path interleaver of one memory slice of a vector processor. It takes four
load requests per cycle on its west edge, spreads them over eight banks by a GF(2) polynomial
hash, queues each bank's requests in an SRAM and sends them to eight memory channels on the east
edge. Returns come back out of order through per-channel buffers and an 8-to-4 crossbar into a
tag-indexed reorder buffer, which delivers each lane's loads in request order. Banks 4 to 7 sit in
a switched power region (PD_SW, rail VDD_SW) whose outputs all pass gate-built clamps, so the
board can power them down in the half-memory configuration. The block is one flat level,
`shimmy_ilv`, in ASAP7, with MBIST on all twelve SRAMs and full scan. Release 1.1 runs at
1.1 GHz. Release 1.2 is a 1.2 GHz speed grade of the same function in a new full layout, g05,
with the same outline, pins and bumps and 40 spare cell groups. Release 1.3 is g05 with ECO 2, a
metal-only change from those spares: the slice holds off returns on channels 4 to 7 around every
change of the clamps, and REVISION at 0x07 reads 1. Release 1.4 is a new full layout of 1.3's function
at 1.2 GHz, p02, in the same outline, pins and bumps, whose 180 clock gates bring the power at
the strided workload from 49.1 mW to 40.3 mW, under the 45.0 mW that 1.1 draws at 1.1 GHz.

![Routed layout p02 (release 1.4, make lp-picture): the reorder buffer's SRAMs two by two in the west, banks 0 to 3 in the south-east and the switched region in the north-east, with the 180 clock gates of release 1.4 highlighted](doc/images/layout_lp.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and what the chip must provide is in [doc/integration.rst](doc/integration.rst). [doc/power_grid.rst](doc/power_grid.rst) derives the grid and the drop budget, [doc/ordering_model.rst](doc/ordering_model.rst) gives the Murphi models of the ordering rules, [doc/design_review.rst](doc/design_review.rst) the review table, and [doc/pin_order.csv](doc/pin_order.csv) the pin order. [doc/eco2.rst](doc/eco2.rst) describes ECO 2, and the specification's clock gating section release 1.4's power plan. [doc/releases.rst](doc/releases.rst) tells how each release was built and signed off, with 1.0's and 1.2's figures and the earlier layout pictures, and [runs/](runs/) holds the table of layout runs and a record of each run that decided something.

## Targets and results

The three current releases are 1.1 at 1.1 GHz and 1.3 and 1.4 at 1.2 GHz. Release 1.1 is release
1.0's layout r22 with ECO 1, the DROP_TAG register (layout r22_eco1); its figures come from run
s13 at commit 32b146a, which s15, s16 and s18 printed again. Release 1.3 is the grade's layout
g05 with ECO 2 (layout g05_eco2); its figures come from run e2s1 at commit 55051f3 and the runs
in runs/g05_eco2.rst, and s18 printed them again. Release 1.4 is the low-power layout p02; its
figures come from s19w, a whole sign-off of p02 in the working tree started at commit 3751a87,
and from the own checks, views and drop at commit 1075a45 (runs/p02_vt_recovery.rst); s19, one
`make signoff` in a clean clone of commit 9301590, printed them again. Releases
1.0 (r22) and 1.2 (g05) stay buildable from the same checkout, and their figures are in
doc/releases.rst.

| Target | Specification | 1.1 at 1.1 GHz (r22_eco1) | 1.3 at 1.2 GHz (g05_eco2) | 1.4 at 1.2 GHz (p02) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 909 ps for 1.1, 833 ps for 1.3 and 1.4, in func and half | 909 ps, all three modes timed at SS, TT and FF (s13, 32b146a) | 833 ps, all three modes at SS, TT and FF (e2s1, 55051f3) | 833 ps, all three modes at SS, TT and FF (s19w, 3751a87) |
| Setup slack SS / TT / FF, 30 ps uncertainty | at least 0 | func and half +31.0 / +153.0 / +217.2 ps, shift +679.3 / +756.7 / +800.3 ps | func and half +27.9 / +124.6 / +168.3 ps, shift +594.9 / +675.1 / +720.3 ps | func +11.5 / +112.1 / +164.7 ps, half +10.6 / +112.1 / +164.3 ps, shift +594.4 / +676.8 / +721.3 ps |
| Hold slack SS / TT / FF, 10 ps uncertainty | at least 0 | +30.4 / +17.0 / +8.0 ps in every mode | +12.6 / +10.3 / +8.7 ps in func and half, +12.6 / +10.3 / +7.5 ps in shift | +24.3 / +14.6 / +7.5 ps in every mode |
| Register port and scan clocks | `reg_clk` at 100 MHz, asynchronous to the core, and scan shift at 100 MHz | crossings listed and bounded, shift timed as above | as in 1.2, with the core-side bounds at 833 ps | as 1.3 (s19w) |
| Port budgets | west edge 360 ps, east edge 450 ps, register port 4 ns | met; on the views `mem_rsp_data` hold +21.7 ps at SS (`make port-budgets`, 32b146a) | met in sign-off with the specification's BUFx2 drivers; on the views without drivers `mem_rsp_data` hold misses by 10.5 ps at SS (row G-8) | met in sign-off and on the views without drivers, every group: `mem_rsp_data` hold +49.0 ps, `req_addr` hold +20.1 ps, `load_ready` setup +25.4 ps at SS (`make lp-port-budgets`, 3751a87) |
| Throughput, latency without contention | at least 3.6 loads per cycle on the strided workload at 100-cycle channel latency, at most 7 cycles each way | 3.85 loads per cycle, request 5 and return 4 cycles | 3.85 loads per cycle, request 5 and return 4 cycles | 3.85 loads per cycle, request 5 and return 4 cycles (s19w) |
| Power at the workload | (release 1.4) at most 45.0 mW | 45.0 mW, 20.2 mW of it in the SRAMs | 49.1 mW, 21.6 mW of it in the SRAMs | 40.3 mW, 21.6 mW of it in the SRAMs; registers 7.4 mW against 1.3's 14.4, clock tree 5.0 mW against 6.3 (s19w, `make lp-power`) |
| Cell leakage at TT, at SS 100 C | no limit | not measured | 0.082 mW, 0.557 mW (SRAMs' stand-in 1.55 mW on top) | 0.021 mW, 0.195 mW (the power split with each corner's cells) |
| Region returns around a clamp change | (from 1.3) none taken in the cycle before or after a change of the clamp register | rests on the channel controllers | held off by the slice; the clamp window check fails on 1.2's RTL and netlist and passes on 1.3's | as 1.3; the clamp window check passes on 1.4's RTL and netlist (`make lp-checks`, 1075a45) |
| REVISION (0x07) | (from 1.3) reads 1 | reads 0 | reads 0x0000_0001 | reads 0x0000_0001 (bench) |
| Outline, utilization | about 1.6:1, die at most 20,100 um2, 53% at the start | die 179.28 x 112.0 um (20,079 um2, 1.60:1), 54.0% at r22's placement and 55.8% after the ECO | 1.0's die, g05's cells, 56.6% routed | 1.0's die, ports, pin shapes and pin order (sign-off's frozen check), 53.8% at placement and 57.5% routed |
| Pins and bumps | vector unit on the west edge, channels on the east, both rails from bumps at 40 um pitch, VDD_SW only over the region | 1,519 pins (west 575, east 944) as in doc/pin_order.csv, every rail fed at all five row offsets | 1.0's outline, ports, pin shapes, pin order, supply pins and bump map | as 1.3 |
| SLVT share | at most 28% of cells | 0 of 50,363 cells | 5,642 of 51,823 cells, 10.9% | 492 of 53,350 cells, 0.9%, after the threshold recovery (`make lp-checks`) |
| Static drop VDD / VDD_SW / VSS | at most 3% at 1.25 times the workload's power with 1.5 mW per SRAM, the same bar as 2.4% at the workload's power | 0.97 / 1.40 / 1.03% at 1.5 mW per SRAM (`make eco-ir`), 1.40 / 0.64 / 1.35% in sign-off | 1.06 / 1.53 / 1.14% at 1.64 mW per SRAM (`make eco2-ir`), 1.51 / 0.70 / 1.47% in sign-off | 1.05 / 1.45 / 1.07% at 1.64 mW per SRAM (`make lp-ir`), 1.48 / 0.40 / 1.45% in sign-off (s19w) |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, bump straps on M9 | as 1.2, the ECO's wires on M2 to M5 only | signals on M2 to M7, bump straps on M9 |
| Cells | about 48,000 placed | 50,363 standard cells and 12 SRAMs placed, 41,490 synthesized | 51,823 standard cells (480 spares, 58 in use) and 12 SRAMs placed | 53,362 standard cells (496 spares with their tie cells) and 12 SRAMs placed, 40,935 synthesized; 1,198 clock and 5,658 hold buffers against g05's 551 and 3,156 |
| SRAMs, scan, MBIST, clamps | twelve 1R1W SRAMs with MBIST, full scan, no always-on output unknown while the region is clamped | 12 SRAMs, `bist_fault` passes on the RTL and both netlists, 16 chains shift clean, 1,072 clamped nets, clamp simulation clean, also power-aware | as 1.1, with 16 chains of 42 to 703 flip-flops (9,226) | as 1.3, with 16 chains of 42 to 702 flip-flops (9,226) through the 180 clock gates, 1,072 clamped nets, clamp and power-aware clamp simulations clean (`make lp-checks`) |

Paths through the register files rest on their typical-only timing view with a 10% derate, and
their power on the kit's stand-in Liberty figures, so those figures are estimates.

## Status

All three current releases are signed off from one clean clone. Run s19, `make signoff` in a
clean clone of commit 9301590, gave SIGNOFF PASS on `shimmy_ilv_eco1` (1.1),
`shimmy_ilv_1200_eco2` (1.3) and `shimmy_ilv_1200_lp` (1.4), 30 checks each with the record,
with every own check, both drop analyses, 1.4's port budgets on its views and the equivalence of
1.4's synthesized netlist with 1.3's RTL passing, in 74 minutes with three lanes of four threads
(runs/s19_signoff_1400.rst). It rebuilt all five layouts, and their final DEFs equal releases 1.0
to 1.4 byte for byte (runs/release_defs.sha256); 1.0 and 1.2 were not signed off again in that
run (last in s18). Release 1.4 had first passed in the working tree (s19r, with `--record`, at
commit 1075a45), and its release run s19rel (`--release` on p02 at commit f2687a7, nothing
pending) gave SIGNOFF PASS with 30 checks, the record among them. An independent review of its power plan, run beside the first layout, found the
faults in rows P-1 to P-7 of the review table, and its own checks those in L-1 and L-2.

Open (doc/releases.rst and the known limits in doc/integration.rst give the details):
- The hand-off views of 1.2 and 1.3, timed without drivers at the ports, miss the hold of `mem_rsp_data` by 10.6 and 10.5 ps at SS (review row G-8); 1.4 meets it.
- 1.4's clock tree takes each gate as a sink, with 1,198 clock buffers and 5,658 hold buffers against g05's 551 and 3,156 (row P-2); hanging the gates at leaf level is left for a later layout.
- Sign-off's rtl check on 1.4 judged 4,040 of 30,108 compare points, the gated request queue registers, by 20,000 random cycles rather than a proof; the project's own equivalence check proves the final netlist equal to the RTL.
- The register files are the kit's stand-ins, and the hand-off GDS holds only their abstract.
- The layouts of 1.0 and 1.1 have no spare cells, so no metal-only ECO is possible on them.
- Releases 1.0 to 1.2 rest on the channel rule for the clamp timing; 1.3 and 1.4 enforce it.
- An unowed return whose slot was reused first cannot be told from a live one.
- One mutant of the third draw survives, bank 6's read flag kept through a reset, which shows only on channel 6's data while its valid is low (row T-15).
- The bad input of the clamp register check (`bad_clamp_multicycle`) still fails the check on 1.3's and 1.4's RTL, but no longer with the message that `make check-cases` expects, so that target stops there on those releases (row L-2).
- No ATPG was run.
- DRC of two stacked slices was judged only near the seam, and the draws of 1.0 to 1.2 cover an unknown share of the die (runs/drc_draws.rst).

## Building and testing

CI runs `.ci/run`, which installs make, rsync, python3 and git, checks with tools/require.sh that
every tool is on the path, and then runs the test command `make ci`.

| Target | What it does |
|---|---|
| `make ci` | the testbench with mutants and coverage, the benches of ECO 1, the grade at 1.2 GHz, ECO 2, ECO 2 with 1.4's new cases and 1.4 (lock, design and bench on each configuration), and the low-power layout's flow (signoff/shimmy_ilv_1200_lp.toml) through global placement with the scan chains stitched and the spares placed, its early sign-off checks, its floorplan, scan, pin order and equivalence checks, and their bad inputs |
| `make bench`, `mutants`, `coverage`, `model` | the testbench on the RTL under `signoff`, and the Murphi models of the ordering rules outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage into build/flow/RUN |
| `make early`, `checks`, `ir`, `check-cases` | the early sign-off checks, the project's own checks, the drop at the bumps, and every own check's bad inputs |
| `make views RUN=NAME` | the hand-off views of a layout run in build/views with a manifest, each opened by a second program |
| `make eco`, `eco-bench`, `eco-views`, `eco-checks`, `eco-ir` | ECO 1 on r22's routed database, with its bench, views, own checks and drop |
| `make grade`, `grade-bench`, `grade-place`, `grade-views`, `grade-checks`, `grade-ir`, `grade-port-budgets`, `grade-picture` | the 1.2 GHz grade (run g05 in build/flow/g05, results in build/grade_1200), its bench, placement, views with the spare list, own checks, drop at 1.64 mW per SRAM, port budgets and picture |
| `make eco2`, `eco2-bench`, `eco2-views`, `eco2-checks`, `eco2-xor`, `eco2-ir`, `eco2-paths`, `eco2-port-budgets`, `eco2-picture` | ECO 2 on g05's routed database (run g05_eco2, results in build/eco2), its bench, views with the changed masks, scan chain list and used spares, own checks with the clamp window check, the layer XOR against g05, the drop, its own paths' slack, the port budgets on its views and the picture |
| `make lp`, `lp-bench`, `lp-place`, `lp-views`, `lp-checks`, `lp-ir`, `lp-port-budgets`, `lp-equivalence-1300`, `lp-power`, `lp-picture`, `eco2-cases` | the low-power layout of release 1.4 (run p02 in build/flow/p02, results in build/lp_1200), its bench, placement, views, own checks with the clamp window check, drop, port budgets on its views, the equivalence of its synthesized netlist with 1.3's RTL, the power split by group, unit and register group, and the picture; and 1.3's RTL with 1.4's new testbench cases |
| `make signoff`, `release` | the block's layout and views, then three lanes side by side (four threads each, a log each in build/signoff_logs): ECO 1, the grade's layout followed by ECO 2, and the low-power layout, each with its sign-off, own checks and drop; the final DEFs of all five layouts are compared with runs/release_defs.sha256, and the target fails if any step failed. `release` runs sign-off with the release bars on 1.1, 1.3 and 1.4 |
| `make port-budgets`, `worst-paths`, `eco-picture` | each port group's slack on the views, the worst paths for the run records, and the layout picture |

`make help` lists the main targets, and tools/tools.mk and scripts/checks.mk hold the rest. A
whole sign-off run takes 50 to 100 minutes, most of it the timing exception audit, and `make
signoff` with four lanes took 159 minutes in s18.

The grade's bench reads ECO 1's patched sources with the clock at 833 ps in its own design
description, ECO 2's adds eco/eco2's patches, and 1.4's adds lp/rtl.patch and lp/tb.patch, so CI
runs them beside ECO 1's. CI rehearsals (`.ci/run` with an empty HOME in clean clones at four threads)
passed all 10 steps in 7.8 minutes at commit 20ca285 (ci20) and in 7.7 minutes at 884a783
(ci21).

The project needs the machine's `signoff` command, the open flow scripts with their ASAP7 platform,
synthesis, the router, the simulator, the equivalence checker, the open timer, netlist reader and
layout viewer that check the views, and Debian's Murphi model checker for `make model`.
[tools/README.rst](tools/README.rst) gives the versions and which tool runs each step, and
tools/require.sh lists every command. Build outputs go to build/.
