# Shimmy-ILV

Shimmy-ILV is the load-path interleaver of one memory slice of a vector processor. It takes four
load requests per cycle on its west edge, spreads them over eight banks by a GF(2) polynomial
hash, queues each bank's requests in an SRAM and sends them to eight memory channels on the east
edge. Returns come back out of order through per-channel buffers and an 8-to-4 crossbar into a
tag-indexed reorder buffer, which delivers each lane's loads in request order. Banks 4 to 7 sit in
a switched power region (PD_SW, rail VDD_SW) whose outputs all pass gate-built clamps, so the
board can power them down in the half-memory configuration. The block is one flat level,
`shimmy_ilv`, in ASAP7 at 1.1 GHz, with MBIST on all twelve SRAMs and full scan.

![Routed layout r22_eco1 (release 1.1, make eco-picture): the reorder buffer's SRAMs two by two in the west, banks 0 to 3 in the south-east, the switched region in the north-east; the cells that ECO 1 added are highlighted in magenta beside the reorder buffer and the register block](doc/images/layout_eco1.png)

## Status

**Release 1.1 is the current release: release 1.0's layout r22 with ECO 1, the DROP_TAG
register (address 0x06), as a functional ECO on r22's routed database (layout r22_eco1).**
Both configurations are signed off. One `make signoff` from a clean clone of commit 32b146a
(run s13, 179 minutes) printed SIGNOFF PASS for shimmy_ilv (29 checks) and for shimmy_ilv_eco1
(30 checks), and the project's own checks and both drop analyses passed on both layouts. One of
the ECO's own checks, the power-aware clamp simulation, had run on release 1.0's supply netlist
(review row E-10); with the fix (commit 52bf432) `make eco-checks` ran again in s13's build and
every check passed on the ECO's netlist. The release run of the ECO's configuration (s14,
`--release`, nothing pending) printed SIGNOFF PASS with 30 checks. A second clean-clone `make
signoff`, of commit 52bf432 with the fix (s15), printed SIGNOFF PASS for both configurations
with s13's figures, and every own check passed on both layouts, the ECO's power-aware clamp
simulation on the ECO's supply netlist among them. Both drop analyses passed on both; `make
signoff` exited 0 after 184 minutes (runs/s13_signoff_r22_eco1.rst).

- Release 1.0 stays buildable from the same checkout: rtl/, tb/, sim/, design.json and every
  script that builds r22 are as they were at 1.0 (commit 21eb3e9; the lock holds the sources),
  and `make signoff` rebuilds r22 and signs it off before the ECO. The clean-clone run s13
  rebuilt it with the sign-off figures of s12.
- The ECO's RTL and testbench changes are patches in eco/, which make applies to a copy of the
  sources in build/eco/src. `make eco` synthesizes the copy, and flow/functional_eco.tcl copies
  the changed registers' cones into r22's routed database (runs/r22_eco1.rst).
- ECO 1's frozen figures (e03 and s13): 212 cells added (37 scan flip-flops, 174 gates, one hold
  buffer; the goal is at most 422, twice the 211 cells of the patched cones as synthesized), 33
  removed, 0 resized, 0 moved, 498 nets rerouted. Ports, pins, pin order, outline and the clock
  tree (but for the 37 new sinks) are unchanged; sign-off's frozen check passes.

The figures below come from the clean-clone run s13 (commit 32b146a): its whole sign-off of
r22_eco1, whose figures equal those that e03 recorded, its `make eco-checks` and `make eco-ir`,
and for release 1.0 its sign-off of r22, whose figures equal s12's. runs/ holds the record of
each run (runs/s13_signoff_r22_eco1.rst, runs/r22_eco1.rst, runs/drc_draws.rst).

## Targets and results

| target | specification | release 1.1 (s13 on r22_eco1 unless named) | release 1.0 (s13 and s12 on r22) |
|---|---|---|---|
| core clock, SS, 5% OCV, 30 ps setup uncertainty | 909 ps, slack at least 0 | setup +31.0 ps (func and half), +679.3 ps in shift | +30.6 ps, +678.6 ps |
| hold, 10 ps uncertainty, every corner | slack at least 0 | +8.0 ps at FF | +8.0 ps |
| register port clock | 100 MHz, asynchronous | met; crossings listed and bounded | met |
| modes | func, half (region off and clamped), shift at 100 MHz | all three timed at SS, TT and FF | same |
| strided workload, 100-cycle channel latency | at least 3.6 loads per cycle | 3.85 | 3.85 |
| request and return latency without contention | at most 7 cycles | 5 and 4 | 5 and 4 |
| outline | about 1.6:1, die area at most 20,100 um2 | die 179.28 x 112.0 um (20,079 um2, 1.60:1), core 174.96 x 107.46 um | same |
| starting utilization | 53% | 54.0% at placement (r22), 55.8% of the core in cells and macros after the ECO | 54.0%, 56.5% routed with taps |
| placed cells | about 48,000 | 50,363 standard cells and 12 SRAMs (41,490 synthesized from the patched RTL) | 50,184 (41,512) |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, bump straps on M9 | same |
| SLVT share | at most 28% | 0% | 0% |
| static IR drop at 1.25 times the strided workload's power, 1.5 mW per SRAM | at most 3% on each rail (2.4% at the workload's power) | own check at 1.5 mW per SRAM, worst of five row offsets: VDD 0.97%, VDD_SW 1.40%, VSS 1.03%; sign-off at the workload's power: 1.40%, 0.64%, 1.35% | 0.97%, 1.40%, 1.03%; 1.44%, 0.65%, 1.39% |
| clamp simulation, region outputs unknown | no always-on output unknown | pass, also power-aware on the ECO's netlist with supplies (`make eco-checks` in s13's build at 96cb0e2) | pass |
| scan | full scan | 16 chains of 42 to 712 flops (9,223 scan flops), all shift clean | 42 to 698 (9,186) |
| MBIST | all twelve SRAMs | bench run bist_fault passes on RTL and both netlists | same |
| clock pin slew at TT, port register skew | 60 ps, 45.45 ps | 30.9 ps, 24.3 ps | 25.9 ps, 24.2 ps |
| DRC, LVS, router | no error beyond a stock block's | 0 markers beyond stock rules in each of twelve draws (default and seeds 11 to 21); LVS pass, 0 router violations | 0 markers beyond stock rules in each of ten draws (default and seeds 11 to 19) |
| testbench | coverage and mutants | 100% lines, 100% branches, all mutants and control mutants caught (default draw); three survivors of two further draws listed | 100%, 100%, all caught |
| power, workload at 909 ps | | 45.0 mW, 20.2 mW of it in the SRAMs' Liberty power (estimate, typical view) | 45.7 mW, 20.8 mW |

The drop bar is the specification's 3% at 1.25 times the strided workload's power, taking
1.5 mW per SRAM. Because the drop scales with power, that is the same bar as 2.4% at the
workload's power, which is the figure that sign-off and `make ir` measure against.

Sign-off's DRC deck runs on a sample of 44 of the die's 216 windows of 10 um (about a fifth of
the die) per draw, and `--seed` draws another. On release 1.1 twelve draws passed (the default
draw of s13 and seeds 11 to 21), on release 1.0 ten (the default draw of s10, s12 and s13 and
seeds 11 to 19), and none failed. The draws overlap, and the share of the die that they cover
together was not worked out (runs/drc_draws.rst).

Paths that touch the register files rest on their typical-only timing view with a 10% derate,
and their power on the kit's stand-in Liberty figures: both are estimates. The worst setup path
at SS (func and half) is the same in both releases: from `mem_req_ready[1]` through the bank
queue's pop logic to output entry 1 of bank 1, whose clock arrives 50 ps early; the worst hold
path at FF is a scan link in request lane 3 (runs/s12_signoff_r22.rst and runs/r22_eco1.rst give
the paths and what would be tried next).

### Open items and known weaknesses

- The register files are the kit's stand-ins: typical-only timing, Liberty power per clock edge,
  no layout. The layout reads a run-time copy of their abstract whose M4 supply bars start
  0.1 um from the west edge (flow/register_file_lef.tcl). The hand-off GDS holds their LEF
  abstract, which the real memory's layout must replace.
- The layout has no spare cells, so neither release allows a metal-only ECO; ECO 1 placed and
  routed its cells. The integration notes give the spare groups that the next full layout should
  carry.
- The region's SRAMs keep the region's 2.7 um M5 straps: a macro grid with straps of its own
  comes out empty inside the region in the grid builder. Their gated clocks leave them at
  0.13 mW, so the drop there is small.
- The clamp register's paths have two cycles for setup. That holds only while no channel
  controller returns a tag that it does not owe during a mode change, as the integration notes
  require; `make check-clamp-multicycle` and `check-clamp-multicycle-netlist` assert it on the
  RTL and the final netlist.
- A return for a tag that is not outstanding is dropped only if its slot has not been reused
  first. All 512 tags are in use, so the slice cannot tell it from a live return; DROP_TAG
  names only the returns that were dropped.
- Mutants: the default draw catches every mutant; a second and a third draw (`--seed 2`, `3`)
  left three survivors that no port-level test reaches within the specification: the register
  reset synchronizer's bypass (acts only with `test_mode` high), channel 5's `mem_rsp_ready`
  one cycle early after the region's reset, and bank 6's queue read flag after reset or flush
  (runs/eco1_testbench.rst, review rows T-11 and T-12).
- Two stacked slices are checked by a supply trace and by the DRC deck on 5 um each side of the
  seam (`make check-stack`); the deck on the whole stacked pair did not finish, so the latch-up
  rule is judged only within that window.
- No ATPG was run. The functional ports with `test_mode` high outside shift are left free by the
  specification and have no bench run (the bench has its limit of twelve runs).
- Sign-off's DRC deck judges about a fifth of the die per draw; twelve draws on 1.1 and ten on
  1.0 passed, but which share of the die they cover together was not worked out.
- A whole sign-off run takes 50 to 60 minutes, most of it the timing exception audit; `make
  signoff` runs two of them, and took 179 minutes from a clean clone in s13.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, mutants and coverage under the sign-off command, the ECO's bench on its
patched copy (`make eco-bench`), synthesis through global placement with the scan chains stitched, the early sign-off checks on the placed DEF, the
floorplan and scan check, the pin order check, equivalence of the placed netlist with the RTL,
and each of those checks' bad inputs. `make signoff` builds from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and then the project's own checks and the drop at the
bumps, first for the block (release 1.0's layout) and then for its ECO (`make eco`, `make
eco-views`, sign-off of signoff/shimmy_ilv_eco1.toml, `make eco-checks`, `make eco-ir`); every
step runs, and the target fails if any failed. `make release` runs sign-off with the release bars
on both configurations. `make views RUN=NAME` writes the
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
