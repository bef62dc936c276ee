DRC draws on the released layouts
=================================

Sign-off's DRC deck runs on a sample of 44 of the die's 216 windows of 10 um, about a fifth of
the die, and ``--seed`` draws another sample. Each draw below is one run of

.. code-block:: text

   signoff run CONFIG -j 3 --only drc --seed N --out build/signoff/drc_..._seedN

with its own output folder. A draw passes when the deck finds no marker beyond the rules that
stock blocks break too; those markers are counted, not judged. The draws overlap. For releases
1.0 to 1.2 the windows that each one took were not worked out, so no figure is given there for
the share of the die that the draws cover together.

Release 1.3 (ECO 2)
-------------------

Thirteen draws, all passed: the default draw of ECO 2's whole sign-off run
(build/signoff/eco2_full, which ended SIGNOFF PASS), seeds 11 to 20, and seeds 442 and 1010, on
ECO 2's final DEF and GDS as ``make eco2`` built them in build/eco2/final, in the working tree at
commit 55051f3. The seeded draws ran two at a time beside other runs. ECO 2 changes metal only,
so this time we also named the windows that each draw checked and compared them with the windows
that hold ECO 2's wiring.

The deck's grid divides the die (179.28 by 112 um) into 18 columns and 12 rows of equal windows,
9.96 um wide and 9.33 um tall, numbered from (0, 0) at the lower left corner. Each draw leaves one
clip per window in its drc folder (windowN.gds), and the deck's command line names only the clip.
A clip holds every shape that touches its window grown by 0.6 um, written whole, and one tap cell,
so its outline is larger than the window and differs from clip to clip. We matched each clip to
the one window whose grown box touches all of the clip's shapes except the tap's. At most 151
shapes were left over for the chosen window, against at least 1,425 for the next best one.
Together the thirteen draws checked 184 of the 216 windows.

ECO 2 routed the 111 nets of build/flow/g05_eco2/eco2/route_nets.txt, 58 new nets and 53 of g05's.
These are exactly the nets whose wiring differs between g05's final DEF and ECO 2's, and the ECO
step's routed.def holds the same wiring for them as the final DEF. The ECO added 6,795 wire and via
shapes on M1 to M5 and V1 to V4, and removed 2,934. The wiring of these nets lies in 59 windows. In
58 of them the XOR of M1 to M5 and V1 to V4 against g05's GDS is not empty. In (13, 7) it is empty,
because net8229's metal there is unchanged. The ECO rewrote one of its M3 segments, which runs on
into (13, 8), where its upper end moved.

After the default draw and seeds 11 to 20, six of the windows were still unchecked: (2, 7),
(3, 7), (4, 3), (4, 9), (12, 9) and (12, 11). Seeds 442 and 1010 were then picked by a scratch
search outside the project, which predicted each seed's windows from the sign-off command's own
sampling, and they were run as ordinary draws. The windows named here come from matching each
draw's clips, which agrees with that prediction. Every ECO window is now checked by at least one
draw, and no draw found a marker beyond the stock rules.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers beyond stock rules
     - Stock markers (rules)
     - Time (s)
   * - default (ECO 2's sign-off run)
     - PASS
     - 0
     - 31,968 (13)
     - 2,137
   * - seed 11
     - PASS
     - 0
     - 33,423 (15)
     - 1,202
   * - seed 12
     - PASS
     - 0
     - 31,759 (16)
     - 1,273
   * - seed 13
     - PASS
     - 0
     - 32,317 (16)
     - 1,040
   * - seed 14
     - PASS
     - 0
     - 31,019 (15)
     - 1,060
   * - seed 15
     - PASS
     - 0
     - 32,230 (13)
     - 1,135
   * - seed 16
     - PASS
     - 0
     - 33,402 (16)
     - 1,081
   * - seed 17
     - PASS
     - 0
     - 33,524 (16)
     - 897
   * - seed 18
     - PASS
     - 0
     - 37,070 (16)
     - 997
   * - seed 19
     - PASS
     - 0
     - 33,882 (13)
     - 1,109
   * - seed 20
     - PASS
     - 0
     - 33,605 (15)
     - 960
   * - seed 442
     - PASS
     - 0
     - 32,242 (13)
     - 965
   * - seed 1010
     - PASS
     - 0
     - 33,167 (15)
     - 925

The windows that hold ECO 2's wiring, with the number of ECO nets in each and the draws that
checked it:

========  ================  ================  ====  ======================================
Window    x (um)            y (um)            Nets  Checked by
========  ================  ================  ====  ======================================
(0, 3)    0.00 to 9.96      28.00 to 37.33    11    seeds 17, 1010
(0, 4)    0.00 to 9.96      37.33 to 46.67    21    seeds 12, 13, 14, 18
(1, 2)    9.96 to 19.92     18.67 to 28.00    1     default, seeds 15, 18, 19
(1, 3)    9.96 to 19.92     28.00 to 37.33    44    default, seed 14
(1, 4)    9.96 to 19.92     37.33 to 46.67    38    seeds 14, 15, 442
(1, 5)    9.96 to 19.92     46.67 to 56.00    3     seeds 16, 442, 1010
(1, 6)    9.96 to 19.92     56.00 to 65.33    3     seeds 11, 15
(1, 7)    9.96 to 19.92     65.33 to 74.67    3     seed 15
(2, 2)    19.92 to 29.88    18.67 to 28.00    1     seeds 14, 15, 19, 20, 442
(2, 3)    19.92 to 29.88    28.00 to 37.33    1     seeds 11, 16, 18, 20
(2, 7)    19.92 to 29.88    65.33 to 74.67    3     seed 442
(3, 3)    29.88 to 39.84    28.00 to 37.33    1     seeds 16, 17, 18
(3, 7)    29.88 to 39.84    65.33 to 74.67    3     seed 1010
(4, 3)    39.84 to 49.80    28.00 to 37.33    1     seed 442
(4, 7)    39.84 to 49.80    65.33 to 74.67    3     seed 11
(4, 9)    39.84 to 49.80    84.00 to 93.33    1     seed 1010
(5, 3)    49.80 to 59.76    28.00 to 37.33    1     seeds 11, 13, 15, 16, 18, 20, 442
(5, 7)    49.80 to 59.76    65.33 to 74.67    3     seeds 18, 1010
(5, 9)    49.80 to 59.76    84.00 to 93.33    7     seeds 12, 442, 1010
(5, 10)   49.80 to 59.76    93.33 to 102.67   4     default, seeds 13, 16, 18
(5, 11)   49.80 to 59.76    102.67 to 112.00  3     seeds 11, 20
(6, 3)    59.76 to 69.72    28.00 to 37.33    1     seeds 11, 16, 18, 19, 442, 1010
(6, 7)    59.76 to 69.72    65.33 to 74.67    5     seeds 16, 19, 442
(6, 8)    59.76 to 69.72    74.67 to 84.00    6     seeds 11, 14, 18, 20, 442
(6, 9)    59.76 to 69.72    84.00 to 93.33    7     seeds 11, 12, 20
(6, 10)   59.76 to 69.72    93.33 to 102.67   1     seeds 18, 20, 442
(6, 11)   59.76 to 69.72    102.67 to 112.00  3     seed 19
(7, 3)    69.72 to 79.68    28.00 to 37.33    1     seeds 13, 15, 16, 18
(7, 7)    69.72 to 79.68    65.33 to 74.67    15    seeds 11, 13, 14, 17, 18, 19
(7, 8)    69.72 to 79.68    74.67 to 84.00    13    default, seeds 13, 442, 1010
(7, 9)    69.72 to 79.68    84.00 to 93.33    25    default, seeds 12, 13, 15, 17, 18, 442
(7, 10)   69.72 to 79.68    93.33 to 102.67   8     default, seeds 11, 14, 20
(7, 11)   69.72 to 79.68    102.67 to 112.00  5     seed 12
(8, 3)    79.68 to 89.64    28.00 to 37.33    1     seeds 15, 18
(8, 7)    79.68 to 89.64    65.33 to 74.67    2     seeds 14, 16, 17, 19
(8, 8)    79.68 to 89.64    74.67 to 84.00    1     seeds 11, 12, 17, 18, 20, 442, 1010
(8, 9)    79.68 to 89.64    84.00 to 93.33    2     default, seeds 12, 13, 16, 17, 18
(8, 10)   79.68 to 89.64    93.33 to 102.67   7     seeds 13, 15, 20, 442, 1010
(8, 11)   79.68 to 89.64    102.67 to 112.00  9     default, seeds 14, 16
(9, 3)    89.64 to 99.60    28.00 to 37.33    1     seeds 11, 17, 18, 19, 442
(9, 4)    89.64 to 99.60    37.33 to 46.67    1     seeds 12, 13, 14, 15, 19, 20
(9, 5)    89.64 to 99.60    46.67 to 56.00    5     seeds 13, 17, 18, 1010
(9, 7)    89.64 to 99.60    65.33 to 74.67    1     seeds 14, 15, 16
(10, 5)   99.60 to 109.56   46.67 to 56.00    7     seeds 13, 16, 17, 18, 442, 1010
(10, 7)   99.60 to 109.56   65.33 to 74.67    1     seeds 13, 20
(11, 5)   109.56 to 119.52  46.67 to 56.00    1     seeds 11, 17, 442
(11, 7)   109.56 to 119.52  65.33 to 74.67    1     seeds 12, 13, 14, 19
(11, 8)   109.56 to 119.52  74.67 to 84.00    1     seed 16
(11, 9)   109.56 to 119.52  84.00 to 93.33    5     seeds 13, 14, 17, 20
(11, 10)  109.56 to 119.52  93.33 to 102.67   2     default, seed 11
(11, 11)  109.56 to 119.52  102.67 to 112.00  2     seeds 15, 20
(12, 9)   119.52 to 129.48  84.00 to 93.33    1     seed 442
(12, 10)  119.52 to 129.48  93.33 to 102.67   2     seed 14
(12, 11)  119.52 to 129.48  102.67 to 112.00  3     seed 1010
(13, 7)   129.48 to 139.44  65.33 to 74.67    1     seeds 13, 15, 17
(13, 8)   129.48 to 139.44  74.67 to 84.00    2     seeds 13, 18
(13, 9)   129.48 to 139.44  84.00 to 93.33    5     default, seeds 17, 19, 20
(13, 10)  129.48 to 139.44  93.33 to 102.67   3     seeds 11, 20, 1010
(13, 11)  129.48 to 139.44  102.67 to 112.00  2     default, seed 1010
========  ================  ================  ====  ======================================

Release 1.2 (g05)
-----------------

Eleven draws, all passed: the default draw of the whole sign-off run of g05
(build/signoff/g1200_g05, 31,948 stock markers) and seeds 11 to 20, each with its own output
folder, on g05's final DEF and GDS as ``make grade`` built them in the working tree at commit
78c2b18 (``-D final=build/grade_1200/final_g05``). The same layout came out byte for byte from
the committed settings afterwards. The draws ran two at a time beside other runs, so their times
are longer than a draw alone takes.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers beyond stock rules
     - Stock markers (rules)
     - Time (s)
   * - default (g05's sign-off run)
     - PASS
     - 0
     - 31,948 (13)
     - 2,295
   * - seed 11
     - PASS
     - 0
     - 33,417 (15)
     - 1,286
   * - seed 12
     - PASS
     - 0
     - 31,739 (16)
     - 1,361
   * - seed 13
     - PASS
     - 0
     - 32,291 (16)
     - 1,171
   * - seed 14
     - PASS
     - 0
     - 31,005 (15)
     - 1,146
   * - seed 15
     - PASS
     - 0
     - 32,208 (13)
     - 1,220
   * - seed 16
     - PASS
     - 0
     - 33,396 (16)
     - 1,159
   * - seed 17
     - PASS
     - 0
     - 33,506 (16)
     - 1,325
   * - seed 18
     - PASS
     - 0
     - 37,050 (16)
     - 1,369
   * - seed 19
     - PASS
     - 0
     - 33,876 (13)
     - 1,277
   * - seed 20
     - PASS
     - 0
     - 33,599 (15)
     - 1,117

Release 1.1 (r22_eco1)
----------------------

Twelve draws, all passed. The default draw is the one of the whole sign-off runs s13 and s14
(runs/s13_signoff_r22_eco1.rst), which drew the same sample as e03 (32,661 stock markers in
each). Seeds 11 to 21 ran on the ECO layout built by ``make eco`` in a working tree of commit
32b146a (seeds 20 and 21 later, at later commits that change no layout script). Its final DEF is byte for byte the DEF of the clean-clone run s13, and its
GDS differs from s13's only in the dates in its header (KLayout's layout comparison finds the
two identical).

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers beyond stock rules
     - Stock markers (rules)
     - Time (s)
   * - default (s13)
     - PASS
     - 0
     - 32,661 (15)
     - 1,396
   * - seed 11
     - PASS
     - 0
     - 34,226 (17)
     - 966
   * - seed 12
     - PASS
     - 0
     - 31,313 (16)
     - 987
   * - seed 13
     - PASS
     - 0
     - 31,675 (16)
     - 1,055
   * - seed 14
     - PASS
     - 0
     - 30,719 (17)
     - 1,058
   * - seed 15
     - PASS
     - 0
     - 31,416 (15)
     - 1,078
   * - seed 16
     - PASS
     - 0
     - 34,425 (17)
     - 1,027
   * - seed 17
     - PASS
     - 0
     - 35,154 (17)
     - 1,083
   * - seed 18
     - PASS
     - 0
     - 35,772 (16)
     - 1,192
   * - seed 19
     - PASS
     - 0
     - 35,541 (14)
     - 1,150
   * - seed 20
     - PASS
     - 0
     - 33,895 (17)
     - 1,166
   * - seed 21
     - PASS
     - 0
     - 30,487 (17)
     - 1,170

Release 1.0 (r22)
-----------------

Ten draws, all passed: the default draw of the whole sign-off runs s10 and s12 (the same
sample, 32,585 stock markers) and of s13, and seeds 11 to 19, which ran in s13's build of r22
(a clean clone of commit 32b146a, whose final DEF is byte for byte that of a second build of the
same commit). Seeds 15 and 16 ran one after the other at three threads, seeds 17 to 19 side by
side at two threads each, so their times are longer.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers beyond stock rules
     - Stock markers (rules)
     - Time (s)
   * - default (s10, s12, s13)
     - PASS
     - 0
     - 32,585 (15)
     - 1,242 (s13)
   * - seed 11
     - PASS
     - 0
     - 34,149 (16)
     - 874
   * - seed 12
     - PASS
     - 0
     - 31,267 (16)
     - 927
   * - seed 13
     - PASS
     - 0
     - 32,307 (16)
     - 1,169
   * - seed 14
     - PASS
     - 0
     - 30,567 (17)
     - 1,189
   * - seed 15
     - PASS
     - 0
     - 31,225 (15)
     - 1,262
   * - seed 16
     - PASS
     - 0
     - 34,357 (17)
     - 1,063
   * - seed 17
     - PASS
     - 0
     - 35,109 (17)
     - 1,530
   * - seed 18
     - PASS
     - 0
     - 35,667 (16)
     - 1,647
   * - seed 19
     - PASS
     - 0
     - 35,461 (14)
     - 1,746
