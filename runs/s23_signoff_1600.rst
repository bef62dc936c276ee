s23: one make signoff of releases 1.1, 1.3 and 1.6 from a clean clone
=====================================================================

What ran
--------

Before s23, e32x wrote the exception audit's four figures of 1.6 into runs/signoff.csv:
``signoff run signoff/shimmy_ilv_1200_lp2_eco3.toml -j 4 --record --only exceptions`` on
q05_eco3, rebuilt in the working tree at commit a5bcb01 with ``make eco3 eco3-views
FLOW_THREADS=8`` (q05's and the ECO's final DEFs equal releases 1.5 and 1.6 byte for byte). It
took 46 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2756 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: exceptions=18 excepted_endpoints=1682 max_delays_ns=10.833 multicycles=3

These are the values that s22 printed. Commit ec7a761 holds them.

s23 is ``make signoff SIGNOFF_THREADS=6 LANE_THREADS=4`` in a fresh clone of commit ec7a761 at
/work/s23, whose build folder was a link to an empty folder outside the clone. It started at
18:09 and took 95 minutes (``time``), beside the release run below:

* The block's layout r22 and its views with six threads, then its final DEF against release
  1.0's checksum, and the grade's layout g05 against 1.2's.
* Three lanes with four threads each, a log each in build/signoff_logs:

  * ECO 1: its layout and views, sign-off, own checks, both drops and its DEF against 1.1's
    checksum, then 1.4's layout p02 against 1.4's checksum;
  * ECO 2 with its sign-off, own checks, XOR against g05 and its bad input, both drops and its
    DEF against 1.3's checksum;
  * 1.5's layout q05 against 1.5's checksum, then ECO 3 and its views, sign-off, own checks,
    ``make eco3-cases`` (the new bench case on 1.5's RTL), the port budgets on its views at SS,
    TT and FF, the clock tree report, both drops, the power split and its DEF against 1.6's
    checksum.

Result
------

.. code-block:: text

   PASS release layout 1.0: build/final/final.def equals the release byte for byte
   PASS release layout 1.2: build/grade_1200/final/final.def equals the release byte for byte
   SIGNOFF PASS shimmy_ilv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS release layout 1.1: build/eco/final/final.def equals the release byte for byte
   PASS release layout 1.4: build/lp_1200/final/final.def equals the release byte for byte
   SIGNOFF PASS shimmy_ilv_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS release layout 1.3: build/eco2/final/final.def equals the release byte for byte
   PASS release layout 1.5: build/lp2_1200/final/final.def equals the release byte for byte
   SIGNOFF PASS shimmy_ilv_1200_lp2_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS release layout 1.6: build/eco3/final/final.def equals the release byte for byte
   make signoff: 0 steps failed, 95 minutes

On 1.6 the record check passed with all 23 figures (``PASS  record  23 of 23 items passed``),
and the exception audit took 3,687 s of the lane's run.

.. list-table:: Slack from each sign-off's report (ps, SS / TT / FF) and power
   :header-rows: 1

   * - Configuration
     - Setup, func
     - Setup, shift
     - Hold, every mode
     - Power
   * - shimmy_ilv_eco1 (r22_eco1)
     - +31.0 / +153.0 / +217.2
     - +679.3 / +756.7 / +800.3
     - +30.4 / +17.0 / +8.0
     - 45.0 mW
   * - shimmy_ilv_1200_eco2 (g05_eco2)
     - +27.9 / +124.6 / +168.3
     - +594.9 / +675.1 / +720.3
     - +12.6 / +10.3 / +8.7 (shift +7.5 at FF)
     - 49.1 mW
   * - shimmy_ilv_1200_lp2_eco3 (q05_eco3)
     - +29.7 / +126.5 / +174.8 (half +29.7 / +125.8 / +174.6)
     - +588.6 / +671.1 / +718.1
     - +26.3 / +15.8 / +8.8 (half +8.8 at FF)
     - 38.9 mW

On 1.6, from the lane's own checks:

.. code-block:: text

   PASS equivalence: layout.v equals the RTL (eqcheck exit 0, ...)
   PASS scan_shift: 16 chains of 701 701 701 701 701 701 701 702 700 701 698 370 368 370 368 50 flops (9234 scan flops) each return their stream over 902 shift clocks
   PASS boundary: 1072 nets leave through clamps, 0 unclamped, 0 region cells outside, 0 always-on cells inside
   PASS cells: utilization 56.1% (7169 um2 cells and 3371 um2 macros in 18801 um2 of core), SLVT 1534 of 50672 cells, 3.0% (at most 28%)
   PASS clock_skew SS: clk_always_on insertion 350 to 416 ps, skew 66 ps; clk_region insertion 372 to 421 ps, skew 49 ps; reg_clk insertion 82 to 89 ps, skew 7 ps; 80 spare flops tied off
   PASS case bad_register_reset_1500: failed as expected (FAIL  bench        15 of 16 items passed, 72 s)
   PASS port budgets: every port group meets its budget at SS
   PASS port budgets: every port group meets its budget at TT
   PASS port budgets: every port group meets its budget at FF
   PASS ir VDD: 6.96 mV (0.99 %, limit 2.4 %) ... SRAMs 1.64 mW
   PASS ir VDD_SW: 10.19 mV (1.46 %, limit 2.4 %) ... SRAMs 1.64 mW
   PASS ir VSS: 8.08 mV (1.15 %, limit 2.4 %) ... SRAMs 1.64 mW
   PASS ir VDD: 14.32 mV (2.05 %, limit 2.4 %) ... SRAMs at their Liberty power
   PASS ir VDD_SW: 3.21 mV (0.46 %, limit 2.4 %) ... SRAMs at their Liberty power
   PASS ir VSS: 16.01 mV (2.29 %, limit 2.4 %) ... SRAMs at their Liberty power
   clock_tree_report SS: 205 clock gates, 473 clock buffers, 3272 hold buffers
   power split: 38.912 mW over 50729 cells

The clamp and power-aware clamp simulations, the four-state reset check, the UPF, the clamp
register and clamp window checks on the RTL and the final netlist, and the stacked slices passed
on 1.6 as well, and on 1.1 and 1.3 their own checks, both drops and (1.3) the XOR and its bad
input passed. The ECO's DEF built at four threads here equals the one built at eight in the
working tree.

Release run
-----------

s23rel is ``signoff run signoff/shimmy_ilv_1200_lp2_eco3.toml -j 3 --release`` on q05_eco3 in
the working tree at commit ec7a761, beside s23: ``SIGNOFF PASS shimmy_ilv_1200_lp2_eco3: 30
passed; not applicable: antenna, rebuilt, levels, faults``, in 88 minutes, with ``PASS  record
23 of 23 items passed``. Its figures equal 1.6's rows in runs/signoff.csv.

What was not run
----------------

Releases 1.0, 1.2, 1.4 and 1.5 were rebuilt and compared, not signed off again; their last
sign-offs are s18 (1.0 and 1.2), s19 (1.4) and s21 (1.5). ``make check-cases`` is not part of
``make signoff`` and was not run for s23; the last run on record is in runs/s21_signoff_1500.rst
(26 of 27 bad inputs as expected, ``bad_clamp_multicycle`` its one listed miss). No CI
rehearsal ran beside s23; ci24, ``.ci/run`` with an empty HOME in a clean clone of commit e80b681,
ran alone after it and passed 13 of 13 steps in 10.5 minutes.
