g01: the block's layout settings at 833 ps
==========================================

g01 is the first run of the 1.2 GHz grade: release 1.1's function (the ECO's patches on a copy of
the sources) with the block's floorplan and layout settings unchanged and the core clock at
833 ps from synthesis on (commit 58c5b67, built in build/flow/g1200 before the grade's runs were
numbered). It has no spare cells yet. It shows where 833 ps binds before any setting moves.

Placement
---------

Synthesis first read no clock at all: the grade's flow constraints source the block's from the
folder above, which synthesis may not read unless told (fixed in tools/synth.tcl before the run
that counts). With the clock read, placement timed at -71.3 ps in func at SS with ideal clocks and
estimated wires (r22's placement: -76.4 ps at 909 ps). The worst endpoints were the reorder
buffer's ``outstanding`` counters (a ripple of full adders after the head pointer, 21 levels),
the bank arbiters' ``credit_count``, and the east outputs ``mem_rsp_ready`` of the region's
channels. The repair after the clock tree fixes paths of that size, so we routed it as it was.

Routed
------

``make worst-paths`` on g01's final DEF, with the flow's own SPEF standing in for sign-off's
parasitics (one timer session per mode and corner):

.. code-block:: text

   worst setup, func at SS: slack 7.7 ps
     start     mem_req_ready[1] (arrival 818.5 ps)
     end       u_banks_on.g_bank[1].u_bank.u_queue.out_valid1$_SDFF_PP0_/D
     levels    9 cells, 5 of them buffers or inverters
     launch    g_lane[1].u_lane.queue_row1[65]$_DFFE_PP_/CLK at 364.9 ps
     capture   clock arrival 318.0 ps, setup time 29.3 ps
   worst setup, shift at SS: slack 588.6 ps
     start     u_csr.core_rdata[23]$_DFFE_PP_/QN
     end       u_reg_port.reg_rdata[23]$_SDFFE_PP0P_/D
   worst hold, func at FF: slack 7.6 ps
     start     g_lane[2].u_lane.queue_slot0[24]$_DFFE_PP_/QN
     end       g_bank[3].u_arb.winner_tag[4]$_DFF_P_/SI

Half-memory mode has the same worst setup path as func, and every mode the same hold path.

The worst setup path is r22's, moved by the shorter period: the channel's ready enters at the
east budget of 450 ps after the reference clock pin, and the bank queue's pop logic takes it to
the output stage's ``out_valid1``. The capture clock reaches that register 47 ps before the
reference pin at SS, and two hold buffers (``hold11246`` and ``hold13073``, 60 ps at SS) sit in
front of its D. They are there for the same input at FF, where the register's clock arrives
27 ps after the reference pin and the ready input's short path needs about 37 ps of delay to
keep the 8 ps hold margin. So the ready-to-output-stage paths have a setup window at SS and a
hold window at FF that the clock tree's skew between corners narrows from both sides.

The flow's own report gave +4.0 ps at SS, with no cell faster than LVT.

What next
---------

The paths that bind are short in levels and long in cell delay, and the repair already swapped
6,691 cells from RVT to LVT after the tree. SLVT is allowed on up to 28% of the cells, so g02
gives the repair SLVT cells as well.

The grade's rows in runs/runs.csv give WNS and TNS from the flow's final report at SS (against
the flow constraints of the run, which g07 tightened), and the worst hold at FF from one timer
session with both corners loaded on the flow's SPEF and the port budgets taken from the built
tree. The slack figures in the grade's records are taken the same way unless they name
``make worst-paths``.
