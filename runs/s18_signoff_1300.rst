s18: one make signoff of all four configurations from a clean clone
====================================================================

What ran
--------

s18 is ``make signoff SIGNOFF_THREADS=6 LANE_THREADS=4`` in a fresh clone of commit 1071643 at
/work/s18, whose build folder was a link to an empty folder outside the clone. It started at
05:03:55 and ran under ``time -v``:

* The block's layout r22 and its hand-off views with six threads, done at 05:08.
* Three lanes with four threads each, a log each in build/signoff_logs:

  * the block: sign-off, own checks and both drop analyses;
  * ECO 1: its layout r22_eco1 and views, sign-off, own checks and drops;
  * the grade's layout g05 (done at 05:15), which then split into the grade's lane (views,
    sign-off, own checks, drops) and ECO 2's lane (its layout g05_eco2, done at 05:17, views,
    sign-off, own checks with the clamp window check and its expected failures on 1.2, the XOR
    against g05 and its bad input, and both drops).

A first start a minute earlier, in a clone under /var/cache, was stopped during the block's
floorplan, since sign-off finds the lock to compare only from a clone beside the project's own
folder (as s16 found).

Result
------

.. code-block:: text

   SIGNOFF PASS shimmy_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shimmy_ilv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shimmy_ilv_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shimmy_ilv_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: 0 steps failed, 159 minutes
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:39:05
   Exit status: 0

The lanes ended at 07:08:57 (block), 07:14:44 (ECO 1), 07:26:55 (grade) and 07:43:00 (ECO 2).
The four sign-offs took 5,522, 5,464, 6,208 and 5,852 s (block, ECO 1, grade, ECO 2) side by
side, each mostly in the timing exception audit. The largest single process held 9.3 GB, and the
machine's memory in use was at most 31 GB where it was sampled.

Every own check and both drop analyses passed on all four. The lines of ECO 2's lane:

.. code-block:: text

   PASS gds_xor: changed masks M2 V1 V2 M3 V3 M4 V4 M5, the layers outside M1 M2 M3 M4 M5 V1 V2 V3 V4 and the cell instances are as in the reference
   PASS equivalence: layout.v equals the RTL (eqcheck exit 0, ...)
   PASS scan_shift: 16 chains of 701 701 701 701 703 701 701 702 700 702 695 370 370 370 366 42 flops (9226 scan flops) each return their stream over 903 shift clocks
   PASS clock_skew SS: clk_always_on insertion 340 to 394 ps, skew 54 ps; clk_region insertion 360 to 424 ps, skew 63 ps; reg_clk insertion 80 to 81 ps, skew 1 ps; 77 spare flops tied off
   PASS clamp_multicycle: 12 changes of the clamp register with the region idle (0 with its return ready high and no return), 21806 loads, 472 unowed returns dropped, 864 offered around the changes and in BIST runs (407 withdrawn in four-bank mode)
   PASS bad_clamp_window_1200: FAIL clamp_multicycle: region in use at a change of the clamp register, first clamp_open 1 to 0, cycle before the change: return taken on channels 7..4 (valid 0001, region ready 1111, port ready 1111) (cycle 2575), 13 errors in all
   PASS bad_clamp_window_1200_netlist: FAIL clamp_multicycle: ... (cycle 2575), 13 errors in all
   PASS bad_gds_xor_moved_cell: FAIL gds_xor: cell instances differ: 0 added, 0 removed, 1 moved or changed
   PASS ir VDD: 7.44 mV (1.06 %, limit 2.4 %) ... SRAMs 1.64 mW
   PASS ir VDD_SW: 10.68 mV (1.53 %, limit 2.4 %) ... SRAMs 1.64 mW
   PASS ir VSS: 7.98 mV (1.14 %, limit 2.4 %) ... SRAMs 1.64 mW
   PASS ir VSS: 16.59 mV (2.37 %, limit 2.4 %) ... SRAMs at their Liberty power

Slack from each sign-off's report (ps, SS / TT / FF):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, func and half
     - Setup, shift
     - Hold, func and half
     - Hold, shift
     - Power
   * - shimmy_ilv (r22)
     - +30.6 / +152.8 / +217.0
     - +678.6 / +756.9 / +800.6
     - +30.4 / +16.9 / +8.0
     - the same
     - 45.7 mW
   * - shimmy_ilv_eco1 (r22_eco1)
     - +31.0 / +152.9 / +217.2
     - +679.3 / +756.7 / +800.3
     - +30.4 / +17.0 / +8.0
     - the same
     - 45.0 mW
   * - shimmy_ilv_1200 (g05)
     - +27.9 / +124.6 / +168.5
     - +594.9 / +675.1 / +720.3
     - +12.5 / +10.1 / +8.6
     - +12.5 / +10.1 / +7.5
     - 49.1 mW
   * - shimmy_ilv_1200_eco2 (g05_eco2)
     - +27.9 / +124.6 / +168.3
     - +594.9 / +675.1 / +720.3
     - +12.6 / +10.3 / +8.7
     - +12.6 / +10.3 / +7.5
     - 49.1 mW

These equal the earlier runs: s12 for 1.0, s13 for 1.1, s16 for 1.2 and e2s1 for 1.3, and each
sign-off's record check passed against runs/signoff.csv.

Rebuilt layouts
---------------

The four final DEFs of s18 are byte for byte those of the working build (r22, r22_eco1, g05 and
g05_eco2), which are those of releases 1.0 to 1.3. The four final GDS files hold the same records
in the same order, and differ only in the time stamps of their library and structure headers
(compared record by record in a scratch script).

s18r: release run of ECO 2 on s18's layout
------------------------------------------

``signoff run signoff/shimmy_ilv_1200_eco2.toml -j 8 --release`` in the s18 clone (commit
1071643) on s18's layout, with its own output folder, from 07:51:53 to 08:51:18, with nothing
pending (the locked wildcard row printed that it covers nothing by itself):

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 3549 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS shimmy_ilv_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures line equals e2s1's (setup 27.892 ps, hold 7.53 ps, 49.133 mW, 111 nets rerouted).
The hand-off views of 1.3 are those that s18's ECO 2 lane wrote in build/eco2/views: GDS, LEF,
slow and fast Liberty, netlist and supply netlist with UPF, SPEF, the SDC of each mode, pin order,
the spare list with its used column, the scan chain list and the changed masks, each listed in
the manifest with the script that wrote it.
