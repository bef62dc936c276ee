g05 and g06: every port keeps its buffer
=========================================

Change
------

Sign-off of g02 found ``mem_rsp_valid[2]`` driving logic with no buffer: the repair after the
clock tree had rebuilt the cone behind the port's input buffer and absorbed it. g05 keeps the
nets between ports and their buffers (every signal port but the two clocks) through that repair
(``KEEP_PORT_NETS`` in flow/grade_1200.mk, read by flow/cts_repair.tcl), and ties the spare flops'
clocks as well (runs/g02_slvt_spares.rst). g06 is g05 with the tree's skew bound at 15 ps instead
of 30 ps (``CLOCK_SKEW_LIMIT``), to see whether a tighter tree brings the queues' output stage
closer to the port reference pin.

Results
-------

.. list-table:: Routed, the flow's SPEF (ps)
   :header-rows: 1

   * - Figure
     - g02
     - g05
     - g06
   * - Worst setup, func at SS (``make worst-paths``)
     - +34.8
     - +26.1
     - as g05
   * - Worst setup at SS, the flow's final report
     - +32.1
     - +19.9
     - +19.9
   * - Worst hold at FF (``make worst-paths``)
     - +7.6
     - +8.4
     - as g05
   * - SLVT cells (own check on the final DEF)
     - 5,000
     - 5,642 of 51,823 (10.9%)
     - as g05
   * - Hold buffers
     - 3,085
     - 3,156
     - 3,156

g05's worst setup path at SS is ``mem_req_ready[3]`` into ``out_valid2`` of bank 3 (capture clock
47 ps ahead of the reference pin), and its worst hold path at FF ``mem_rsp_data[297]`` into a
region return buffer entry. Keeping the port nets cost 9 ps on the ready paths, which had used
the input buffer's place. g06 came out cell for cell equal to g05: the tree builder's own
balance is already inside 15 ps by its estimate, so the bound does not act.

With the parasitics of g05's sign-off run instead of the flow's SPEF, ``make worst-paths`` with
the grade's settings (``WORST_SIGNOFF=build/signoff/g1200_g05``) prints these func paths, here
from its run after the reference register of a port path got its own label:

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
     launch    u_ret_xbar.g_lane[3].bus_slot[3]$_DFF_P_/CLK at 155.1 ps
     capture   clock arrival 177.2 ps, hold time 5.9 ps

A whole sign-off run on g05 (build/signoff/g1200_g05) is recorded in
runs/s16_signoff_1200.rst. g05 is the grade's layout, and flow/grade_1200.mk holds its settings.

Clock buffers against r22
-------------------------

g05's final DEF holds 551 clock buffers (``clkbuf*``), against 382 in r22's. Both trees come
from the same scripts and buffer list (BUFx12 and BUFx8, RVT only), and both are 6 to 7 levels
deep. The whole difference is at the leaves. r22 drives its 9,146 sinks from 314 leaf buffers,
all BUFx12 with about 29 sinks each, and g05 drives 9,183 from 492, mostly BUFx8 with about 19
each. Above the leaves g05 has 9 buffers fewer.

.. list-table:: Clock trees of ``clk``, from the final DEFs and the clock tree logs
   :header-rows: 1

   * - Figure
     - r22
     - g05
   * - Clock period
     - 909 ps
     - 833 ps
   * - Sinks
     - 9,146
     - 9,183
   * - Slew that the leaves aim at, from the tree builder's log
     - 37.5 ps
     - 33.1 ps
   * - Leaf buffers
     - 314, all BUFx12
     - 492 (461 BUFx8, 31 BUFx12)
   * - Sinks per leaf, median (range)
     - 29 (18 to 35)
     - 19 (12 to 28)
   * - Buffers above the leaves
     - 60
     - 51
   * - Buffers of ``reg_clk`` and the region's root buffer
     - 7 and 1
     - 7 and 1
   * - Clock buffers in all (BUFx12 and BUFx8)
     - 382 (366 and 16)
     - 551 (84 and 467)
   * - Insertion and largest register slew at SS, the tree's estimate
     - 350.2 to 355.5 ps, 37.4 ps
     - 341.6 to 346.1 ps, 33.1 ps

The 37 sinks more are release 1.1's DROP_TAG flip-flops. The 80 spare flip-flops are not sinks,
since all 80 of their clock pins are on their groups' tie nets in the final DEF.

The leaves are filled until the slew at the registers reaches the tree builder's aim, which it
works out from the libraries and the clock when it is given none, and g05's aim was 12% below
r22's. To find out why, we built trees alone on copies of the placed databases with the clock tree
stage's own setup script and arguments, and stopped after the tree:

.. list-table:: Trees built alone, buffers on ``clk`` (the first and last rows equal the flow's own trees)
   :header-rows: 1

   * - Placed database and change
     - Leaf aim
     - Buffers
     - Leaf buffers
   * - g05, as built (833 ps, SLVT libraries read)
     - 33.1 ps
     - 543
     - 494
   * - g05, leaf aim given as 37.5 ps
     - 37.5 ps
     - 404
     - 355
   * - g05, clock at 909 ps
     - 37.5 ps
     - 404
     - 355
   * - g05, SLVT libraries not read
     - 37.5 ps
     - 393
     - 325
   * - r22, SLVT libraries read
     - 37.5 ps
     - 374
     - 316
   * - r22, as built
     - 37.5 ps
     - 374
     - 316

So the aim falls only when the placed netlist holds SLVT cells and the clock is at 833 ps. g05's
placement holds 2,963 SLVT cells, because the placement's repair already uses the libraries that
flow/grade_1200.mk adds, and r22's holds none. The lower aim accounts for 139 of the 169 buffers
that ``clk`` gained, and the new sinks and the grade's own placement for the other 30. It also
gave g05 its sharper register clock edges (23.1 ps at TT against 1.1's 30.9 ps, in the
integration notes), which no setting asked for.

A full layout at r22's aim of 37.5 ps was built later as g10 (runs/g10_leaf_aim.rst). On
g05's placement that tree has 404 buffers on ``clk`` (412 in all), 2 ps more insertion at the
tree's estimate and 34.3 ps of largest register slew, and g10's own tree had 412 buffers. But g10
lost 11 ps of the worst setup slack, took 91 hold buffers more and gave no clock power back in
the flow's report, so that aim is not proposed for the grade. Giving g05's own 33.1 ps (g11)
did not reproduce g05's tree either. The next full layout should give the tree builder its aim,
with the tree's other arguments in tools/ beside the skew limit, so that the leaves no longer
follow the libraries and the period, and compare its worst paths and hold buffers with g05, g10
and g11.

The trials in the table above stopped after the tree, so their slack, hold buffers and clock
power were not measured; g10 and g11 measured them on whole layouts. We did not find which library figure the aim is drawn from, only the two conditions
above. The count also moves between placements: g01, at 833 ps without SLVT, had 454 buffers
on ``clk`` at the 37.5 ps aim.
