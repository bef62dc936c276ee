g08 and g09: faster clock tree buffers
======================================

Change
------

The worst paths of g05 start at a port whose budget counts from the reference clock pin at its
late arrival, and end at a register whose clock is taken early, with no reconvergence credit
between the two. On 350 ps of insertion at SS, the 5% derate each way costs about 35 ps on every
such path. g08 builds the tree from SLVT buffers (BUFx12 and BUFx8) and g09 from LVT ones, on
g05's settings otherwise, to cut the insertion and that share of it.

Results
-------

.. list-table:: Routed, the flow's SPEF (ps)
   :header-rows: 1

   * - Figure
     - g05 (RVT tree)
     - g08 (SLVT tree)
     - g09 (LVT tree)
   * - Worst setup, func at SS (``make worst-paths``)
     - +26.1
     - +14.5
     - +22.9
   * - Worst hold at FF (``make worst-paths``)
     - +8.4
     - +7.9
     - +7.4
   * - Reference pin's clock arrival at SS on the worst path
     - 350.7
     - 258.6
     - 296.2
   * - Hold buffers
     - 3,156
     - 2,738
     - 2,867

The insertion fell by 92 ps with SLVT buffers and the hold buffers by 418, but the worst paths
stayed the ready paths into the output stage, whose capture clock was still 32 ps ahead of the
reference pin, and the worst slack fell.

What failed
-----------

The derate's cost shrank with the insertion, but the skew between the output stage and the
reference pin did not, and the repair's result moved by more than the gain. Both settings were
dropped, and the tree stays RVT.
