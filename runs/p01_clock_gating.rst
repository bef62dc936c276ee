p01: the first low-power layout, with clock gating
==================================================

Change
------

p01 is the first full layout of release 1.4: release 1.3's function with the 180 clock gates of
lp/rtl.patch (the specification's clock gating section), the grade's layout settings, and the
low-power layout's own (flow/lp_1200.mk): two more inverters and NOR2 gates in each spare group
beside the register block, and hold repaired at the channel returns against a minimum input
delay of -25 ps (constraints/lp_1200/flow.sdc). It was built with ``make lp LP_RUN=p01`` at
commit e201a7d with eight threads, in about 12 minutes to GDS. The power split of
runs/power_split_1300.rst chose the gated groups.

Sign-off's power run (``--only power``) and its slack and electrical checks (``--only
slack,electrical,clocks``, stopped once slack and electrical had passed, since the clocks group
runs the long exception audit) ran on p01. The bench passed on the gated RTL (16 of 16 items,
3.85 loads per cycle), and the views were not written for p01.

Results
-------

.. list-table:: Power at the workload, mW (sign-off's activity at TT)
   :header-rows: 1

   * - Group
     - g05_eco2 (1.3)
     - p01
   * - SRAMs
     - 21.64
     - 21.64
   * - Registers (clock pins)
     - 14.40 (13.31)
     - 7.36 (5.67)
   * - Clock tree buffers
     - 6.27
     - 4.98
   * - Logic
     - 3.76
     - 3.58
   * - Repair buffers
     - 2.46
     - 1.92
   * - Hold buffers
     - 0.49
     - 0.80
   * - Clock gates
     - 0.12
     - 0.26
   * - All
     - 49.13
     - 40.55

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - g05
     - p01
   * - Clock buffers, hold buffers
     - 551, 3,156
     - 1,198, 5,658
   * - SLVT cells
     - 5,642 (10.9%)
     - 6,013 (11.3%)
   * - Standard cells (fill and taps aside), synthesized cells
     - 51,823, 42,430
     - 53,362, 40,935
   * - Flow's worst setup and hold, its own constraints
     - +19.9, +7.8 ps
     - +18.4, +4.8 ps

Sign-off's slack on p01 (worst per mode and corner, ps, SS / TT / FF): setup +19.4 / +121.3 /
+170.6 in func, +18.5 / +121.3 / +170.1 in half and +594.4 / +676.8 / +721.3 in shift; hold
+24.6 / +14.8 / +7.5 in every mode. Slack and electrical passed (66 and 19 items).

Diagnosis
---------

The gates took 7.04 mW off the registers' clock pins and 1.29 mW off the clock tree, whose
gated subtrees are quiet in most cycles, and cost 0.15 mW in the gates themselves. The
figure is 4.45 mW under the goal, so no further lever was needed for it.

The tree grew from 551 to 1,198 buffers, and the hold buffers from 3,156 to 5,658: 937 more
behind the channel inputs, for the 25 ps of hold margin there, and 1,565 more inside, where
paths run from ungated registers into gated groups whose clock comes one subtree later (review
row P-2). The worst setup paths at SS run from ``mem_rsp_data`` into the return buffer entries,
whose hold buffers for the 25 ps margin also delay them, and the flow's worst (+18.4 ps) is of
the same kind. Most other paths had far more, which left room to take SLVT cells back to
slower thresholds (p02).
