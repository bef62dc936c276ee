s13 to s15: release 1.1, make signoff from clean clones
=======================================================

s13: one ``make signoff`` in a fresh clone of commit 32b146a, with ``build/`` empty and eight
threads for the layout and sign-off, from 10:27 to 13:27 (179 minutes), and exited 0 (``make signoff: 0 steps failed``). It ran, each stage once: synthesis,
the layout of r22 to GDS, r22's hand-off views and their checks, the whole sign-off of the
block's configuration, the block's own checks and both drop analyses, then ``make eco``,
``make eco-views``, the whole sign-off of the ECO's configuration, ``make eco-checks`` and both
drop analyses of the ECO. Every step passed. Its final DEF of r22 is byte for byte the one that
a second build of the same commit wrote in another working tree, and its sign-off figures are
those of s10 and s12.

Block (signoff/shimmy_ilv.toml), the last lines:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3479 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shimmy_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are s12's: setup +30.6 ps at SS in func and half, hold +8.0 ps at FF, 50,184
placed cells, 45.71 mW, drop 1.44 / 0.65 / 1.39% on VDD / VDD_SW / VSS, 32,585 stock DRC markers
on the default draw. The block's own checks printed the same lines as s12's
(runs/s12_signoff_r22.rst), and ``make ir`` the same figures: 0.97 / 1.40 / 1.03% at 1.5 mW per
SRAM and 1.92 / 0.80 / 2.16% at the SRAMs' Liberty power.

ECO (signoff/shimmy_ilv_eco1.toml):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 343 s
           note: placement: frozen.except allows 33 changes
           note: clock_tree: frozen.except allows 37 changes
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  rtl          7 of 7 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1396 s
           note: 32661 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 2883 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=41490 ... power_mw=44.952 period_ns=0.909 setup_slack_ns=0.03098
            hold_slack_ns=0.007982 ... eco_nets_rerouted=498
   SIGNOFF PASS shimmy_ilv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals e03's (runs/r22_eco1.rst), which recorded them; the record check now
applies and passes. Frozen figures: 212 cells added, 33 removed, 0 resized, 0 moved, 498 nets
rerouted.

.. list-table:: Worst slack per mode and corner, s13 (ps)
   :header-rows: 1

   * - Mode, check
     - SS 1.0
     - SS 1.1
     - TT 1.0
     - TT 1.1
     - FF 1.0
     - FF 1.1
   * - func and half, setup
     - +30.6
     - +31.0
     - +152.8
     - +153.0
     - +217.0
     - +217.2
   * - shift, setup
     - +678.6
     - +679.3
     - +756.9
     - +756.7
     - +800.6
     - +800.3
   * - every mode, hold
     - +30.4
     - +30.4
     - +16.9
     - +17.0
     - +8.0
     - +8.0

``make eco-checks`` passed every check (floorplan 55.8%, pin order, equivalence exit 0, reset
X on RTL and netlist, clamp simulation with 7,751 always-on flip-flops, power-aware clamp
simulation, UPF read, scan shift on 16 chains of 698, 698, 698, 698, 705, 705, 707, 698, 712,
698, 688, 370, 370, 367, 369 and 42 flip-flops, boundary, cells, clock skew, the clamp
register's multicycle condition twice, stacked-slice trace and seam DRC). ``make eco-ir``, worst
of five row offsets: VDD 0.97%, VDD_SW 1.40%, VSS 1.03% at 1.5 mW per SRAM, as on r22, and
1.92%, 0.80%, 2.16% at the SRAMs' Liberty power (15.12 mV on VSS against 15.11 mV on r22).

One of those passes was on the wrong netlist. The power-aware clamp simulation reported 7,714
always-on flip-flops, the block's count, where the clamp simulation of the same layout reported
7,751. ``make eco-checks`` did not name the ECO's run, so the key of the hand-off views pointed
at the block's database, and make wrote the ECO's supply netlist (build/eco/views/shimmy_ilv_pg.v)
again from it before the simulation read it. The ECO's hand-off views in s13's build were left
with the block's netlists. Review row E-10 gives the fault; commit 52bf432 fixes it and makes the
power-aware check first prove that its netlist holds exactly the final DEF's cells. With the
fix (s13's clone brought to commit 96cb0e2), ``make eco-checks`` ran again in full in s13's build
on the same layout, in 27 minutes, and every check passed; it wrote the ECO's netlists again
from the ECO's database, and printed among the rest:

.. code-block:: text

   PASS netlist_def: the 50375 cells of build/eco/views/shimmy_ilv_pg.v are those of build/eco/final/final.def
   PASS clamp_power: VDD_SW off, 1072 clamp inputs unknown and 7751 always-on flops and every output
        known in all 136 samples, 128 loads on banks 0 to 3; VDD_SW on, BIST_PASS fff, 128 loads on
        eight banks (64 through channels 4 to 7), ...

Run by hand, scripts/netlist_matches_def.py fails on the block's supply netlist against the
ECO's DEF (212 cells missing, 33 not in the layout), and ``make check-cases`` at commit f87a23a
in s13's build (block layout, 31 minutes) saw all 24 bad inputs fail as they must, the new one
among them (``PASS bad_netlist_def_renamed_cell: FAIL netlist_def: ... 1 cells missing``). The
two netlists that the rerun wrote are
byte for byte those that ``make eco-views`` wrote and checked in a working tree at commit
04ffc5b from the same ECO layout. e03's ECO checks in runs/r22_eco1.rst had the same fault.

s14: ``signoff run signoff/shimmy_ilv_eco1.toml -j 6 --release`` in s13's build, with nothing
pending, from 12:57 to 14:35 (98 minutes). It printed the figures of s13 and:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 310 s
   PASS  drc          3 of 3 items passed, 1997 s
   PASS  exceptions   3 of 3 items passed, 5871 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS shimmy_ilv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release run. The block's configuration had its release run in
s11 (runs/s11_release_r22.rst) and was not run with ``--release`` again.

CI's steps (``.ci/run`` with an empty HOME) ran in clean clones of commits 32b146a and 96cb0e2
with four threads for the layout, sign-off and checks: 8 passed, 0 failed, 14.6 minutes each,
the ECO's bench among them.

s15: ``make signoff`` in a fresh clone of commit 52bf432 with ``build/`` empty, started at 13:07
to run the whole release with the fix of E-10. In one invocation it printed ``SIGNOFF PASS shimmy_ilv: 29 passed`` and
``SIGNOFF PASS shimmy_ilv_eco1: 30 passed`` with s13's figures (setup +31.0 ps, hold +8.0 ps,
44.952 mW, 498 nets rerouted on the ECO); the block's own checks and both of its drop analyses
passed with s13's lines; and ``make eco-checks`` passed all of its checks on the ECO's files,
among them ``PASS netlist_def: the 50375 cells of build/eco/views/shimmy_ilv_pg.v are those of
build/eco/final/final.def`` and the power-aware clamp simulation with 7,751 always-on flip-flops.
``make eco-ir`` gave s13's figures (0.97 / 1.40 / 1.03% at 1.5 mW per SRAM, 1.92 / 0.80 /
2.16% at the SRAMs' Liberty power). ``make signoff: 0 steps failed``, exit 0, 184 minutes
(13:07 to 16:11).
