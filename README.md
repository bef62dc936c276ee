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
change of the clamps, and REVISION at 0x07 reads 1.

![Routed layout r22_eco1 (release 1.1, make eco-picture): the reorder buffer's SRAMs two by two in the west, banks 0 to 3 in the south-east, the switched region in the north-east, and the cells that ECO 1 added in magenta beside the reorder buffer and the register block](doc/images/layout_eco1.png)

![Routed layout g05_eco2 (release 1.3, make eco2-picture): g05's floorplan and cells, with the 58 spare cells that ECO 2 joined in magenta beside the register block, west of the clamps and in the switched region](doc/images/layout_eco2.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and what the chip must provide is in [doc/integration.rst](doc/integration.rst). [doc/power_grid.rst](doc/power_grid.rst) derives the grid and the drop budget, [doc/ordering_model.rst](doc/ordering_model.rst) gives the Murphi models of the ordering rules, [doc/design_review.rst](doc/design_review.rst) the review table, and [doc/pin_order.csv](doc/pin_order.csv) the pin order. [doc/eco2.rst](doc/eco2.rst) describes ECO 2. [doc/releases.rst](doc/releases.rst) tells how each release was built and signed off, with 1.0's and 1.2's figures, and [runs/](runs/) holds the table of layout runs and a record of each run that decided something.

## Targets and results

The two current releases are 1.1 at 1.1 GHz and 1.3 at 1.2 GHz. Release 1.1 is release 1.0's
layout r22 with ECO 1, the DROP_TAG register, placed and routed on r22's database (layout
r22_eco1); its figures come from run s13 at commit 32b146a, and s15 and s16 printed them again.
Release 1.3 is the 1.2 GHz grade's layout g05 with ECO 2 (layout g05_eco2); its figures come from
run e2s1, a whole sign-off of g05_eco2 in the working tree at commit 55051f3, and its own checks
and drop from the runs named in runs/g05_eco2.rst. Run s18, one `make signoff` in a clean clone of
commit 1071643, signed off all four configurations again with the same figures
(runs/s18_signoff_1300.rst). Releases 1.0 (r22, commit 21eb3e9) and 1.2 (g05, run s16 at commit
e59d8ea) stay buildable from the same checkout, and their figures are in doc/releases.rst.

| Target | Specification | 1.1 at 1.1 GHz (r22_eco1) | 1.3 at 1.2 GHz (g05_eco2) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 909 ps for 1.1 and 833 ps for 1.3, in func and half | 909 ps, all three modes timed at SS, TT and FF (s13, 32b146a) | 833 ps, all three modes timed at SS, TT and FF (e2s1, 55051f3) |
| Setup slack SS / TT / FF, 30 ps uncertainty | at least 0 | func and half +31.0 / +153.0 / +217.2 ps, shift +679.3 / +756.7 / +800.3 ps (s13, 32b146a) | func and half +27.9 / +124.6 / +168.3 ps, shift +594.9 / +675.1 / +720.3 ps (e2s1, 55051f3) |
| Hold slack SS / TT / FF, 10 ps uncertainty | at least 0 | +30.4 / +17.0 / +8.0 ps in every mode (s13, 32b146a) | +12.6 / +10.3 / +8.7 ps in func and half, +12.6 / +10.3 / +7.5 ps in shift (e2s1, 55051f3) |
| Register port and scan clocks | `reg_clk` at 100 MHz, asynchronous to the core, and scan shift at 100 MHz | crossings listed and bounded, shift timed as above (s13, 32b146a) | as in 1.2, with the core-side bounds at 833 ps (e2s1, 55051f3) |
| Port budgets | west edge 360 ps, east edge 450 ps, register port 4 ns | met in s13 (32b146a), tightest group `mem_rsp_data` hold +21.7 ps at SS (`make port-budgets` on the views of r22_eco1) | met in sign-off with the specification's BUFx2 drivers (e2s1, 55051f3); on the views without drivers `mem_rsp_data` hold misses by 10.5 ps at SS (`make eco2-port-budgets` at 0cf50e9), as in 1.2 (row G-8; the integration notes give what the parent must provide) |
| Throughput, latency without contention | at least 3.6 loads per cycle on the strided workload at 100-cycle channel latency, at most 7 cycles each way | 3.85 loads per cycle, request 5 and return 4 cycles (s13, 32b146a) | 3.85 loads per cycle, request 5 and return 4 cycles of the 833 ps clock (e2s1, 55051f3) |
| Region returns around a clamp change | (release 1.3) none taken in the cycle before or after a change of the clamp register | rests on the channel controllers | held off by the slice; the clamp window check fails on 1.2's RTL and netlist (first at cycle 2575) and passes on 1.3's (runs/g05_eco2.rst) |
| REVISION (0x07) | (release 1.3) reads 1, 0 before | reads 0 | reads 0x0000_0001 (bench, e2s1) |
| Outline, utilization | about 1.6:1, die at most 20,100 um2, 53% at the start | die 179.28 x 112.0 um (20,079 um2, 1.60:1), core 174.96 x 107.46 um, 54.0% at r22's placement and 55.8% after the ECO (s13, 32b146a) | 1.0's die, g05's cells and places, 56.6% routed (e2s1, 55051f3) |
| Pins and bumps | vector unit on the west edge, channels on the east, both rails from bumps at 40 um pitch, VDD_SW only over the region | 1,519 pins (west 575, east 944) as in doc/pin_order.csv, every rail fed at all five row offsets (s13, 32b146a) | 1.0's outline, ports, pin shapes and pin order, 1.0's supply pins and bump map (sign-off's frozen check against g05, e2s1) |
| Metal-only change | (release 1.3) only M1 to M5 and V1 to V5 may change, no cell added, removed, moved or resized | none | masks M2 to M5 and V1 to V4 changed (`make eco2-xor`), 0 cells added, removed, moved or resized, 111 nets rerouted, 58 of 440 spares used (e2s1, 55051f3) |
| SLVT share | at most 28% of cells | 0 of 50,363 cells (s13, 32b146a) | 5,642 of 51,823 cells, 10.9%, as g05 (e2s1, 55051f3) |
| Static drop VDD / VDD_SW / VSS | at most 3% at 1.25 times the workload's power with 1.5 mW per SRAM, the same bar as 2.4% at the workload's power | 0.97 / 1.40 / 1.03% at 1.5 mW per SRAM, worst of five row offsets (`make eco-ir`), and 1.40 / 0.64 / 1.35% in sign-off at the workload's power (s13, 32b146a) | 1.06 / 1.53 / 1.14% at 1.64 mW per SRAM, worst of five row offsets (`make eco2-ir` at 263bd82), and 1.51 / 0.70 / 1.47% in sign-off at the workload's power (e2s1, 55051f3) |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, bump straps on M9 (s13, 32b146a) | signals on M2 to M7 as g05, the ECO's wires on M2 to M5 only (e2s1, 55051f3) |
| Cells | about 48,000 placed | 50,363 standard cells and 12 SRAMs placed, 41,490 synthesized (s13, 32b146a) | 51,823 standard cells (480 of them spares, 58 in use) and 12 SRAMs placed as g05; the patched RTL synthesizes to 42,430 cells for the equivalence checks (e2s1, 55051f3) |
| SRAMs, scan, MBIST, clamps | twelve 1R1W SRAMs with MBIST, full scan, no always-on output unknown while the region is clamped | 12 SRAMs, `bist_fault` passes on the RTL and both netlists, 16 chains of 42 to 712 flip-flops shift clean, 1,072 clamped nets, clamp simulation clean (s13, 32b146a), also power-aware on the ECO's supply netlist (s15, 52bf432) | 12 SRAMs, `bist_fault` passes on the RTL and both netlists (e2s1), 16 chains of 42 to 703 flip-flops (9,226, the 3 used spare flip-flops among them) shift clean with 77 free spare flip-flops outside them, 1,072 clamped nets, clamp simulation clean, also power-aware (`make eco2-checks` at 263bd82) |
| Power at the workload | no limit | 45.0 mW, 20.2 mW of it in the SRAMs (s13, 32b146a) | 49.1 mW, 21.6 mW of it in the SRAMs (e2s1, 55051f3) |

Paths through the register files rest on their typical-only timing view with a 10% derate, and
their power on the kit's stand-in Liberty figures, so those figures are estimates.

## Status

All four configurations are signed off from one clean clone. Run s18, `make signoff` in a clean
clone of commit 1071643, gave SIGNOFF PASS on `shimmy_ilv` (29 checks), `shimmy_ilv_eco1`,
`shimmy_ilv_1200` and `shimmy_ilv_1200_eco2` (30 each), with every own check (the clamp window
check and its expected failures on 1.2 among them), ECO 2's XOR and both drop analyses passing on
each, in 159 minutes with four lanes of four threads (runs/s18_signoff_1300.rst). Its four final
DEFs are byte for byte those of releases 1.0 to 1.3. The release run s18r (`--release` on
`shimmy_ilv_1200_eco2` in the same clone and layout, nothing pending) gave SIGNOFF PASS with 30
checks, the record included.

Release 1.3 (`shimmy_ilv_1200_eco2`, g05_eco2) had first passed in the working tree (e2s1, 29
checks, at 55051f3), with thirteen DRC draws covering every window of ECO 2's wiring
(runs/g05_eco2.rst, runs/drc_draws.rst). The release run e2s2 (`--release` in the working tree at
commit e64787d, nothing pending) gave SIGNOFF PASS with 30 checks, the record included.

Open (doc/releases.rst and the known limits in doc/integration.rst give the details):
- The hand-off views of 1.2 and 1.3, timed without drivers at the ports, miss the hold of `mem_rsp_data` by 10.6 and 10.5 ps at SS (review row G-8); sign-off with the specification's drivers meets it, and the integration notes give what the parent must provide.
- The register files are the kit's stand-ins, and the hand-off GDS holds only their abstract.
- The layouts of 1.0 and 1.1 have no spare cells, so no metal-only ECO is possible on them.
- Releases 1.0 to 1.2 rest on the channel rule for the clamp timing; 1.3 enforces it.
- An unowed return whose slot was reused first cannot be told from a live one.
- Three mutants of two further draws survive (rows T-11 and T-12 of the review table).
- No ATPG was run, and `test_mode` high outside scan shift is not tested.
- DRC of two stacked slices was judged only near the seam, and the draws of 1.0 to 1.2 cover an unknown share of the die (runs/drc_draws.rst); 1.3's draws checked every window that holds ECO 2's wiring.

## Building and testing

CI runs `.ci/run`, which installs make, rsync, python3 and git, checks with tools/require.sh that
every tool is on the path, and then runs the test command `make ci`.

| Target | What it does |
|---|---|
| `make ci` | the testbench with mutants and coverage, the benches of ECO 1, the grade at 1.2 GHz and ECO 2 (lock, design and bench on each configuration), and the grade's flow (signoff/shimmy_ilv_1200.toml) through global placement with the scan chains stitched and the spares placed, its early sign-off checks, its floorplan, scan, pin order and equivalence checks, and their bad inputs |
| `make bench`, `mutants`, `coverage`, `model` | the testbench on the RTL under `signoff`, and the Murphi models of the ordering rules outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage into build/flow/RUN |
| `make early`, `checks`, `ir`, `check-cases` | the early sign-off checks, the project's own checks, the drop at the bumps, and every own check's bad inputs |
| `make views RUN=NAME` | the hand-off views of a layout run in build/views with a manifest, each opened by a second program |
| `make eco`, `eco-bench`, `eco-views`, `eco-checks`, `eco-ir` | ECO 1 on r22's routed database, with its bench, views, own checks and drop |
| `make grade`, `grade-bench`, `grade-place`, `grade-views`, `grade-checks`, `grade-ir`, `grade-port-budgets`, `grade-picture` | the 1.2 GHz grade (run g05 in build/flow/g05, results in build/grade_1200), its bench, placement, views with the spare list, own checks, drop at 1.64 mW per SRAM, port budgets and picture |
| `make eco2`, `eco2-bench`, `eco2-views`, `eco2-checks`, `eco2-xor`, `eco2-ir`, `eco2-paths`, `eco2-port-budgets`, `eco2-picture` | ECO 2 on g05's routed database (run g05_eco2, results in build/eco2), its bench, views with the changed masks, scan chain list and used spares, own checks with the clamp window check, the layer XOR against g05, the drop, its own paths' slack, the port budgets on its views and the picture |
| `make signoff`, `release` | the block's layout and views, then the block and ECO 1 side by side with a third lane that builds the grade's layout and splits into the grade and ECO 2 (four threads each, a log each in build/signoff_logs), each with its sign-off, own checks and drop, failing if any step failed; and sign-off with the release bars on all four configurations |
| `make port-budgets`, `worst-paths`, `eco-picture` | each port group's slack on the views, the worst paths for the run records, and the layout picture |

`make help` lists the main targets, and tools/tools.mk and scripts/checks.mk hold the rest. A
whole sign-off run takes 50 to 60 minutes alone, most of it the timing exception audit (91 to 103
minutes each in s18, four side by side), and `make signoff` with all four lanes took 159
minutes in s18 (three lanes took 183 minutes in s16).

The grade's bench reads ECO 1's patched sources with the clock at 833 ps in its own design
description, and ECO 2's adds eco/eco2's patches, so CI runs them beside ECO 1's. CI rehearsals
(`.ci/run` in clean clones at four threads) passed all 8 steps in 17.3 minutes at b51a39e and in
15.1 minutes at f29248f.

The project needs the machine's `signoff` command, the open flow scripts with their ASAP7 platform,
synthesis, the router, the simulator, the equivalence checker, the open timer, netlist reader and
layout viewer that check the views, and Debian's Murphi model checker for `make model`.
[tools/README.rst](tools/README.rst) gives the versions and which tool runs each step, and
tools/require.sh lists every command. Build outputs go to build/.
