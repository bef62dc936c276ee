g10 and g11: the clock tree's leaf aim given explicitly
======================================================

Change
------

runs/g05_port_nets.rst traces g05's 551 clock buffers to the slew that the tree builder aims at
on the leaves: it works that out from the libraries and the clock when it is given none, and
with SLVT cells in the placement at 833 ps it took 33.1 ps, where r22 took 37.5 ps. That record
stopped after the tree on copies of g05's placement. g10 and g11 are whole layouts to GDS on
g05's settings, with only the aim given to the tree builder (``-max_slew``):

* g10 at 37.5 ps, r22's aim, which that record proposed for the next full layout.
* g11 at 33.1 ps, g05's own aim, to see whether giving it reproduces g05.

Both were built in the working tree at commit 1071643, four threads, beside a sign-off run::

   make grade GRADE_RUN=g10 GRADE_FINAL=build/g10_final FLOW_THREADS=4 CHECK_THREADS=4 \
     "CTS_ARGS=-sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} \
      -max_skew 30 -no_gate_clones -max_slew 37.5"

g11 is the same command with ``GRADE_RUN=g11``, ``GRADE_FINAL=build/g11_final`` and
``-max_slew 33.1``. Each took about five minutes. The worst paths are ``make worst-paths`` with
the grade's constraints on each run's final DEF, with the flow's SPEF at both corners, the way
g05's +26.1 ps in runs/g08_clock_buffers.rst was taken. No sign-off run was made on either. Their rows in runs/runs.csv give the flow's final report's
setup and hold WNS, not the two-corner session of the other grade rows.

Results
-------

.. list-table:: Routed, the flow's SPEF (ps, mW at the flow's default activity)
   :header-rows: 1

   * - Figure
     - g05 (aim from the libraries, 33.1 ps)
     - g10 (aim given, 37.5 ps)
     - g11 (aim given, 33.1 ps)
   * - Clock buffers in the final DEF
     - 551
     - 412
     - 582
   * - Insertion at SS and largest register slew, the tree's estimate
     - 341.6 to 346.1, 33.1
     - 343.7 to 348.2, 34.3
     - 353.0 to 356.6, 33.5
   * - Hold buffers
     - 3,156
     - 3,247
     - 3,476
   * - Worst setup, func and half at SS (``make worst-paths``)
     - +26.1
     - +15.0
     - +31.0
   * - Worst hold, func and half at FF
     - +8.4
     - +8.3
     - +8.3
   * - Worst setup / hold in shift
     - +591.4 / +7.8
     - +593.5 / +8.1
     - +591.4 / +8.2
   * - Flow's final report: setup WNS at SS, hold WNS
     - +19.9, +7.8
     - +16.5, +8.3
     - +20.0, +8.2
   * - Clock group power / total power, flow's final report
     - 4.81 / 99.4
     - 4.87 / 99.7
     - 4.98 / 101
   * - Cell area (standard cells, um²)
     - 7,417.7
     - 7,418.0
     - 7,451.8
   * - Global route overflow after its last pass (tracks)
     - 95
     - 111
     - 150

g10's worst path is g05's kind, ``mem_req_ready[2]`` into ``out_valid1`` of bank 2's queue, with
a hold buffer of 32.1 ps on it and the capture clock 48 ps ahead of the budget's reference pin.
g11's worst path moved to ``mem_rsp_valid[0]`` into the tag register of bank 0's return buffer.

What it shows
-------------

* The aim of 37.5 ps cuts the tree by 139 buffers but gives no clock power back in the flow's
  report (fewer, larger leaves drive the same pins), costs 91 hold buffers, and loses 11 ps of
  the worst setup slack. So r22's aim is not the right one for the grade, and g05's record no
  longer proposes it.
* Giving 33.1 ps does not reproduce g05: the tree builder built 31 buffers more with 10 ps more
  insertion, and repair then placed 320 hold buffers more. Its worst setup was 5 ps better and
  its area and power higher. So the aim is not the only figure that the tree builder takes from
  the libraries, and we did not find the others.
* The tree therefore still follows the libraries that the placement reads. A future full layout
  of the grade should give the tree builder its aim and compare against these three points;
  g05, the released layout, stays between them. Neither trial changes a released layout, and
  nothing in the repository selects either setting.
