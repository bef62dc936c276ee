DRC draws on the released layouts
=================================

Sign-off's DRC deck runs on a sample of 44 of the die's 216 windows of 10 um, about a fifth of
the die, and ``--seed`` draws another sample. Each draw below is one run of

.. code-block:: text

   signoff run CONFIG -j 3 --only drc --seed N --out build/signoff/drc_..._seedN

with its own output folder. A draw passes when the deck finds no marker beyond the rules that
stock blocks break too; those markers are counted, not judged. The draws overlap, and which
windows each one took was not worked out, so no figure is given for the share of the die that
the draws cover together.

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
