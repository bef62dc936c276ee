s16: release 1.2, and 1.0 and 1.1 again, from one clean clone
===============================================================

Sign-off of g05
---------------

The first whole sign-off run on g05 (``signoff run signoff/shimmy_ilv_1200.toml -j 5``, output
build/signoff/g1200_g05, in the working tree at commit 78c2b18 with g05's final folder named by
``-D final``) passed every check but the record, which had no rows for the grade yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 242 s
   PASS  electrical   19 of 19 items passed, 964 s
   PASS  slack        66 of 66 items passed, 969 s
   PASS  exceptions   3 of 3 items passed, 7044 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=41914 ... power_mw=49.111 period_ns=0.833 setup_slack_ns=0.027914
            hold_slack_ns=0.007537 timed_endpoints=60108 ...
   SIGNOFF FAIL shimmy_ilv_1200 (not signed off): 29 passed; failed: record; not applicable:
            antenna, rebuilt, levels, faults

Its figures went into runs/signoff.csv as the grade's rows (commit e59d8ea), copied from the
run's report in the form of the block's rows, and the release run below compared a new run
with them. The exception audit took two hours here, against one when a sign-off run has the
machine to itself, because it ran beside the trial layouts and the DRC draws.

Worst paths
-----------

``make worst-paths`` on g05's final DEF with that run's parasitics, as printed by a later run
with the grade's settings (``WORST_SIGNOFF=build/signoff/g1200_g05``), after the reference
register of a port path got its own label:

.. code-block:: text

   worst setup, func at SS: slack 27.9 ps
     (reference: the register clock pin that the port's budget counts from)
     start     mem_req_ready[6] (arrival 813.6 ps)
     end       u_banks_sw.g_bank[2].u_bank.u_queue.out_valid1$_SDFF_PP0_/D
     levels    9 cells, 5 of them buffers or inverters
     reference g_rob[3].u_rob.slot_valid[14]$_SDFFE_PP0P_/CLK at 349.8 ps
     capture   clock arrival 312.7 ps, setup time 31.8 ps
   worst hold, func at FF: slack 8.6 ps
     start     u_ret_xbar.g_lane[3].bus_slot[3]$_DFF_P_/QN (arrival 183.6 ps)
     end       g_rob[3].u_rob.slot_valid[84]$_SDFFE_PP0P_/SI
   worst setup, shift at SS: slack 594.9 ps
     start     u_csr.core_rdata[19]$_DFFE_PP_/QN (arrival 103.8 ps)
     end       u_reg_port.reg_rdata[19]$_SDFFE_PP0P_/D
   worst hold, shift at FF: slack 7.5 ps
     (reference: the register clock pin that the port's budget counts from)
     start     scan_in[15] (arrival 37.7 ps)
     end       u_reg_port.reg_rdata[16]$_SDFFE_PP0P_/SI
     reference u_reg_port.reg_rdata[25]$_SDFFE_PP0P_/CLK at 36.7 ps

Half-memory mode has func's paths.

.. list-table:: Worst paths, release 1.1 (s12 and s13) against 1.2 (g05)
   :header-rows: 1

   * - Check
     - 1.1 at 909 ps
     - 1.2 at 833 ps
   * - Setup, func and half, SS
     - +30.6 ps (+31.0 after the ECO), ``mem_req_ready[1]`` to ``out_entry1[8]`` of bank 1
     - +27.9 ps, ``mem_req_ready[6]`` to ``out_valid1`` of bank 6 (region bank 2)
   * - Setup, shift, SS
     - +678.6 ps, ``u_csr.core_rdata[6]`` to ``u_reg_port.reg_rdata[6]``
     - +594.9 ps, ``u_csr.core_rdata[19]`` to ``u_reg_port.reg_rdata[19]``
   * - Hold, FF
     - +8.0 ps, a scan link in lane 3 (``skid_addr0[33]`` to ``queue_row1[197]``)
     - +8.6 ps in func and half, a scan link from the return crossbar to the reorder buffer;
       +7.5 ps in shift, ``scan_in[15]`` into the register port's chain

The functional worst path is still a channel's ready into a queue's output stage, 76 ps shorter
in period and 3 ps worse in slack: SLVT cells on the pop logic took up most of the difference.
The capture clock is 37 ps ahead of the reference register at SS. What we would try next is
the ready input as the last select of the pop logic in the RTL, which the frozen function did
not allow here, and a clock tree that keeps the queues' output stages near the reference
register at every corner; runs/g03_useful_skew.rst shows why a later clock on those registers
alone does not help.

s16: one make signoff from a clean clone
----------------------------------------

s16 is ``make signoff SIGNOFF_THREADS=6 LANE_THREADS=4`` in a fresh clone of commit e59d8ea at
/work/s16 with an empty build folder, started at 19:24. It built r22 and its views with six
threads, then ran three lanes side by side with four threads each, a log each in
build/signoff_logs: the block's sign-off, own checks and both drop analyses; the ECO, its views,
sign-off, own checks and drops; and the grade's layout, views, sign-off, own checks and drops.
Two earlier starts of it were stopped within minutes: the first in a folder outside /work, where
sign-off finds no lock to compare, and the second because a stray write of the first into the
new build folder made the block's sign-off refuse its output folder.

.. code-block:: text

   SIGNOFF PASS shimmy_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shimmy_ilv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 384 s
   PASS  slack        66 of 66 items passed, 1702 s
   PASS  exceptions   3 of 3 items passed, 7769 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shimmy_ilv_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the grade equals g05's run (setup +27.9 ps, hold +7.5 ps, 49.111 mW, 41,914
synthesized and 51,823 placed cells). The block's and the ECO's figures equal s13's. The final
DEFs are byte for byte those of the earlier builds: r22's equals release 1.0's (the clean-clone
build of 52bf432 in s15), r22_eco1's equals release 1.1's from the same build, and the grade's
equals g05's from the working tree. So the scripts that now also build the grade leave 1.0 and
1.1 as they were.

The block's own checks and both its drop analyses passed with s13's figures (clamp power with
7,714 always-on flip-flops, drop 0.97 / 1.40 / 1.03% and 1.92 / 0.80 / 2.16%), and so did the
ECO's (7,751 flip-flops, chains 4, 5, 6 and 8 at 705, 705, 707 and 712). The block's lane ended at 22:05, 161 minutes after the start. The whole run ended at 22:28 and
exited 0 with ``make signoff: 0 steps failed, 183 minutes``, every lane with none failed.

The grade's own checks passed as they had on g05 in the working tree: floorplan (SLVT 6.2% at
placement), pin order, equivalence (exit 0 of the equivalence checker), reset X, clamp simulation and the
power-aware clamp simulation (7,815 always-on flip-flops), UPF,
scan shift (9,223 flip-flops in 16 chains), boundary, cells (SLVT 5,642 of 51,823, 10.9%),
clock skew at SS, TT and FF (80 spare flops tied off), the clamp multicycle checks, and the
stacked-slice trace and DRC:

.. code-block:: text

   PASS cells: utilization 56.6% (7265 um2 cells and 3371 um2 macros in 18801 um2 of core), SLVT 5642 of 51823 cells, 10.9% (at most 28%)
   PASS stack_drc: all 12703 markers of the seam window are also in one slice's edge windows
   PASS ir VDD: 7.44 mV (1.06 %, limit 2.4 %) at row offset 32.000 um, at (17.1720, 105.5700) um, SRAMs 1.64 mW
   PASS ir VDD_SW: 10.68 mV (1.53 %, limit 2.4 %) at row offset 24.000 um, at (166.6380, 90.9600) um, SRAMs 1.64 mW
   PASS ir VSS: 7.98 mV (1.14 %, limit 2.4 %) at row offset 32.000 um, at (145.8540, 90.5760) um, SRAMs 1.64 mW
   PASS ir VSS: 16.59 mV (2.37 %, limit 2.4 %) at row offset 32.000 um, at (38.3820, 90.5760) um, SRAMs at their Liberty power

The always-on flip-flop count of the clamp simulations, 7,815, is 1.1's 7,751 and the 64 spare
flip-flops of the 32 always-on groups. At the SRAMs' Liberty power VSS comes within 0.03 points
of the bar.

s17: release run of the grade
-----------------------------

``signoff run signoff/shimmy_ilv_1200.toml -j 3 --release`` in the working tree at commit
e59d8ea, on the grade's final folder, which equals s16's byte for byte, with nothing pending:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 11225 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shimmy_ilv_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

It ran beside s16, so its exception audit took three hours.

Bad inputs
----------

``make check-cases-views`` with the grade's settings failed all six bad views as it must, the new
SPEF without its first net among them (``FAIL views: shimmy_ilv.spef leaves 1 drivers with loads
without parasitics``).

The first whole ``make check-cases`` with the grade's settings (in the working tree, on g05)
saw its first 14 bad inputs fail as they must, the spare flop in a chain and the bad DROP_TAG
patch among them, and then stopped on ``bad_clamp_multicycle``: its recipe swapped the block's
``rtl/ilv_csr.v`` for the bad copy by name, which matched nothing in the grade's patched sources,
so the simulator compiled no design and the case failed for the wrong reason. The recipe now
takes the register block's file from the sources being checked (scripts/checks.mk), and the case
then failed as it must on both the block's and the grade's sources (``FAIL clamp_multicycle:
region in use at a change of the clamp register``). A second whole run with the fix (from 22:52) saw 17 bad inputs fail as they must, the clamp
multicycle cases on the RTL and the netlist among them, and then ``bad_clamp_open_gate``
reported ``the check passed on a bad input``: its edit names the clamp ``u_clamp.u_and[4]`` as an
RVT or LVT AND2, and in g05 repair had made that clamp SLVT, so the edit planted nothing. The
two clamp power cases had the same pattern. All three now match SLVT as well (tests/cases), and
on g05's netlists each plants its fault. The third run repeated the cases of the main recipe (the CI, stack, view and ECO cases had passed in the second) and every one failed as it must, among them ``bad_clamp_open_gate`` (``FAIL clamp_sim: unknown in 136 of 136 samples``), both clamp power cases, the boundary, netlist-against-DEF, SLVT share and clock skew cases: with the second run, all 26 bad inputs fail as they must on the grade.

CI rehearsal
------------

``.ci/run`` with an empty HOME in a clean clone of commit 962004d, with four threads for the
flow and sign-off, ran its seven steps (testbench, the ECO's bench, the grade's bench, the
grade's placement, its early checks, its floorplan, pin order and equivalence checks, and their
bad inputs) in 17.5 minutes beside other runs: ``7 passed, 0 failed``.
