========
Releases
========

Each release of Shimmy-ILV is one routed layout of ``shimmy_ilv`` with a sign-off configuration
of its own, and every release builds from the same checkout. Release 1.0 is the layout r22 at
1.1 GHz. Release 1.1 is r22 with ECO 1, the DROP_TAG register, as a functional ECO on r22's
routed database (layout r22_eco1). The 1.2 GHz speed grade is a new full layout of release 1.1's
function at 1.2 GHz (layout g05), and release 1.3 is g05 with ECO 2, a metal-only change built
from its spare cells (layout g05_eco2). Release 1.4 is a new full layout of 1.3's function at
1.2 GHz with clock gating, which draws less than 1.1 does at 1.1 GHz (layout p02). Release 1.5
is a second new layout of 1.4's function whose clock tree runs through the gates (layout q05).
Release 1.6 is q05 with ECO 3, in which the register port holds each access it forwards, as a
functional ECO on q05's routed database (layout q05_eco3).

Release 1.0
===========

What it is
----------

Release 1.0 is layout r22 of the block at 1.1 GHz, built and signed off from commit 21eb3e9 with
signoff/shimmy_ilv.toml. Its registers are those of doc/interface.rst without DROP_TAG, so
address 0x06 reads zero.

How it was built
----------------

r22 is a full run of the flow from the RTL. It is the layout that closed the drop: every SRAM
port's clock has its own gate, the reorder buffer's SRAMs stand two by two between the west bump
columns, and the via stacks of the macro grids keep their M6 landing pads within the layer's
width (runs/r21_drop_closure.rst, runs/r22_macro_grid_pads.rst).

rtl/, tb/, sim/ and design.json are as they were at 1.0 (commit 21eb3e9, and the lock holds the
sources). The constraints and layout scripts have since taken the speed grade's settings (the
functional period as a variable, spare cells, SLVT and port nets as options), each of which
leaves the block's own build as it was. ``make signoff`` rebuilds r22 and signs it off before it
builds the ECO, and the rebuilt final DEF equals release 1.0's byte for byte (checked at commits
15c8463, d6a3e8f and 32a8f66 in the working build, and in run s16), so release 1.0 stays buildable from
any later checkout.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - What ran
     - Result
   * - s10
     - ``make signoff`` in a clean clone of commit 2fb8824
     - SIGNOFF PASS with 29 checks. The own-check stage stopped on a folder that a clean build
       lacked (fixed in ece72c6), and the checks then passed on the same layout
       (runs/s10_signoff_r22.rst).
   * - s11
     - ``make release`` on s10's build, with nothing pending
     - SIGNOFF PASS with 29 checks (runs/s11_release_r22.rst)
   * - s12
     - ``make signoff`` in a clean clone of commit 21eb3e9
     - SIGNOFF PASS with 29 checks, every own check and the drop passed, exit 0
       (runs/s12_signoff_r22.rst)
   * - s13
     - ``make signoff`` in a clean clone of commit 32b146a, ahead of the ECO
     - r22 rebuilt with s12's sign-off figures, SIGNOFF PASS with 29 checks, the own checks and
       both drop analyses with s12's lines (runs/s13_signoff_r22_eco1.rst)
   * - s15
     - ``make signoff`` in a clean clone of commit 52bf432
     - SIGNOFF PASS with 29 checks, the own checks and both drop analyses with s13's lines

Figures
-------

The figures are s12's, which s10 and s13 repeat. Paths that touch the register files rest on
their typical-only timing view with a 10% derate, and their power on the kit's stand-in Liberty
figures, so both are estimates.

.. list-table:: Release 1.0 on r22 (s12 at commit 21eb3e9)
   :header-rows: 1
   :widths: 28 32 40

   * - Target
     - Specification
     - Measured
   * - Setup slack SS / TT / FF, func and half
     - at least 0 at 909 ps, 30 ps uncertainty, 5% OCV
     - +30.6 / +152.8 / +217.0 ps
   * - Setup slack SS / TT / FF, shift
     - at least 0
     - +678.6 / +756.9 / +800.6 ps
   * - Hold slack SS / TT / FF, every mode
     - at least 0, 10 ps uncertainty
     - +30.4 / +16.9 / +8.0 ps
   * - Register port clock
     - 100 MHz, asynchronous
     - met, crossings listed and bounded
   * - Modes
     - func, half (region off and clamped), shift at 100 MHz
     - all three timed at SS, TT and FF
   * - Clock pin slew at TT, port register skew
     - 60 ps, 45.45 ps
     - 25.9 ps, 24.2 ps
   * - Strided workload, 100-cycle channel latency
     - at least 3.6 loads per cycle
     - 3.85
   * - Request and return latency without contention
     - at most 7 cycles
     - 5 and 4
   * - Outline
     - about 1.6:1, die area at most 20,100 um2
     - die 179.28 x 112.0 um (20,079 um2, 1.60:1), core 174.96 x 107.46 um
   * - Starting utilization
     - 53%
     - 54.0% at placement, 56.5% routed with taps
   * - Placed cells
     - about 48,000
     - 50,184 standard cells and 12 SRAMs (41,512 synthesized)
   * - Routing layers
     - signals M1 to M7, supply M8 and M9
     - signals on M2 to M7, bump straps on M9
   * - SLVT share
     - at most 28%
     - 0%
   * - Static drop VDD / VDD_SW / VSS
     - 3% at 1.25 times the workload's power with 1.5 mW per SRAM (2.4% at the workload's
       power)
     - 0.97 / 1.40 / 1.03% at 1.5 mW per SRAM and 1.92 / 0.80 / 2.16% at the SRAMs' Liberty
       power in the own check (worst of five row offsets), 1.44 / 0.65 / 1.39% in sign-off at
       the workload's power
   * - Clamp simulation, region outputs unknown
     - no always-on output unknown
     - pass, also power-aware on the netlist with supplies
   * - Scan
     - full scan
     - 16 chains of 42 to 698 flip-flops (9,186 scan flip-flops), all shift clean
   * - MBIST
     - all twelve SRAMs
     - bench run bist_fault passes on the RTL and both netlists
   * - DRC, LVS, router
     - no error beyond a stock block's
     - 0 markers beyond stock rules in each of ten draws (32,585 stock markers in the default
       draw), LVS pass, 0 router violations
   * - Testbench
     - coverage and mutants
     - 100% lines, 100% branches, all mutants and control mutants caught
   * - Power, workload at 909 ps
     - none
     - 45.7 mW, 20.8 mW of it in the SRAMs' Liberty power (estimate, typical view)

The ten DRC draws are the default draw of s10, s12 and s13 and seeds 11 to 19, all passed
(runs/drc_draws.rst).

The worst setup path at SS, in func and in half, runs from ``mem_req_ready[1]`` through the bank
queue's pop logic to output entry 1 of bank 1, whose clock arrives 50 ps early. The worst hold
path at FF is a scan link in request lane 3. runs/s12_signoff_r22.rst gives both paths and what
we would try next for margin.

What stayed open
----------------

* The register files are the kit's stand-ins, with typical-only timing, Liberty power per clock
  edge and no layout. The layout reads a run-time copy of their abstract whose M4 supply bars
  start 0.1 um from the west edge (flow/register_file_lef.tcl). The hand-off GDS holds their
  LEF abstract, which the real memory's layout must replace.
* The region's SRAMs keep the region's 2.7 um M5 straps, because a macro grid with straps of its
  own comes out empty inside the region in the grid builder. Their gated clocks leave them at
  0.13 mW, so the drop there is small (doc/power_grid.rst).
* The clamp register's paths have two cycles for setup. That holds only while no channel
  controller returns a tag that it does not owe during a mode change, as the integration notes
  require. ``make check-clamp-multicycle`` and ``check-clamp-multicycle-netlist`` assert it on
  the RTL and the final netlist.
* A return for a tag that is not outstanding is dropped only if its slot has not been reused
  first. All 512 tags are in use, so the slice cannot tell it from a live return.
* Two stacked slices are checked by a supply trace and by the DRC deck on 5 um each side of the
  seam (``make check-stack``). The deck on the whole stacked pair did not finish, so the latch-up
  rule is judged only within that window.
* No ATPG was run. The functional ports with ``test_mode`` high outside shift are left free by
  the specification and have no bench run, because the bench has its limit of twelve runs.
* Sign-off's DRC deck judges about a fifth of the die per draw, and the share of the die that
  the draws cover together was not worked out.

Release 1.1
===========

What it is
----------

.. figure:: images/layout_eco1.png

   Routed layout r22_eco1 (``make eco-picture``): the reorder buffer's SRAMs two by two in the
   west, banks 0 to 3 in the south-east, the switched region in the north-east, and the cells
   that ECO 1 added in magenta beside the reorder buffer and the register block.

Release 1.1 adds the read-only register DROP_TAG (address 0x06), which holds the tag of the first
return dropped since DROPPED was last cleared or the core reset. It is ECO 1, a functional ECO on release 1.0's
routed database r22, and its layout is r22_eco1. Its sign-off configuration,
signoff/shimmy_ilv_eco1.toml, keeps the block's limits and adds a frozen table and the ECO's own
goals. doc/integration.rst (Release 1.1: DROP_TAG by ECO) says what the chip sees.

How it was built
----------------

The ECO's RTL and testbench changes are patches in eco/, which make applies to a copy of the
sources in build/eco/src. ``make eco`` synthesizes the copy, and flow/functional_eco.tcl copies
the changed registers' cones into r22's routed database (runs/r22_eco1.rst).

The frozen figures of e03 and s13 are the same. ECO 1 added 212 cells (37 scan flip-flops, 174
gates and one hold buffer) against a goal of at most 422, twice the 211 cells of the patched
cones as synthesized. It removed 33 cells, resized and moved none, and rerouted 498 nets. Ports,
pins, pin order, outline and the clock tree, but for the 37 new sinks, are unchanged, and
sign-off's frozen check passes.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - What ran
     - Result
   * - e03
     - whole sign-off of the ECO with ``--record`` on r22_eco1
     - SIGNOFF PASS with 29 checks, the figures recorded (runs/r22_eco1.rst)
   * - s13
     - ``make signoff`` in a clean clone of commit 32b146a, 179 minutes
     - SIGNOFF PASS for ``shimmy_ilv`` (29 checks) and ``shimmy_ilv_eco1`` (30 checks), with the
       figures that e03 recorded. The own checks and both drop analyses passed on both layouts.
   * - s13, again
     - ``make eco-checks`` in s13's build at commit 96cb0e2, with the fix of 52bf432
     - every check passed on the ECO's netlist (see below)
   * - s14
     - ``signoff run`` of the ECO's configuration with ``--release`` in s13's build, nothing
       pending
     - SIGNOFF PASS with 30 checks
   * - s15
     - ``make signoff`` in a clean clone of commit 52bf432, 184 minutes
     - SIGNOFF PASS for both configurations with s13's figures, every own check and both drop
       analyses on both layouts, exit 0

In s13, one of the ECO's own checks, the power-aware clamp simulation, ran on release 1.0's
supply netlist and not the ECO's (review row E-10). Commit 52bf432 fixes it, and ``make
eco-checks`` then passed in s13's build and again in s15, where the power-aware clamp simulation
ran on the ECO's own supply netlist. runs/s13_signoff_r22_eco1.rst records s13 to s15.

Figures
-------

The figures come from the clean-clone run s13 at commit 32b146a: its whole sign-off of
r22_eco1, its ``make eco-checks`` and its ``make eco-ir``. Those that differ from release 1.0's
are below. Every other figure of release 1.0 holds for 1.1 unchanged, among them the bench's
3.85 loads per cycle, the latencies of 5 and 4 cycles, the outline, the routing layers, the SLVT
share of 0%, the own drop check on both SRAM powers and MBIST.

.. list-table:: Release 1.1 on r22_eco1 (s13 at commit 32b146a)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Setup slack SS / TT / FF, func and half
     - +31.0 / +153.0 / +217.2 ps
   * - Setup slack SS / TT / FF, shift
     - +679.3 / +756.7 / +800.3 ps
   * - Hold slack SS / TT / FF, every mode
     - +30.4 / +17.0 / +8.0 ps
   * - Clock pin slew at TT, port register skew
     - 30.9 ps, 24.3 ps
   * - Utilization
     - 54.0% at placement (r22), 55.8% of the core in cells and macros after the ECO
   * - Placed cells
     - 50,363 standard cells and 12 SRAMs (41,490 synthesized from the patched RTL)
   * - Sign-off drop VDD / VDD_SW / VSS at the workload's power
     - 1.40 / 0.64 / 1.35%
   * - Clamp simulation
     - pass, also power-aware on the ECO's netlist with supplies (``make eco-checks`` in s13's
       build at 96cb0e2)
   * - Scan
     - 16 chains of 42 to 712 flip-flops (9,223 scan flip-flops), all shift clean
   * - DRC, LVS, router
     - 0 markers beyond stock rules in each of twelve draws (32,661 stock markers in the default
       draw), LVS pass, 0 router violations
   * - Testbench
     - 100% lines, 100% branches, all mutants and control mutants caught (default draw), three
       survivors of two further draws
   * - Power, workload at 909 ps
     - 45.0 mW, 20.2 mW of it in the SRAMs' Liberty power (estimate, typical view)

The twelve DRC draws are the default draw of s13 and seeds 11 to 21, all passed
(runs/drc_draws.rst). The worst paths are those of release 1.0, which the ECO did not touch, and
the setup path gained 0.4 ps (runs/r22_eco1.rst).

What stayed open
----------------

Every item of release 1.0 stays open, with these additions:

* DROP_TAG names only the returns that were dropped, so a return for a reused slot still goes
  unseen.
* The layout has no spare cells, so neither release allows a metal-only ECO, and ECO 1 placed
  and routed its cells. The integration notes give the spare groups that the next full layout
  should carry.
* The default mutant draw catches every mutant. A second and a third draw (``--seed 2`` and
  ``3``) left three survivors that no port-level test reaches within the specification: the
  register reset synchronizer's bypass (acts only with ``test_mode`` high), channel 5's
  ``mem_rsp_ready`` one cycle early after the region's reset, and bank 6's queue read flag after
  reset or flush (runs/eco1_testbench.rst, review rows T-11 and T-12).

Release 1.2
===========

What it is
----------

Release 1.2 is a 1.2 GHz speed grade of release 1.1: the same function (rtl/ with eco/rtl.patch),
``clk`` at 833 ps in func and half, and every port budget unchanged in absolute time. It is a new
full layout, g05, with release 1.0's outline, pins, pin order, supply straps and bump map, and 40
spare cell groups. Its configuration is signoff/shimmy_ilv_1200.toml with the specification's
limits in signoff/shimmy_ilv_1200.limits.toml.

How it was built
----------------

``make grade`` patches a copy of the sources into build/grade_1200/src, whose design description
carries the 833 ps clock, synthesizes it with the grade's constraints (constraints/grade_1200,
which set the period and read the block's), and runs the block's flow with the grade's settings
(flow/grade_1200.mk): spare cells after the scan stitch, SLVT for repair, and the nets between
ports and their buffers kept through the repair after the clock tree. The floorplan, grid and
clock tree settings are the block's.

Closure took nine runs, each with a record in runs/: g01 (the block's settings at 833 ps, +4.0 ps
in the flow's routed report), g02 (SLVT for repair and the spares, +32.1 ps, but a port without
its buffer and floating spare clocks), g03 and g04 (useful skew on the queues' output stage,
worse), g05 (port nets kept, +19.9 ps, the release), g06 (a tighter skew bound, no change), g07
(the channels' ready timed late in the layout only, worse) and g08 and g09 (faster clock
buffers, worse). The worst path of every run is a channel's ready into a bank queue's output
stage, whose capture clock is early at SS and late at FF against the port's reference register,
so its setup at SS and its hold at FF pull against each other.

Sign-off runs
-------------

- g05's first whole run (build/signoff/g1200_g05, commit 78c2b18): every check passed but the
  record, which had no rows for the grade; its figures became the grade's rows in
  runs/signoff.csv (commit e59d8ea).
- s16, one ``make signoff`` in a clean clone of e59d8ea: ``SIGNOFF PASS shimmy_ilv_1200: 30
  passed``, with the record, and the same figures as g05's run. The same run passed the block
  (29) and the ECO (30), and rebuilt all three layouts byte for byte.
- s16 ran every own check and both drop analyses of the grade too, all passed, and ended after
  183 minutes with ``make signoff: 0 steps failed``.
- s17, ``--release`` on the same layout in the working tree with nothing pending:
  ``SIGNOFF PASS shimmy_ilv_1200: 30 passed`` (runs/s16_signoff_1200.rst).

Figures
-------

The figures come from the clean-clone run s16 at commit e59d8ea: its whole sign-off of g05, its
``make grade-checks`` and its ``make grade-ir``. The integration notes (Release 1.2: the 1.2 GHz
grade) set them against 1.1's.

.. list-table:: Release 1.2 on g05 (s16 at commit e59d8ea)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Core clock
     - 833 ps in func and half, all three modes timed at SS, TT and FF
   * - Setup slack SS / TT / FF, func and half
     - +27.9 / +124.6 / +168.5 ps
   * - Setup slack SS / TT / FF, shift
     - +594.9 / +675.1 / +720.3 ps
   * - Hold slack SS / TT / FF
     - +12.5 / +10.1 / +8.6 ps in func and half, +12.5 / +10.1 / +7.5 ps in shift
   * - Port budgets
     - met in sign-off with the specification's BUFx2 drivers; on the views without drivers
       (``make grade-port-budgets``) every group but ``mem_rsp_data`` hold, at -10.6 ps
   * - Throughput, latency without contention
     - 3.85 loads per cycle, request 5 and return 4 cycles of the 833 ps clock
   * - Outline, utilization
     - 1.0's die, 54.4% at g05's placement and 56.6% routed
   * - Pins and bumps
     - 1.0's outline, ports, pin shapes and pin order (sign-off's frozen check against r22), 1.0's
       supply pins and bump map
   * - SLVT share
     - 5,642 of 51,823 cells, 10.9%
   * - Static drop VDD / VDD_SW / VSS
     - 1.06 / 1.53 / 1.14% at 1.64 mW per SRAM, worst of five row offsets (``make grade-ir``), and
       1.51 / 0.70 / 1.47% in sign-off at the workload's power
   * - Cells
     - 51,823 standard cells (480 of them spares) and 12 SRAMs placed, 41,914 synthesized, 551
       clock buffers
   * - SRAMs, scan, MBIST, clamps
     - ``bist_fault`` passes on the RTL and both netlists, 16 chains of 42 to 702 flip-flops
       (9,223) shift clean with the 80 spare flip-flops outside them, 1,072 clamped nets, clamp
       simulation clean, also power-aware
   * - Power at the workload
     - 49.1 mW, 21.6 mW of it in the SRAMs

What stayed open
----------------

* The grade's hand-off views, timed without drivers at the ports, miss the hold of
  ``mem_rsp_data`` into the return buffers by 10.6 ps at SS (review row G-8). Sign-off with the
  specification's BUFx2 drivers gives those paths +12.5 ps.
* The drop at the SRAMs' Liberty power comes to 2.37% on VSS against the 2.4% bar.
* Everything open for 1.1 but the spare cells stays open.


Release 1.3
===========

What it is
----------

.. figure:: images/layout_eco2.png

   Routed layout g05_eco2 (``make eco2-picture``): g05's floorplan and cells, with the 58 spare
   cells that ECO 2 joined in magenta beside the register block, west of the clamps and in the
   switched region.

Release 1.3 is release 1.2's layout g05 with ECO 2, a metal-only change built from g05's spare
cells, so that parts can be made from 1.2's base layers. It adds the region return hold-off
(channels 4 to 7 take no return around a change of the clamp register, which 1.2 left to the
channel controllers) and REVISION at 0x07, which reads 1. Everything else is 1.2's function. Its
configuration is signoff/shimmy_ilv_1200_eco2.toml with the specification's limits in
signoff/shimmy_ilv_1200_eco2.limits.toml, which are the grade's.

How it was built
----------------

``make eco2`` applies eco/eco2/rtl.patch and eco/eco2/tb.patch after ECO 1's patches to a copy of
the sources (build/eco2/src), synthesizes the copy as the reference for equivalence, and joins 58
spare cells of g05 on its final database as eco/eco2/gates.tsv lists them, with the touched nets
routed on M1 to M5 and every other wire of g05 held. The design of the change, the gates, the scan
and clock hookup and the layout step are in the document ECO 2: region return hold-off, and the
run and its four attempts in runs/g05_eco2.rst. An independent review of the plan found the faults
in rows V-1 to V-6 of the review table before the layout was built, and the layout's first
attempts found the rest.

Sign-off runs
-------------

- e2s1, the whole sign-off of g05_eco2 in the working tree at commit 55051f3 with ``--record``:
  ``SIGNOFF PASS shimmy_ilv_1200_eco2: 29 passed``. Its figures are ECO 2's rows in
  runs/signoff.csv.
- ``make eco2-checks``, ``eco2-xor``, ``eco2-ir`` (both SRAM powers) and ``eco2-paths`` on the
  same layout at 263bd82, and thirteen DRC draws covering every window with ECO wiring, all passed
  (runs/g05_eco2.rst, runs/drc_draws.rst).
- e2s2, ``--release`` on the same layout in the working tree at commit e64787d, with nothing
  pending: ``SIGNOFF PASS shimmy_ilv_1200_eco2: 30 passed``, the record among them (23 of 23
  figures within their bounds of e2s1's).
- A clean clone of 750a168 rebuilt r22, r22_eco1, g05 and g05_eco2 with final DEFs byte for byte
  the working tree's.
- s18, one ``make signoff`` in a clean clone of commit 1071643 (``SIGNOFF_THREADS=6
  LANE_THREADS=4``): SIGNOFF PASS on shimmy_ilv (29), shimmy_ilv_eco1 (30), shimmy_ilv_1200 (30)
  and shimmy_ilv_1200_eco2 (30), with every own check and both drop analyses on each, in 159
  minutes (``make signoff: 0 steps failed``). Its four final DEFs are byte for byte those of
  releases 1.0 to 1.3, and its figures equal those of s12, s13, s16 and e2s1
  (runs/s18_signoff_1300.rst).
- s18r, ``--release`` on shimmy_ilv_1200_eco2 in the s18 clone on s18's layout, nothing pending:
  ``SIGNOFF PASS shimmy_ilv_1200_eco2: 30 passed``, the record among them (23 of 23), in 59
  minutes.

Figures
-------

The figures come from e2s1 and the runs above. Everything not listed is release 1.2's (Figures
of Release 1.2), since ECO 2 moved no cell and changed no timing path of 1.2 beyond the nets it
rerouted.

.. list-table:: Release 1.3 on g05_eco2 (e2s1 at commit 55051f3)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Setup slack SS / TT / FF, func and half
     - +27.9 / +124.6 / +168.3 ps
   * - Setup slack SS / TT / FF, shift
     - +594.9 / +675.1 / +720.3 ps
   * - Hold slack SS / TT / FF
     - +12.6 / +10.3 / +8.7 ps in func and half, +12.6 / +10.3 / +7.5 ps in shift
   * - Hold-off path (``return_hold`` into ``ready_q``)
     - +186.8 ps setup at SS, +25.7 ps hold at FF
   * - Metal-only change
     - M2 to M5 and V1 to V4 changed, 0 cells added, removed, moved or resized, 111 nets rerouted,
       58 spares used and 382 left
   * - Scan
     - 16 chains of 42 to 703 flip-flops (9,226, the three used spare flip-flops among them), all
       shift clean
   * - Static drop VDD / VDD_SW / VSS
     - 1.51 / 0.70 / 1.47% in sign-off, 1.06 / 1.53 / 1.14% at 1.64 mW per SRAM and 2.12 / 0.86 /
       2.37% at the SRAMs' Liberty power (``make eco2-ir``)
   * - Power at the workload
     - 49.1 mW, 21.6 mW of it in the SRAMs
   * - Clamp window check
     - passes on 1.3's RTL and final netlist, fails on 1.2's at cycle 2575

What stayed open
----------------

* The views' hold of ``mem_rsp_data`` without drivers (row G-8), which a metal-only change cannot
  touch; the integration notes give what the parent must provide.
* Everything else open for 1.2 but the channel rule, which 1.3 now enforces.

Release 1.4
===========

What it is
----------

Release 1.4 is a new full layout, p02, of release 1.3's function at 1.2 GHz, in release 1.0's
outline, ports, pin order and bumps, so that it drops into the same slice position as 1.0 to 1.3.
It draws 40.3 mW at the strided workload where 1.3 draws 49.1 mW, under the 45.0 mW of release
1.1 at 1.1 GHz, so the node's power budget does not grow with the speed grade. Its configuration
is signoff/shimmy_ilv_1200_lp.toml with the specification's limits in
signoff/shimmy_ilv_1200_lp.limits.toml, which are the grade's with the power goal.

How it was built
----------------

The power of 1.3 was split first (runs/power_split_1300.rst): the registers' clock pins took
13.3 mW, and most registers hold in most cycles. ``make lp`` applies lp/rtl.patch after ECO 2's
patches to a copy of the sources (build/lp_1200/src). The patch clocks 6,448 flip-flops of five
register groups through 180 clock gates whose enables cover every load, so every register keeps
1.3's values (the specification's clock gating section). The layout runs the grade's settings
with flow/lp_1200.mk and constraints/lp_1200: hold at the channel returns repaired against a
minimum input delay of -25 ps, two more inverters and NOR2 gates in each spare group beside the
register block, and a threshold voltage recovery after routing. p01 was the first layout (40.55
mW, runs/p01_clock_gating.rst), and p02 adds the recovery (runs/p02_vt_recovery.rst). An
independent review of the power plan found the faults in rows P-1 to P-7 of the review table.
The testbench is 1.3's with new cases in lp/tb.patch (rows T-13 to T-15), which also run on 1.3's
RTL (``make eco2-cases``).

Sign-off runs
-------------

- s19w, the whole sign-off of p02 in the working tree, started at commit 3751a87: every check
  passed but the record, for want of rows (runs/p02_vt_recovery.rst).
- s19r, the same with ``--record`` at commit 1075a45: ``SIGNOFF PASS shimmy_ilv_1200_lp: 29
  passed``; its figures are 1.4's rows in runs/signoff.csv.
- ``make lp-checks``, ``lp-ir`` (both SRAM powers), ``lp-port-budgets``, ``lp-equivalence-1300``
  and ``lp-power`` on p02 at commit 1075a45 and later, all passed.
- s19, one ``make signoff`` in a clean clone of commit 9301590 (``SIGNOFF_THREADS=6
  LANE_THREADS=4``): SIGNOFF PASS on shimmy_ilv_eco1, shimmy_ilv_1200_eco2 and
  shimmy_ilv_1200_lp, 30 checks each with the record, every own check and both drops on each,
  in 74 minutes (``make signoff: 0 steps failed``). The five final DEFs equal releases 1.0 to
  1.4 byte for byte; 1.0 and 1.2 were not signed off again (last in s18)
  (runs/s19_signoff_1400.rst).
- s19rel, ``--release`` on p02 in the working tree at commit f2687a7, nothing pending:
  ``SIGNOFF PASS shimmy_ilv_1200_lp: 30 passed``, the record among them (22 of 22), in 85
  minutes beside s19.

Figures
-------

.. list-table:: Release 1.4 on p02
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Power at the workload (s19w)
     - 40.3 mW: SRAMs 21.6, registers 7.4 (clock pins 5.7), clock tree 5.0, logic 3.4, repair
       buffers 1.9, hold buffers 0.8, clock gates 0.3
   * - Setup slack SS / TT / FF
     - func +11.5 / +112.1 / +164.7 ps, half +10.6 / +112.1 / +164.3 ps, shift +594.4 /
       +676.8 / +721.3 ps (s19w); the worst paths run from ``mem_rsp_data`` into the return
       buffers
   * - Hold slack SS / TT / FF
     - +24.3 / +14.6 / +7.5 ps in every mode (s19w)
   * - Port budgets on the views without drivers
     - every group met at SS; ``mem_rsp_data`` hold +49.0 ps
   * - Clock and hold buffers
     - 1,198 and 5,658 (g05: 551 and 3,156)
   * - SLVT cells, cell leakage at TT and SS 100 C
     - 492 of 53,350 (0.9%); 0.021 and 0.195 mW (1.3: 0.082 and 0.557 mW)
   * - Static drop VDD / VDD_SW / VSS
     - 1.48 / 0.40 / 1.45% in sign-off, 1.05 / 1.45 / 1.07% at 1.64 mW per SRAM and 2.10 /
       0.50 / 2.34% at the SRAMs' Liberty power (``make lp-ir``)
   * - Scan
     - 16 chains of 42 to 702 flip-flops (9,226), all shift clean
   * - Clock skew at SS (own check)
     - 62 ps on ``clk_always_on``, 71 ps on ``clk_region``
   * - Spares
     - 40 groups, 496 cells with their tie cells; the four groups beside ``u_csr`` hold four
       inverters and four NOR2 gates each, two more of each than g05's

.. figure:: images/layout_lp.png
   :width: 480

   Routed layout p02 (release 1.4, ``make lp-picture``), with its 180 clock gates highlighted.

What stays open
---------------

* The clock tree takes each gate as a sink, with more clock and hold buffers than g05 (row P-2,
  closed in release 1.5).
* Sign-off's rtl check judged the gated request queue registers by random simulation (4,040 of
  30,108 compare points), not by a proof; the project's own equivalence check proves them.
* One mutant of the third draw survives (row T-15).
* Row G-8 at FF: timed with one corner loaded a session, the views of p02 miss the hold of
  ``req_addr`` by 0.2 ps at FF (runs/p02_clock_measurements.rst). 1.4 meets every group at SS and
  TT.
* Everything else open for 1.3.


Release 1.5
===========

What it is
----------

Release 1.5 is a new full layout, q05, of release 1.4's function at 1.2 GHz, from the same RTL
and testbench, in release 1.0's outline, ports, pin order and bumps. It replaces 1.4 as the
low-power part of the grade. Its clock tree runs through the 180 clock gates, which stand in the
tree's last two levels, where 1.4's tree took each gate as a sink near the root. Its
configuration is signoff/shimmy_ilv_1200_lp2.toml with the specification's limits in
signoff/shimmy_ilv_1200_lp2.limits.toml: the grade's, with power at most 1.4's 40.31 mW, standard
cell area at most 1.4's 7,438 um2, and setup slack of at least 25 ps in every mode and corner.

How it was built
----------------

p02's clock gates, clock buffers and hold buffers were measured first
(runs/p02_clock_measurements.rst), and an independent review of the plan, given that record,
found the faults in rows Q-1 to Q-8 before the first layout. ``make lp2`` builds 1.4's sources
with flow/lp2_1200.mk and constraints/lp2_1200: each gate gets its branch before the tree, gates
move onto their neighbours' clock path within 8 ps, the scan chains are regrouped by clock net,
input buffers stand beside their pins, the register file port gates hang two levels up, gates
whose enable comes from a port are SLVT, setup is repaired to 35 ps with threshold recovery
keeping 35 ps, and the hold margins of ``req_addr`` and ``mem_rsp_*`` are 3 and 8 ps. Five
layouts were routed: q02 (runs/q02_leaf_gates.rst), q03 (runs/q03_register_file_gates.rst), q04
(runs/q04_port_enable_gates.rst), q05 and q06 (runs/q05_channel_margin.rst). q05 is the release.

.. figure:: images/layout_lp2.png
   :width: 480

   Routed layout q05 (release 1.5, ``make lp2-picture``), with its 180 clock gates highlighted.

Sign-off runs
-------------

- s20r, the whole sign-off of q05 in the working tree with ``--record`` at commit 41b8da7:
  ``SIGNOFF PASS shimmy_ilv_1200_lp2: 29 passed``, in 24 minutes at ten threads; its figures are
  1.5's rows in runs/signoff.csv.
- ``make lp2-port-budgets``, ``lp2-ir`` (both SRAM powers), ``lp2-power`` and
  ``lp2-clock-tree`` on q05 in the working tree, all passed.
- s21, one ``make signoff`` in a clean clone of commit 6bed989 (``SIGNOFF_THREADS=6
  LANE_THREADS=4``): SIGNOFF PASS on shimmy_ilv_eco1, shimmy_ilv_1200_eco2 and
  shimmy_ilv_1200_lp2, 30 checks each with the record, every own check and both drops on each,
  in 79 minutes. The six final DEFs equal releases 1.0 to 1.5 byte for byte
  (runs/s21_signoff_1500.rst).
- s21rel, ``--release`` on q05 in the working tree at commit 6bed989, nothing pending:
  ``SIGNOFF PASS shimmy_ilv_1200_lp2: 30 passed``, the record among them (22 of 22), in 80 minutes
  beside s21.

Figures
-------

.. list-table:: Release 1.5 on q05 (s20r)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Power at the workload
     - 38.91 mW: SRAMs 21.64, registers 7.37 (clock pins 5.64), clock tree 3.63, logic 3.32,
       repair buffers 2.03, hold buffers 0.53, clock gates 0.40
   * - Standard cell area
     - 7,163.2 um2 (1.4: 7,437.99)
   * - Setup slack SS / TT / FF
     - func +29.7 / +125.3 / +174.8 ps, half +30.9 / +125.8 / +174.9 ps, shift +588.1 /
       +670.8 / +717.9 ps; the worst paths run from ``mem_req_ready`` into the bank output
       entries of the region
   * - Hold slack SS / TT / FF
     - +26.3 / +15.8 / +8.8 ps in every mode
   * - Port budgets on the views without drivers
     - every group met at SS, TT and FF; at FF ``req_addr`` hold +10.3 ps, ``mem_rsp_data``
       +10.5 ps
   * - Clock and hold buffers
     - 473 and 3,264 (1.4: 1,198 and 5,658; g05: 551 and 3,156)
   * - Clock pin slew at TT, port skew at SS
     - 34.9 ps (limit 60), 28.1 ps (limit 41.65)
   * - SLVT cells, cell leakage at TT and SS 100 C
     - 1,534 of 50,627 (3.0%); 0.035 and 0.283 mW
   * - Static drop VDD / VDD_SW / VSS
     - 1.45 / 0.39 / 1.40% in sign-off, 0.99 / 1.46 / 1.15% at 1.64 mW per SRAM and 2.05 /
       0.46 / 2.29% at the SRAMs' Liberty power (``make lp2-ir``)
   * - Clock skew at SS (own check)
     - 66 ps on ``clk_always_on``, 51 ps on ``clk_region``
   * - Spares
     - 40 groups, 512 cells with their tie cells; the four groups beside ``u_csr`` and the four
       beside ``u_reg_port`` hold four inverters and four NOR2 gates each

What stays open
---------------

* The hold buffers (3,264) stay above g05's 3,156, and the clock skew on ``clk_always_on`` at SS
  (66 ps) above 1.3's 54 ps, two aims of the plan (runs/q05_channel_margin.rst).
* Sign-off's rtl check judged the gated request queue registers by random simulation (4,040 of
  30,108 compare points), as on 1.4.
* One mutant of the third draw survives (row T-15).
* Everything else open for 1.4 but row G-8, which 1.5 closes at all three corners.

Release 1.6
===========

What it is
----------

Release 1.6 is release 1.5's layout q05 with ECO 3, a functional ECO on its routed database
(layout q05_eco3). The register port holds the write bit, address and written bit of each access
it forwards in ``reg_clk`` registers, and the core takes the access from them, so a register
reset that cuts an access off can no longer turn it into a write of CTRL. Everything else is
1.5's. Its configuration is signoff/shimmy_ilv_1200_lp2_eco3.toml with the specification's
limits in signoff/shimmy_ilv_1200_lp2_eco3.limits.toml, 1.5's own, a frozen table on q05 and the
ECO's goals. Releases 1.1, 1.3 and 1.5 keep their layouts and the fault (integration notes,
Known limits).

.. figure:: images/layout_eco3.png
   :width: 480

   Routed layout q05_eco3 (``make eco3-picture``), with the ECO's 56 cells highlighted beside the
   register port pins on the west edge.

How it was built
----------------

The RTL change is eco/eco3/rtl.patch on a copy of 1.5's sources, and the new testbench case is
eco/eco3/tb.patch. ``make eco3`` synthesizes the copy with release 1.6's constraints
(constraints/lp2_1200_eco3, q05's with the bound of the hold's paths into the core) and runs
flow/functional_eco.tcl on q05's final database. The ECO added 56 cells (8 scan flip-flops on
``reg_clk`` in chain 15, 40 gates and 8 hold buffers) against a goal of at most 96, removed the 11
gates of the old capture, and moved and resized none. An independent review of the first ECO
found rows H-1 to H-6, and the release is the second (runs/q05_eco3.rst).

Sign-off runs
-------------

- e32r, sign-off of q05_eco3 with ``--record`` in the working tree at commit 16accec, every check
  but the exception audit: SIGNOFF PARTIAL with 28 checks passed and none failed; its figures are
  1.6's rows in runs/signoff.csv. The exception audit passed on the first ECO, e31.
- s22, one ``make signoff`` in a clean clone of commit e72d10d, 138 minutes: SIGNOFF PASS on
  shimmy_ilv_eco1 and shimmy_ilv_1200_eco2 (30 checks each); on shimmy_ilv_1200_lp2_eco3 29
  checks passed, the exception audit among them, and the record failed (``4 figures are not in
  runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns,
  multicycles``), since e32r left that audit out. Every own check, both drops, the port budgets,
  the clock tree report and the power split passed on 1.6, ``make eco3-cases`` failed 1.5's RTL as
  it must, and the seven final DEFs equal releases 1.0 to 1.6 byte for byte.
- The release run of 1.6 (``--release`` in the working tree at commit df4eeeb, 136 minutes): 29
  passed, the record failed on the same four figures.
- e32x, the exception audit alone with ``--record`` on q05_eco3 rebuilt in the working tree at
  commit a5bcb01, 46 minutes: it passed and wrote its four figures (18 exceptions, 1,682
  excepted endpoints, 3 multicycles, 10.833 ns), committed at ec7a761.
- s23, one ``make signoff`` in a clean clone of commit ec7a761, 95 minutes: SIGNOFF PASS on
  shimmy_ilv_eco1, shimmy_ilv_1200_eco2 and shimmy_ilv_1200_lp2_eco3, 30 checks each, the record
  of 1.6 on 23 of 23 figures; every own check, both drops, the port budgets, the clock tree
  report, the power split and ``make eco3-cases`` passed, and the seven final DEFs equal
  releases 1.0 to 1.6 byte for byte (runs/s23_signoff_1600.rst).
- The release run of 1.6 at commit ec7a761 (``--release`` in the working tree, three threads,
  88 minutes): SIGNOFF PASS, 30 passed. Release 1.6 is signed off by s23.

Figures
-------

Every figure of release 1.5 holds for 1.6 but these (e32r, and ``make eco3-checks`` on e32):

.. list-table:: Release 1.6 on q05_eco3 (e32r)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Setup slack SS / TT / FF
     - func +29.7 / +126.5 / +174.8 ps, half +29.7 / +125.8 / +174.6 ps, shift +588.6 /
       +671.1 / +718.1 ps; the access hold's paths into the core +611 ps at SS against their
       833 ps bound
   * - Hold slack SS / TT / FF
     - +26.3 / +15.8 / +8.8 ps in every mode, as 1.5
   * - Power at the workload, standard cell area
     - 38.91 mW, 7,169.0 um2
   * - Cells added, removed, moved, resized; nets rerouted
     - 56 (goal at most 96), 11, 0, 0; 105
   * - Hold buffers, scan
     - 3,272; 16 chains of 50 to 702 flip-flops (9,234)
   * - Sign-off drop VDD / VDD_SW / VSS
     - 1.45 / 0.39 / 1.40%

What stays open
---------------

* Releases 1.1, 1.3 and 1.5 keep the register port's fault (integration notes, Known limits).
* A master reset that changes the port's inputs shortly before a ``reg_clk`` edge, outside their
  input timing, and a ``clk`` stopped during a register reset are outside what 1.6 handles (rows
  H-2 and H-6).
* Everything else open for 1.5.
