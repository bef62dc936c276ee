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
with the same outline, pins and bumps and 40 spare cell groups.

![Routed layout r22_eco1 (release 1.1, make eco-picture): the reorder buffer's SRAMs two by two in the west, banks 0 to 3 in the south-east, the switched region in the north-east, and the cells that ECO 1 added in magenta beside the reorder buffer and the register block](doc/images/layout_eco1.png)

![Routed layout g05 (release 1.2, make grade-picture): the same floorplan, with the 40 spare cell groups in magenta on a grid over the always-on area, in the switched region and beside the register block](doc/images/layout_1200.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and what the chip must provide is in [doc/integration.rst](doc/integration.rst). [doc/power_grid.rst](doc/power_grid.rst) derives the grid and the drop budget, [doc/ordering_model.rst](doc/ordering_model.rst) gives the Murphi models of the ordering rules, [doc/design_review.rst](doc/design_review.rst) the review table, and [doc/pin_order.csv](doc/pin_order.csv) the pin order. [doc/releases.rst](doc/releases.rst) tells how each release was built and signed off, and [runs/](runs/) holds the table of layout runs and a record of each run that decided something.

## Targets and results

Release 1.1 is release 1.0's layout r22 with ECO 1, the DROP_TAG register, placed and routed on
r22's database (layout r22_eco1). Its figures come from run s13 at commit 32b146a, and run s15 at
commit 52bf432 printed them again. Release 1.2 is the new layout g05 of release 1.1's function at
833 ps. Its figures come from run s16 (a clean-clone `make signoff` of commit e59d8ea), which
rebuilt and signed off all three configurations. Release 1.0 (layout r22, commit 21eb3e9) stays
buildable from the same checkout: `make signoff` rebuilds r22, whose final DEF equals 1.0's byte
for byte, before the ECO.

| Target | Specification | 1.1 at 1.1 GHz (r22_eco1) | 1.2 at 1.2 GHz (g05) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 909 ps for 1.1 and 833 ps for 1.2, in func and half | 909 ps, all three modes timed at SS, TT and FF (s13, 32b146a) | 833 ps, all three modes timed at SS, TT and FF (s16, e59d8ea) |
| Setup slack SS / TT / FF, 30 ps uncertainty | at least 0 | func and half +31.0 / +153.0 / +217.2 ps, shift +679.3 / +756.7 / +800.3 ps (s13, 32b146a) | func and half +27.9 / +124.6 / +168.5 ps, shift +594.9 / +675.1 / +720.3 ps (s16, e59d8ea) |
| Hold slack SS / TT / FF, 10 ps uncertainty | at least 0 | +30.4 / +17.0 / +8.0 ps in every mode (s13, 32b146a) | +12.5 / +10.1 / +8.6 ps in func and half, +12.5 / +10.1 / +7.5 ps in shift (s16, e59d8ea) |
| Register port and scan clocks | `reg_clk` at 100 MHz, asynchronous to the core, and scan shift at 100 MHz | crossings listed and bounded, shift timed as above (s13, 32b146a) | as in 1.1, with the core-side bounds at 833 ps (s16, e59d8ea) |
| Port budgets | west edge 360 ps, east edge 450 ps, register port 4 ns | met in s13 (32b146a), tightest group `mem_rsp_data` hold +21.7 ps at SS (`make port-budgets` on the views of r22_eco1) | met in sign-off with the specification's BUFx2 drivers (s16, e59d8ea); on the views without drivers (`make grade-port-budgets` on g05) every group but `mem_rsp_data` hold, at -10.6 ps |
| Throughput, latency without contention | at least 3.6 loads per cycle on the strided workload at 100-cycle channel latency, at most 7 cycles each way | 3.85 loads per cycle, request 5 and return 4 cycles (s13, 32b146a) | 3.85 loads per cycle, request 5 and return 4 cycles of the 833 ps clock (s16, e59d8ea) |
| Outline, utilization | about 1.6:1, die at most 20,100 um2, 53% at the start | die 179.28 x 112.0 um (20,079 um2, 1.60:1), core 174.96 x 107.46 um, 54.0% at r22's placement and 55.8% after the ECO (s13, 32b146a) | 1.0's die, 54.4% at g05's placement and 56.6% routed (s16, e59d8ea) |
| Pins and bumps | vector unit on the west edge, channels on the east, both rails from bumps at 40 um pitch, VDD_SW only over the region | 1,519 pins (west 575, east 944) as in doc/pin_order.csv, every rail fed at all five row offsets (s13, 32b146a) | 1.0's outline, ports, pin shapes and pin order (sign-off's frozen check against r22), 1.0's supply pins and bump map (s16, e59d8ea) |
| SLVT share | at most 28% of cells | 0 of 50,363 cells (s13, 32b146a) | 5,642 of 51,823 cells, 10.9% (s16, e59d8ea) |
| Static drop VDD / VDD_SW / VSS | at most 3% at 1.25 times the workload's power with 1.5 mW per SRAM, the same bar as 2.4% at the workload's power | 0.97 / 1.40 / 1.03% at 1.5 mW per SRAM, worst of five row offsets (`make eco-ir`), and 1.40 / 0.64 / 1.35% in sign-off at the workload's power (s13, 32b146a) | 1.06 / 1.53 / 1.14% at 1.64 mW per SRAM, worst of five row offsets (`make grade-ir`), and 1.51 / 0.70 / 1.47% in sign-off at the workload's power (s16, e59d8ea) |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, bump straps on M9 (s13, 32b146a) | signals on M2 to M7, bump straps on M9 (s16, e59d8ea) |
| Cells | about 48,000 placed | 50,363 standard cells and 12 SRAMs placed, 41,490 synthesized (s13, 32b146a) | 51,823 standard cells (480 of them spares) and 12 SRAMs placed, 41,914 synthesized (s16, e59d8ea) |
| SRAMs, scan, MBIST, clamps | twelve 1R1W SRAMs with MBIST, full scan, no always-on output unknown while the region is clamped | 12 SRAMs, `bist_fault` passes on the RTL and both netlists, 16 chains of 42 to 712 flip-flops shift clean, 1,072 clamped nets, clamp simulation clean (s13, 32b146a), also power-aware on the ECO's supply netlist (s15, 52bf432) | 12 SRAMs, `bist_fault` passes on the RTL and both netlists, 16 chains of 42 to 702 flip-flops (9,223) shift clean with the 80 spare flip-flops outside them, 1,072 clamped nets, clamp simulation clean, also power-aware (s16, e59d8ea) |
| Power at the workload | no limit | 45.0 mW, 20.2 mW of it in the SRAMs (s13, 32b146a) | 49.1 mW, 21.6 mW of it in the SRAMs (s16, e59d8ea) |

Paths through the register files rest on their typical-only timing view with a 10% derate, and
their power on the kit's stand-in Liberty figures, so those figures are estimates.

## Status

All three configurations passed sign-off in run s16, one clean-clone `make signoff` of commit
e59d8ea that rebuilt every layout (r22's final DEF byte for byte release 1.0's, r22_eco1's 1.1's,
and the grade's g05's) and ran the three levels side by side (runs/s16_signoff_1200.rst):
- `shimmy_ilv` (release 1.0, r22): SIGNOFF PASS, 29 checks, as in s10, s12, s13 and s15 and the release run s11.
- `shimmy_ilv_eco1` (release 1.1, r22_eco1): SIGNOFF PASS, 30 checks, as in s13 and s15 and the release run s14.
- `shimmy_ilv_1200` (release 1.2, g05): SIGNOFF PASS, 30 checks with the record. The release run s17 (`--release`, nothing pending) on the same layout gave SIGNOFF PASS, 30 checks.

Open (doc/releases.rst and the known limits in doc/integration.rst give the details):
- The grade's hand-off views, timed without drivers at the ports, miss the hold of `mem_rsp_data` by 10.6 ps at SS (review row G-8); sign-off with the specification's drivers meets it.
- The register files are the kit's stand-ins, and the hand-off GDS holds only their abstract.
- The layouts of 1.0 and 1.1 have no spare cells, so no metal-only ECO is possible on them.
- The clamp register's two-cycle paths rest on a channel rule that the slice cannot enforce.
- An unowed return whose slot was reused first cannot be told from a live one.
- Three mutants of two further draws survive (rows T-11 and T-12 of the review table).
- No ATPG was run, and `test_mode` high outside scan shift is not tested.
- DRC of two stacked slices was judged only near the seam, and each DRC draw covers about a fifth of the die (runs/drc_draws.rst).

## Building and testing

CI runs `.ci/run`, which installs make, rsync, python3 and git, checks with tools/require.sh that
every tool is on the path, and then runs the test command `make ci`.

| Target | What it does |
|---|---|
| `make ci` | the testbench with mutants and coverage, the ECO's bench, the grade's bench at 1.2 GHz, and the grade's flow (the layout under work, signoff/shimmy_ilv_1200.toml) through global placement with the scan chains stitched and the spares placed, its early sign-off checks, its floorplan, scan, pin order and equivalence checks, and their bad inputs |
| `make bench`, `mutants`, `coverage`, `model` | the testbench on the RTL under `signoff`, and the Murphi models of the ordering rules outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage into build/flow/RUN |
| `make early`, `checks`, `ir`, `check-cases` | the early sign-off checks, the project's own checks, the drop at the bumps, and every own check's bad inputs |
| `make views RUN=NAME` | the hand-off views of a layout run in build/views with a manifest, each opened by a second program |
| `make eco`, `eco-bench`, `eco-views`, `eco-checks`, `eco-ir` | ECO 1 on r22's routed database, with its bench, views, own checks and drop |
| `make grade`, `grade-bench`, `grade-place`, `grade-views`, `grade-checks`, `grade-ir`, `grade-port-budgets`, `grade-picture` | the 1.2 GHz grade (run g05 in build/flow/g05, results in build/grade_1200), its bench, placement, views with the spare list, own checks, drop at 1.64 mW per SRAM, port budgets and picture |
| `make signoff`, `release` | the block's layout and views, then the block, the ECO and the grade side by side (four threads each, a log each in build/signoff_logs), each with its sign-off, own checks and drop, failing if any step failed; and sign-off with the release bars on all three configurations |
| `make port-budgets`, `worst-paths`, `eco-picture` | each port group's slack on the views, the worst paths for the run records, and the layout picture |

`make help` lists the main targets, and tools/tools.mk and scripts/checks.mk hold the rest. A
whole sign-off run takes 50 to 60 minutes alone, most of it the timing exception audit, and
`make signoff` runs three side by side (183 minutes in s16, with every own check and drop analysis of all three).

The grade's bench reads the ECO's patched sources with the clock at 833 ps in its own design
description, so CI runs it beside the ECO's.

The project needs the machine's `signoff` command, the open flow scripts with their ASAP7 platform,
synthesis, the router, the simulator, the equivalence checker, the open timer, netlist reader and
layout viewer that check the views, and Debian's Murphi model checker for `make model`.
[tools/README.rst](tools/README.rst) gives the versions and which tool runs each step, and
tools/require.sh lists every command. Build outputs go to build/.
