s19: one make signoff of releases 1.1, 1.3 and 1.4 from a clean clone
=====================================================================

What ran
--------

s19 is ``make signoff SIGNOFF_THREADS=6 LANE_THREADS=4`` in a fresh clone of commit 9301590 at
/work/s19, beside the project's folder, whose build folder was a link to an empty folder
outside the clone. It started at 18:10 and ran under ``time -v``:

* The block's layout r22 and its views with six threads, then the check of its final DEF
  against release 1.0's checksum.
* Three lanes with four threads each, a log each in build/signoff_logs:

  * ECO 1: its layout r22_eco1 and views, sign-off, own checks, both drops, and its DEF against
    1.1's checksum;
  * the grade's layout g05 (its DEF against 1.2's checksum), then ECO 2: its layout g05_eco2
    and views, sign-off, own checks with the clamp window check and its expected failures on
    1.2, the XOR against g05 and its bad input, both drops, and its DEF against 1.3's checksum;
  * the low-power layout p02 and its views, sign-off, own checks with the clamp window check,
    the port budgets on its views, the equivalence of its synthesized netlist with 1.3's RTL,
    both drops, the power split, and its DEF against 1.4's checksum.

Releases 1.0 and 1.2 were rebuilt and compared, not signed off again; their last sign-off is
s18 (runs/s18_signoff_1300.rst).

Result
------

.. code-block:: text

   PASS release layout 1.0: build/final/final.def equals the release byte for byte
   PASS release layout 1.2: build/grade_1200/final/final.def equals the release byte for byte
   SIGNOFF PASS shimmy_ilv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shimmy_ilv_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shimmy_ilv_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS release layout 1.4: build/lp_1200/final/final.def equals the release byte for byte
   make signoff: 0 steps failed, 74 minutes
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:14:20
   Exit status: 0

1.1's and 1.3's DEFs also equalled their checksums. The record check passed on all three (23,
23 and 22 figures), so every figure is within its bound of the recorded rows. The three
exception audits took 2,496, 2,793 and 2,907 s side by side, and the largest process held
9.5 GB.

.. list-table:: Slack from each sign-off's report (ps, SS / TT / FF) and power
   :header-rows: 1

   * - Configuration
     - Setup, func
     - Setup, shift
     - Hold, every mode
     - Power
   * - shimmy_ilv_eco1 (r22_eco1)
     - +31.0 / +153.0 / +217.2
     - +679.3 at SS
     - +30.4 / +17.0 / +8.0
     - 45.0 mW
   * - shimmy_ilv_1200_eco2 (g05_eco2)
     - +27.9 / +124.6 / +168.3
     - +594.9 at SS
     - +12.6 / +10.3 / +8.7 (shift +7.5 at FF)
     - 49.1 mW
   * - shimmy_ilv_1200_lp (p02)
     - +11.5 / +112.1 / +164.7 (half +10.6 at SS)
     - +594.4 at SS
     - +24.3 / +14.6 / +7.5
     - 40.3 mW

These equal s13 for 1.1, e2s1 for 1.3 and s19w and s19r for 1.4. Every own check and both drop
analyses passed in each lane. On 1.4: the clamp and power-aware clamp simulations, scan shift
through 16 chains (9,226 flip-flops), clock skew 62 ps on ``clk_always_on`` and 71 ps on
``clk_region`` at SS, the drop 1.05 / 1.45 / 1.07% at 1.64 mW per SRAM and 2.10 / 0.50 / 2.34%
at the SRAMs' Liberty power, and the equivalence of 1.4's synthesized netlist with 1.3's RTL
(eqcheck exit 0). The port budgets on 1.4's views, timed without drivers:

.. code-block:: text

   port group,direction,setup slack ps,hold slack ps
   req_addr*,input,181.7,20.1
   load_ready*,input,25.4,53.7
   mem_req_ready*,input,27.5,30.2
   mem_rsp_data*,input,25.6,49.0
   mem_rsp_tag*,input,29.7,67.9
   PASS port budgets: every port group meets its budget at SS

(five of the twenty groups; the register port's write, address and write data inputs have no
hold check on the views, as in earlier releases, since they cross to the core as qualified data.)

The power split of the lane read 40.310 mW, with the registers at 7.359 mW (clock pins 5.667),
the clock tree at 4.982 mW and the SRAMs at 21.644 mW, as on p02 in the working tree.

s19rel: release run of 1.4
--------------------------

``signoff run signoff/shimmy_ilv_1200_lp.toml -j 3 --release`` in the working tree at commit
f2687a7, on p02 (the same DEF as s19's), with nothing pending (the locked wildcard row printed
that it covers nothing by itself), from 18:55 to 20:20 beside s19:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 125 s
   PASS  exceptions   3 of 3 items passed, 4277 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shimmy_ilv_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run in s19: ``make check-cases`` (run on p02 in the working tree, review row L-2).
