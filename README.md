# Shimmy-ILV

Shimmy-ILV is the load-path interleaver of one memory slice of a vector processor. It takes four
load requests per cycle on its west edge, spreads them over eight banks by a GF(2) polynomial
hash, queues each bank's requests in an SRAM and sends them to eight memory channels on the east
edge. Returns come back out of order through per-channel buffers and an 8-to-4 crossbar into a
tag-indexed reorder buffer, which delivers each lane's loads in request order. Banks 4 to 7 sit in
a switched power region (PD_SW, rail VDD_SW) whose outputs all pass gate-built clamps, so the
board can power them down in the half-memory configuration. The block is one flat level,
`shimmy_ilv`, in ASAP7 at 1.1 GHz, with MBIST on all twelve SRAMs and full scan.

![Routed layout r22: the reorder buffer's SRAMs two by two in the west, banks 0 to 3 in the south-east, the switched region in the north-east](doc/images/layout.png)

## Status

**Release 1.0, signed off.** Release 1.0 is the layout r22, built and signed off from commit
21eb3e9. The commits after it, up to the one marked "Release 1.0", add the port budget report
(`make port-budgets`), records, documents and the layout picture, and change no input of the
layout or of sign-off.

- `make signoff` in a clean clone of commit 21eb3e9 (run s12) rebuilt r22 from the RTL in one
  invocation, ran the whole sign-off, the own checks and the drop at the bumps. It printed
  `SIGNOFF PASS shimmy_ilv: 29 passed`, every own check passed and `make signoff` exited with 0
  (runs/s12_signoff_r22.rst).
- `make signoff` in a clean clone of commit 2fb8824 (run s10) rebuilt the same layout and
  printed `SIGNOFF PASS shimmy_ilv: 29 passed`; its own-check stage stopped on a folder that a
  clean build lacked (fixed in ece72c6), and the checks then passed on that layout.
- `make release` (sign-off with the release bars) on the build of s10 printed `SIGNOFF PASS`
  with 29 checks (run s11). Nothing is pending.

The figures below come from s10 on r22 (built from 2fb8824, the same final DEF as s12's) and
from the project's own checks and `make ir` on r22. runs/ holds the record of each run.

## Targets and results

| target | specification | measured (s10 on r22 unless named) |
|---|---|---|
| core clock, SS, 5% OCV, 30 ps setup uncertainty | 909 ps, slack at least 0 | setup +30.6 ps (func and half), +678.6 ps in shift |
| hold, 10 ps uncertainty, every corner | slack at least 0 | +8.0 ps at FF |
| register port clock | 100 MHz, asynchronous | met; crossings listed and bounded |
| modes | func, half (region off and clamped), shift at 100 MHz | all three timed at SS, TT and FF |
| strided workload, 100-cycle channel latency | at least 3.6 loads per cycle | 3.85 |
| request and return latency without contention | at most 7 cycles | 5 and 4 |
| outline | about 1.6:1, die area at most 20,100 um2 | die 179.28 x 112.0 um (20,079 um2, 1.60:1), core 174.96 x 107.46 um |
| starting utilization | 53% | 54.0% at placement, 56.5% routed with taps |
| placed cells | about 48,000 | 50,184 standard cells and 12 SRAMs (41,512 synthesized) |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, bump straps on M9 |
| SLVT share | at most 28% | 0% |
| static IR drop at 1.25 times the strided workload's power, 1.5 mW per SRAM | at most 3% on each rail (2.4% at the workload's power) | sign-off: VDD 1.44%, VDD_SW 0.65%, VSS 1.39%; own check at 1.5 mW per SRAM, worst of five row offsets: 0.97%, 1.40%, 1.03% |
| clamp simulation, region outputs unknown | no always-on output unknown | pass, also power-aware on the netlist with supplies |
| scan | full scan | 16 chains of 42 to 698 flops, all shift clean |
| MBIST | all twelve SRAMs | bench run bist_fault passes on RTL and both netlists |
| clock pin slew at TT, port register skew | 60 ps, 45.45 ps | 25.9 ps, 24.2 ps |
| DRC, LVS, router | no error beyond a stock block's | 0 violations, LVS pass, 0 router violations |
| testbench | coverage and mutants | 100% lines, 100% branches, all mutants and control mutants caught |
| power, workload at 909 ps | | 45.7 mW, 20.8 mW of it in the SRAMs' Liberty power (estimate, typical view) |

The drop bar is the specification's 3% at 1.25 times the strided workload's power, taking
1.5 mW per SRAM. Because the drop scales with power, that is the same bar as 2.4% at the
workload's power, which is the figure that sign-off and `make ir` measure against.

Sign-off's DRC deck runs on a sample of 44 of the die's 216 windows of 10 um (about a fifth of
the die) per draw. On release 1.0, s10 and s12 each drew one sample, and both drew the same
default one (their marker lists are identical).

Paths that touch the register files rest on their typical-only timing view with a 10% derate,
and their power on the kit's stand-in Liberty figures: both are estimates.

### What changed for the drop

Each SRAM port's clock now has its own clock gate, because the register file's Liberty charges
every clock edge whether the port is used or not (power 97.0 to 45.7 mW). The reorder buffer's
SRAMs stand two by two between the west bump columns, and the always-on SRAMs have dense M5
straps with via stacks of their own. Sign-off's drop went from 3.19, 3.72 and 3.07% on r19 (s04)
to 1.44, 0.65 and 1.39% on r22. runs/r21_drop_closure.rst and runs/r22_macro_grid_pads.rst give
the causes and the figures.

### Open items and known weaknesses

- The register files are the kit's stand-ins: typical-only timing, Liberty power per clock edge,
  no layout. The layout reads a run-time copy of their abstract whose M4 supply bars start
  0.1 um from the west edge (flow/register_file_lef.tcl). The hand-off GDS holds their LEF
  abstract, which the real memory's layout must replace.
- The region's SRAMs keep the region's 2.7 um M5 straps: a macro grid with straps of its own
  comes out empty inside the region in the grid builder. Their gated clocks leave them at
  0.13 mW, so the drop there is small.
- The clamp register's paths have two cycles for setup. That holds only while no channel
  controller returns a tag that it does not owe during a mode change, as the integration notes
  require; `make check-clamp-multicycle` and `check-clamp-multicycle-netlist` assert it on the
  RTL and the final netlist.
- A return for a tag that is not outstanding is dropped only if its slot has not been reused
  first. All 512 tags are in use, so the slice cannot tell it from a live return.
- Two stacked slices are checked by a supply trace and by the DRC deck on 5 um each side of the
  seam (`make check-stack`); the deck on the whole stacked pair did not finish, so the latch-up
  rule is judged only within that window.
- No ATPG was run. The functional ports with `test_mode` high outside shift are left free by the
  specification and have no bench run (the bench has its limit of twelve runs).
- A whole sign-off run takes about 50 minutes, most of it the timing exception audit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, mutants and coverage under the sign-off command, synthesis through global
placement with the scan chains stitched, the early sign-off checks on the placed DEF, the
floorplan and scan check, the pin order check, equivalence of the placed netlist with the RTL,
and each of those checks' bad inputs. `make signoff` builds from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and then the project's own checks and the drop at the
bumps. `make release` runs sign-off with the release bars. `make views RUN=NAME` writes the
hand-off views of a layout run into build/views with a manifest, and opens each one with a
second program. `make worst-paths` prints the worst setup path of each mode at SS and the worst
hold path at FF from a sign-off run's parasitics (`WORST_SIGNOFF`) and a final DEF (`WORST_DEF`)
for the run records. `make check-cases` runs every own check's bad inputs. `make model` runs the
Murphi models of the ordering rules (outside CI). `make help` lists the rest.

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, OpenSTA, Yosys and KLayout, Verilator, and Debian's `rumur`
for the models. The synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are in [tools/README.rst](tools/README.rst). Build outputs go to
`build/`.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, pipeline, modes, clocking, power intent, floorplan and their derivations |
| [doc/interface.rst](doc/interface.rst) | every port and register, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | what the chip team needs: port budgets, resets, power sequencing, stacking and bumps, the register file macro, scan, MBIST, hand-off views, limits, results, pin order |
| [doc/pin_order.csv](doc/pin_order.csv) | the pin order as the flow wrote it, generated by scripts/pin_order.tcl |
| [doc/ordering_model.rst](doc/ordering_model.rst) | the Murphi models of the ordering rules and what they settled |
| [doc/power_grid.rst](doc/power_grid.rst) | the grid of both rails, the bump columns and the drop budget |
| [doc/design_review.rst](doc/design_review.rst) | the review table: each failing case, its fix and its test |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
