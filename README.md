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
the strided workload from 49.1 mW to 40.3 mW. Release 1.5 is a second new layout of 1.4's
function, q05, whose clock tree runs through those gates: 473 clock buffers and 3,264 hold buffers
against 1.4's 1,198 and 5,658, 38.9 mW, and +29.7 ps of setup at SS against +11.5 ps. Release 1.6
is q05 with ECO 3 (layout q05_eco3): the register port holds each access that it forwards, so a
register reset that cuts an access off can no longer turn it into a write of CTRL.

![Routed layout q05_eco3 (release 1.6, make eco3-picture): the reorder buffer's SRAMs two by two in the west, banks 0 to 3 in the south-east and the switched region in the north-east, with ECO 3's 56 cells highlighted beside the register port pins on the west edge](doc/images/layout_eco3.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and what the chip must provide is in [doc/integration.rst](doc/integration.rst). [doc/power_grid.rst](doc/power_grid.rst) derives the grid and the drop budget, [doc/ordering_model.rst](doc/ordering_model.rst) gives the Murphi models of the ordering rules, [doc/design_review.rst](doc/design_review.rst) the review table, and [doc/pin_order.csv](doc/pin_order.csv) the pin order. [doc/eco2.rst](doc/eco2.rst) describes ECO 2, and the specification's clock gating sections release 1.4's power plan and release 1.5's clock tree. [doc/releases.rst](doc/releases.rst) tells how each release was built and signed off, with 1.0's, 1.2's, 1.4's and 1.5's figures and the earlier layout pictures, and [runs/](runs/) holds the table of layout runs and a record of each run that decided something.

## Targets and results

The three current releases are 1.1 at 1.1 GHz and 1.3 and 1.6 at 1.2 GHz. Release 1.1 is release
1.0's layout r22 with ECO 1, the DROP_TAG register (layout r22_eco1); its figures come from run
s13 at commit 32b146a, which later runs printed again. Release 1.3 is the grade's layout g05 with
ECO 2 (layout g05_eco2); its figures come from run e2s1 at commit 55051f3 and the runs in
runs/g05_eco2.rst. Release 1.6 is the second low-power layout q05 with ECO 3 (layout
q05_eco3); its figures come from e32r, its sign-off with `--record` in the working tree at commit
16accec, with the exception audit's figures from e32x at commit a5bcb01, and from its own checks,
views and drop (runs/q05_eco3.rst), which s23 printed again from a clean clone of commit ec7a761. Releases 1.0 (r22), 1.2
(g05), 1.4 (p02) and 1.5 (q05) stay buildable from the same checkout, and their figures are in
doc/releases.rst.

| Target | Specification | 1.1 at 1.1 GHz (r22_eco1) | 1.3 at 1.2 GHz (g05_eco2) | 1.6 at 1.2 GHz (q05_eco3) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 909 ps for 1.1, 833 ps for 1.3 and 1.5, in func and half | 909 ps, all three modes timed at SS, TT and FF (s13, 32b146a) | 833 ps, all three modes at SS, TT and FF (e2s1, 55051f3) | 833 ps, all three modes at SS, TT and FF (e32r) |
| Setup slack SS / TT / FF, 30 ps uncertainty | at least 0; for 1.5 and 1.6 at least 25 ps | func and half +31.0 / +153.0 / +217.2 ps, shift +679.3 / +756.7 / +800.3 ps | func and half +27.9 / +124.6 / +168.3 ps, shift +594.9 / +675.1 / +720.3 ps | func +29.7 / +126.5 / +174.8 ps, half +29.7 / +125.8 / +174.6 ps, shift +588.6 / +671.1 / +718.1 ps |
| Hold slack SS / TT / FF, 10 ps uncertainty | at least 0 | +30.4 / +17.0 / +8.0 ps in every mode | +12.6 / +10.3 / +8.7 ps in func and half, +12.6 / +10.3 / +7.5 ps in shift | +26.3 / +15.8 / +8.8 ps in every mode |
| Register port and scan clocks | `reg_clk` at 100 MHz, asynchronous to the core, and scan shift at 100 MHz | crossings listed and bounded, shift timed as above | as in 1.2, with the core-side bounds at 833 ps | as 1.3, and the register port's access hold bounded to one core period into the core (+611 ps at SS) |
| Port budgets | west edge 360 ps, east edge 450 ps, register port 4 ns | met; on the views `mem_rsp_data` hold +21.7 ps at SS (`make port-budgets`, 32b146a) | met in sign-off with the specification's BUFx2 drivers; on the views without drivers `mem_rsp_data` hold misses by 10.5 ps at SS (row G-8) | met in sign-off and on the views without drivers at SS, TT and FF, every group: at FF `req_addr` hold +10.3 ps and `mem_rsp_data` hold +10.5 ps (`make eco3-port-budgets`) |
| Throughput, latency without contention | at least 3.6 loads per cycle on the strided workload at 100-cycle channel latency, at most 7 cycles each way | 3.85 loads per cycle, request 5 and return 4 cycles | 3.85 loads per cycle, request 5 and return 4 cycles | 3.85 loads per cycle, request 5 and return 4 cycles |
| Power at the workload | (releases 1.5 and 1.6) at most 40.31 mW, 1.4's | 45.0 mW, 20.2 mW of it in the SRAMs | 49.1 mW, 21.6 mW of it in the SRAMs | 38.9 mW, 21.6 mW of it in the SRAMs, registers 7.4 mW, as 1.5 |
| Standard cell area | (releases 1.5 and 1.6) at most 7,438 um2, 1.4's | not limited | not limited | 7,169 um2 |
| Cell leakage at TT, at SS 100 C | no limit | not measured | 0.082 mW, 0.557 mW (SRAMs' stand-in 1.55 mW on top) | as 1.5: 0.035 mW, 0.283 mW (the power split with each corner's cells) |
| Region returns around a clamp change | (from 1.3) none taken in the cycle before or after a change of the clamp register | rests on the channel controllers | held off by the slice; the clamp window check fails on 1.2's RTL and netlist and passes on 1.3's | as 1.3; the clamp window check passes on 1.6's RTL and netlist (`make eco3-checks`) |
| REVISION (0x07) | (from 1.3) reads 1 | reads 0 | reads 0x0000_0001 | reads 0x0000_0001 (bench) |
| Register access cut off by `reg_rst_n` | (from 1.6) takes effect as issued or not at all | not met: a reset within three core cycles of the forward can run another access (integration notes, Known limits) | not met, as 1.1 | met: the bench cuts a DROPPED clear and a BIST start at four points after the forward, and the same case fails on 1.5's RTL (`make eco3-cases`) |
| Outline, utilization | about 1.6:1, die at most 20,100 um2, 53% at the start | die 179.28 x 112.0 um (20,079 um2, 1.60:1), 54.0% at r22's placement and 55.8% after the ECO | 1.0's die, g05's cells, 56.6% routed | 1.0's die, ports, pin shapes and pin order (sign-off's frozen check), 56.1% routed |
| Pins and bumps | vector unit on the west edge, channels on the east, both rails from bumps at 40 um pitch, VDD_SW only over the region | 1,519 pins (west 575, east 944) as in doc/pin_order.csv, every rail fed at all five row offsets | 1.0's outline, ports, pin shapes, pin order, supply pins and bump map | as 1.3 |
| SLVT share | at most 28% of cells | 0 of 50,363 cells | 5,642 of 51,823 cells, 10.9% | 1,534 of 50,672 cells, 3.0% |
| Static drop VDD / VDD_SW / VSS | at most 3% at 1.25 times the workload's power with 1.5 mW per SRAM, the same bar as 2.4% at the workload's power | 0.97 / 1.40 / 1.03% at 1.5 mW per SRAM (`make eco-ir`), 1.40 / 0.64 / 1.35% in sign-off | 1.06 / 1.53 / 1.14% at 1.64 mW per SRAM (`make eco2-ir`), 1.51 / 0.70 / 1.47% in sign-off | 0.99 / 1.46 / 1.15% at 1.64 mW per SRAM and 2.05 / 0.46 / 2.29% at the SRAMs' Liberty power (`make eco3-ir`), 1.45 / 0.39 / 1.40% in sign-off (e32r) |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, bump straps on M9 | as 1.2, the ECO's wires on M2 to M5 only | signals on M2 to M7, the ECO's wires within them, bump straps on M9 |
| Cells | about 48,000 placed | 50,363 standard cells and 12 SRAMs placed, 41,490 synthesized | 51,823 standard cells (480 spares, 58 in use) and 12 SRAMs placed | 50,672 standard cells (512 spares with their tie cells) and 12 SRAMs placed, 40,809 synthesized; 473 clock and 3,272 hold buffers, of them the ECO's 56 cells |
| Clock skew at SS (own check), `clk_always_on` / `clk_region` | no limit; sign-off bounds the port registers | not listed | 54 / 63 ps | 66 / 49 ps |
| SRAMs, scan, MBIST, clamps | twelve 1R1W SRAMs with MBIST, full scan, no always-on output unknown while the region is clamped | 12 SRAMs, `bist_fault` passes on the RTL and both netlists, 16 chains shift clean, 1,072 clamped nets, clamp simulation clean, also power-aware | as 1.1, with 16 chains of 42 to 703 flip-flops (9,226) | as 1.5, with 16 chains of 50 to 702 flip-flops (9,234), the ECO's 8 in chain 15 on `reg_clk`, 1,072 clamped nets, clamp and power-aware clamp simulations clean (`make eco3-checks`) |

Paths through the register files rest on their typical-only timing view with a 10% derate, and
their power on the kit's stand-in Liberty figures, so those figures are estimates.

## Status

Releases 1.1, 1.3 and 1.6 are signed off from one clean clone. Run s23, `make signoff` in a clean
clone of commit ec7a761 (95 minutes, three lanes of four threads), gave SIGNOFF PASS on
`shimmy_ilv_eco1` (1.1), `shimmy_ilv_1200_eco2` (1.3) and `shimmy_ilv_1200_lp2_eco3` (1.6), 30
checks each with the record, and 0 failed steps: every own check, both drops, the port budgets
at three corners, the clock tree report and the power split passed, `make eco3-cases` failed
1.5's RTL with the new case as it must, and all seven final DEFs equal releases 1.0 to 1.6 byte
for byte (runs/release_defs.sha256, runs/s23_signoff_1600.rst). The release run of 1.6
(`--release` on q05_eco3 in the working tree at commit ec7a761) gave SIGNOFF PASS with 30
checks. Before it, e32x recorded the four figures of 1.6's exception audit that the recording
run e32r had left out, which had failed the record of 1.6 in the earlier clean-clone run s22.
An independent review of ECO 3, given the first routed ECO, found the faults in rows H-1 to H-6
of the review table; the second ECO, e32, is the release.

Open (doc/releases.rst and the known limits in doc/integration.rst give the details):
- The hand-off views of 1.2 and 1.3, timed without drivers at the ports, miss the hold of `mem_rsp_data` by 10.6 and 10.5 ps at SS, and those of 1.4 the hold of `req_addr` by 0.2 ps at FF (review row G-8); 1.5 and 1.6 meet every group at SS, TT and FF.
- Two aims of 1.5's plan are missed, on 1.6 too: 3,264 hold buffers (3,272 on 1.6) against g05's 3,156, of which the channel inputs keep 1,512 for the views' hold at FF, and 66 ps of clock skew on `clk_always_on` at SS against 1.3's 54 ps (runs/q05_channel_margin.rst).
- Releases 1.1, 1.3 and 1.5 keep the register port's fault: a register reset within three core cycles after a forward can run another access, such as a write of CTRL (integration notes, Reset contract, gives the master's rule for them). 1.6 holds the access in the port.
- A master reset that changes the register port's inputs outside their input timing, shortly before a `reg_clk` edge, can still have its new address taken with the old request on 1.6 (row H-2), and `clk` must run during a register reset (row H-6); both stand in the integration notes.
- Sign-off's rtl check on 1.4 to 1.6 judges the gated request queue registers by random cycles rather than a proof; the project's own equivalence check proves the final netlists equal to the RTL.
- The register files are the kit's stand-ins, and the hand-off GDS holds only their abstract.
- The layouts of 1.0 and 1.1 have no spare cells, so no metal-only ECO is possible on them.
- Releases 1.0 to 1.2 rest on the channel rule for the clamp timing; 1.3 and later enforce it.
- An unowed return whose slot was reused first cannot be told from a live one.
- One mutant of the third draw survives, bank 6's read flag kept through a reset, which shows only on channel 6's data while its valid is low (row T-15).
- The bad input `bad_clamp_multicycle` no longer fails the clamp register check with its own message on 1.3's and later RTL; `make check-cases` lists it as its one miss and runs every other case, among them `bad_clamp_close_undrained`, which does fail with it (row L-2).
- No ATPG was run.
- DRC of two stacked slices was judged only near the seam, and the draws of 1.0 to 1.2 cover an unknown share of the die (runs/drc_draws.rst).

## Building and testing

CI runs `.ci/run`, which installs make, rsync, python3 and git, checks with tools/require.sh that
every tool is on the path, and then runs the test command `make ci`.

| Target | What it does |
|---|---|
| `make ci` | the testbench with mutants and coverage, the benches of ECO 1, the grade at 1.2 GHz, ECO 2, ECO 2 with 1.4's new cases, 1.4, 1.5 and 1.6 (lock, design and bench on each configuration), 1.5's RTL with 1.6's new case, which must fail, and the second low-power layout's flow (signoff/shimmy_ilv_1200_lp2.toml) through global placement with the scan chains stitched and the spares placed, its early sign-off checks, its floorplan, scan, pin order and equivalence checks, and their bad inputs |
| `make bench`, `mutants`, `coverage`, `model` | the testbench on the RTL under `signoff`, and the Murphi models of the ordering rules outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage into build/flow/RUN |
| `make early`, `checks`, `ir`, `check-cases` | the early sign-off checks, the project's own checks, the drop at the bumps, and every own check's bad inputs, each listed as PASS or MISS |
| `make views RUN=NAME` | the hand-off views of a layout run in build/views with a manifest, each opened by a second program |
| `make eco`, `eco-bench`, `eco-views`, `eco-checks`, `eco-ir` | ECO 1 on r22's routed database, with its bench, views, own checks and drop |
| `make grade`, `grade-bench`, `grade-place`, `grade-views`, `grade-checks`, `grade-ir`, `grade-port-budgets`, `grade-picture` | the 1.2 GHz grade (run g05 in build/flow/g05, results in build/grade_1200), its bench, placement, views with the spare list, own checks, drop at 1.64 mW per SRAM, port budgets and picture |
| `make eco2`, `eco2-bench`, `eco2-views`, `eco2-checks`, `eco2-xor`, `eco2-ir`, `eco2-paths`, `eco2-port-budgets`, `eco2-picture` | ECO 2 on g05's routed database (run g05_eco2, results in build/eco2), its bench, views with the changed masks, scan chain list and used spares, own checks with the clamp window check, the layer XOR against g05, the drop, its own paths' slack, the port budgets on its views and the picture |
| `make lp`, `lp-bench`, `lp-place`, `lp-views`, `lp-checks`, `lp-ir`, `lp-port-budgets`, `lp-equivalence-1300`, `lp-power`, `lp-picture`, `eco2-cases` | the low-power layout of release 1.4 (run p02 in build/flow/p02, results in build/lp_1200), its bench, placement, views, own checks with the clamp window check, drop, port budgets on its views, the equivalence of its synthesized netlist with 1.3's RTL, the power split by group, unit and register group, and the picture; and 1.3's RTL with 1.4's new testbench cases |
| `make lp2`, `lp2-bench`, `lp2-place`, `lp2-views`, `lp2-checks`, `lp2-ir`, `lp2-port-budgets`, `lp2-clock-tree`, `lp2-equivalence-1400`, `lp2-power`, `lp2-picture` | the second low-power layout of release 1.5 (run q05 in build/flow/q05, results in build/lp2_1200), with the same kinds of targets as 1.4's, the port budgets at SS, TT and FF, the clock tree report, and the equivalence of its synthesized netlist with 1.4's RTL |
| `make eco3`, `eco3-bench`, `eco3-cases`, `eco3-views`, `eco3-checks`, `eco3-ir`, `eco3-port-budgets`, `eco3-clock-tree`, `eco3-power`, `eco3-picture` | ECO 3 on q05's routed database (run q05_eco3, results in build/eco3), its bench, 1.5's RTL with its new case (which must fail), views, own checks with the clamp window check, drop, port budgets at SS, TT and FF, clock tree report, power split and picture |
| `make signoff`, `release` | the block's layout and views, then three lanes side by side (four threads each, a log each in build/signoff_logs): ECO 1 followed by 1.4's layout, the grade's layout followed by ECO 2, and 1.5's layout followed by ECO 3, with the sign-off, own checks and drop of 1.1, 1.3 and 1.6; the final DEFs of all seven layouts are compared with runs/release_defs.sha256, and the target fails if any step failed. `release` runs sign-off with the release bars on 1.1, 1.3 and 1.6 |
| `make port-budgets`, `clock-tree-report`, `worst-paths`, `eco-picture` | each port group's slack on the views at SS, TT and FF, the clock gates, clock buffers and hold buffers by kind, the worst paths for the run records, and the layout picture |

`make help` lists the main targets, and tools/tools.mk and scripts/checks.mk hold the rest. A
whole sign-off run takes 25 to 90 minutes, most of it the timing exception audit, and `make
signoff` took 95 minutes in s23.

The grade's bench reads ECO 1's patched sources with the clock at 833 ps in its own design
description, ECO 2's adds eco/eco2's patches, 1.4's and 1.5's add lp/rtl.patch and
lp/tb.patch, and 1.6's adds eco/eco3's, so CI runs them beside ECO 1's. The CI rehearsal ci24 (`.ci/run` with an empty HOME in a clean clone of commit e80b681, alone on
the machine) passed all 13 steps in 10.5 minutes; ci23 (commit 7a13713, beside a whole `make
signoff` and a release run) had taken 24.9 minutes, over the 20 minutes aimed at.

The project needs the machine's `signoff` command, the open flow scripts with their ASAP7 platform,
synthesis, the router, the simulator, the equivalence checker, the open timer, netlist reader and
layout viewer that check the views, and Debian's Murphi model checker for `make model`.
[tools/README.rst](tools/README.rst) gives the versions and which tool runs each step, and
tools/require.sh lists every command. Build outputs go to build/.
