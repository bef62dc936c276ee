g02: SLVT for repair, and the spare cells
=========================================

Change
------

Against g01, g02 lets the flow's repair use SLVT cells beside RVT and LVT
(``ASAP7_USE_VT = RVT LVT SLVT`` in flow/grade_1200.mk; synthesis keeps RVT and LVT), and places
the 40 spare cell groups after the scan stitch (flow/spare_cells.tcl). The spares take 480 cells
(440 and one tie cell a group) and about 66 um2.

Results
-------

.. list-table:: g01 against g02, routed, the flow's SPEF (ps)
   :header-rows: 1

   * - Figure
     - g01
     - g02
   * - Worst setup, func at SS (``make worst-paths``)
     - +7.7
     - +34.8
   * - Worst setup at SS, the flow's final report
     - +4.0
     - +32.1
   * - Worst hold at FF
     - +7.6
     - +7.6
   * - SLVT cells
     - 0
     - 5,000 (9.6%)
   * - Hold buffers
     - 2,686
     - 3,085
   * - Cells (without fill, with taps)
     - 56,362
     - 57,111

The worst setup path is still a channel's ready into a queue's output stage
(``mem_req_ready[2]`` to ``out_entry1[40]`` of bank 2, capture clock 47 ps ahead of the reference
pin), now 27 ps faster, most of it in SLVT cells on the pop logic.

What failed
-----------

A whole sign-off run on g02 (``signoff run signoff/shimmy_ilv_1200.toml``, output
build/signoff/g1200_g02) passed slack in all 66 items, and every other check that it finished,
but two. It was stopped in its exception, clock and constraint audits once g05 had replaced g02,
so those were not judged on g02.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 108 s
           fail undriven: 80 undriven nets and pins not listed under [[allow]] what = "undriven":
           u_banks_sw.u_spares.g24_sdfh0.CLK, u_banks_sw.u_spares.g24_sdfh1.CLK, ... and 75 more
   FAIL  electrical   18 of 19 items passed, 829 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mem_rsp_valid[2]

The spare script tied only the pins of signal type SIGNAL, and a flop's CLK has type CLOCK, so
the spare flops' clocks floated. It now ties both. The repair after the clock tree had folded
the input buffer of ``mem_rsp_valid[2]`` into the logic behind it (the net went from a buffer at
placement to ``remap8060`` after the tree). g05 keeps the nets between ports and their buffers
through that repair (runs/g05_port_nets.rst).
