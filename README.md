# Shimmy-ILV

Shimmy-ILV is the load-path interleaver of one memory slice of a vector processor. It takes four
load requests per cycle on its west edge, spreads them over eight banks by a GF(2) polynomial
hash, queues each bank's requests in an SRAM and sends them to eight memory channels on the east
edge. Returns come back out of order through per-channel buffers and an 8-to-4 crossbar into a
tag-indexed reorder buffer, which delivers each lane's loads in request order. Banks 4 to 7 sit in
a switched power region (PD_SW, rail VDD_SW) whose outputs all pass gate-built clamps, so the
board can power them down in the half-memory configuration. The block is one flat level,
`shimmy_ilv`, in ASAP7, with MBIST on all twelve SRAMs and full scan. Release 1.1 runs at
1.1 GHz, and the 1.2 GHz speed grade, a new full layout of the same function, is in work.

![Routed layout r22_eco1 (release 1.1, make eco-picture): the reorder buffer's SRAMs two by two in the west, banks 0 to 3 in the south-east, the switched region in the north-east, and the cells that ECO 1 added in magenta beside the reorder buffer and the register block](doc/images/layout_eco1.png)

The layout of the 1.2 GHz grade will be shown in doc/images/layout_1200.png once it is routed.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and what the chip must provide is in [doc/integration.rst](doc/integration.rst). [doc/power_grid.rst](doc/power_grid.rst) derives the grid and the drop budget, [doc/ordering_model.rst](doc/ordering_model.rst) gives the Murphi models of the ordering rules, [doc/design_review.rst](doc/design_review.rst) the review table, and [doc/pin_order.csv](doc/pin_order.csv) the pin order. [doc/releases.rst](doc/releases.rst) tells how each release was built and signed off, and [runs/](runs/) holds the table of layout runs and a record of each run that decided something.

## Targets and results

Release 1.1 is release 1.0's layout r22 with ECO 1, the DROP_TAG register, placed and routed on
r22's database (layout r22_eco1). Its figures come from run s13 at commit 32b146a, and run s15 at
commit 52bf432 printed them again. Release 1.0 (layout r22, commit 21eb3e9) stays buildable from
the same checkout, because `make signoff` rebuilds r22 from its unchanged sources before the ECO.

| Target | Specification | 1.1 at 1.1 GHz (r22_eco1) | 1.2 at 1.2 GHz |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 909 ps for 1.1 and 833 ps for 1.2, in func and half | 909 ps, all three modes timed at SS, TT and FF (s13, 32b146a) | in work |
| Setup slack SS / TT / FF, 30 ps uncertainty | at least 0 | func and half +31.0 / +153.0 / +217.2 ps, shift +679.3 / +756.7 / +800.3 ps (s13, 32b146a) | in work |
| Hold slack SS / TT / FF, 10 ps uncertainty | at least 0 | +30.4 / +17.0 / +8.0 ps in every mode (s13, 32b146a) | in work |
| Register port and scan clocks | `reg_clk` at 100 MHz, asynchronous to the core, and scan shift at 100 MHz | crossings listed and bounded, shift timed as above (s13, 32b146a) | in work |
| Port budgets | west edge 360 ps, east edge 450 ps, register port 4 ns | met in s13 (32b146a), tightest group `mem_rsp_data` hold +21.7 ps at SS (`make port-budgets` on the views of r22_eco1) | in work |
| Throughput, latency without contention | at least 3.6 loads per cycle on the strided workload at 100-cycle channel latency, at most 7 cycles each way | 3.85 loads per cycle, request 5 and return 4 cycles (s13, 32b146a) | in work |
| Outline, utilization | about 1.6:1, die at most 20,100 um2, 53% at the start | die 179.28 x 112.0 um (20,079 um2, 1.60:1), core 174.96 x 107.46 um, 54.0% at r22's placement and 55.8% after the ECO (s13, 32b146a) | in work |
| Pins and bumps | vector unit on the west edge, channels on the east, both rails from bumps at 40 um pitch, VDD_SW only over the region | 1,519 pins (west 575, east 944) as in doc/pin_order.csv, every rail fed at all five row offsets (s13, 32b146a) | in work |
| SLVT share | at most 28% of cells | 0 of 50,363 cells (s13, 32b146a) | in work |
| Static drop VDD / VDD_SW / VSS | at most 3% at 1.25 times the workload's power with 1.5 mW per SRAM, the same bar as 2.4% at the workload's power | 0.97 / 1.40 / 1.03% at 1.5 mW per SRAM, worst of five row offsets (`make eco-ir`), and 1.40 / 0.64 / 1.35% in sign-off at the workload's power (s13, 32b146a) | in work |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, bump straps on M9 (s13, 32b146a) | in work |
| Cells | about 48,000 placed | 50,363 standard cells and 12 SRAMs placed, 41,490 synthesized (s13, 32b146a) | in work |
| SRAMs, scan, MBIST, clamps | twelve 1R1W SRAMs with MBIST, full scan, no always-on output unknown while the region is clamped | 12 SRAMs, `bist_fault` passes on the RTL and both netlists, 16 chains of 42 to 712 flip-flops shift clean, 1,072 clamped nets, clamp simulation clean (s13, 32b146a), also power-aware on the ECO's supply netlist (s15, 52bf432) | in work |
| Power at the workload | no limit | 45.0 mW, 20.2 mW of it in the SRAMs (s13, 32b146a) | in work |

Paths through the register files rest on their typical-only timing view with a 10% derate, and
their power on the kit's stand-in Liberty figures, so those figures are estimates.

## Status

Both configurations are signed off:
- `shimmy_ilv` (release 1.0, r22) gave SIGNOFF PASS with 29 checks in s10, s12, s13 and s15, and in the release run s11.
- `shimmy_ilv_eco1` (release 1.1, r22_eco1) gave SIGNOFF PASS with 30 checks in s13 and s15, and in the release run s14.

Open (doc/releases.rst and the known limits in doc/integration.rst give the details):
- The 1.2 GHz grade is not signed off. Its limits are in signoff/shimmy_ilv_1200.limits.toml.
- The register files are the kit's stand-ins, and the hand-off GDS holds only their abstract.
- The layout has no spare cells, so no metal-only ECO is possible.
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
| `make ci` | the testbench with mutants and coverage, the ECO's bench, synthesis to global placement with the scan chains stitched, the early sign-off checks, the floorplan, scan, pin order and equivalence checks, and their bad inputs |
| `make bench`, `mutants`, `coverage`, `model` | the testbench on the RTL under `signoff`, and the Murphi models of the ordering rules outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage into build/flow/RUN |
| `make early`, `checks`, `ir`, `check-cases` | the early sign-off checks, the project's own checks, the drop at the bumps, and every own check's bad inputs |
| `make views RUN=NAME` | the hand-off views of a layout run in build/views with a manifest, each opened by a second program |
| `make eco`, `eco-bench`, `eco-views`, `eco-checks`, `eco-ir` | ECO 1 on r22's routed database, with its bench, views, own checks and drop |
| `make signoff`, `release` | block and then ECO from a clean checkout to GDS and hand-off views, sign-off, own checks and drop, failing if any step failed, and sign-off with the release bars on both configurations |
| `make port-budgets`, `worst-paths`, `eco-picture` | each port group's slack on the views, the worst paths for the run records, and the layout picture |

`make help` lists the main targets, and tools/tools.mk and scripts/checks.mk hold the rest. A
whole sign-off run takes 50 to 60 minutes, most of it the timing exception audit, and `make
signoff` runs two of them (179 minutes in s13).

The project needs the machine's `signoff` command, the open flow scripts with their ASAP7 platform,
synthesis, the router, the simulator, the equivalence checker, the open timer, netlist reader and
layout viewer that check the views, and Debian's Murphi model checker for `make model`.
[tools/README.rst](tools/README.rst) gives the versions and which tool runs each step, and
tools/require.sh lists every command. Build outputs go to build/.
