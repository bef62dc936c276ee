g03 and g04: useful skew on the queues' output stage
====================================================

Change
------

r22's record names two ways to give the worst path more time: the ready input as the last
select of the pop logic, and a later clock for the queues' output entries, which drive only
the channel port's row and tag outputs (124 to 144 ps of slack at 909 ps) and the entry below
them. g03 and g04 try the second at 833 ps on g02's settings. After the tree is built, one
BUFx4 is put between each leaf net and the output-stage registers that it clocks
(flow/useful_skew.tcl, registers named by ``USEFUL_SKEW_REGISTERS``): in g03 the output entries
(``u_queue.out_entry*``, 984 registers on 60 buffers), in g04 the whole output stage with its
valid bits (``u_queue.out_*``, 1,008 registers on 72 buffers). The repair then runs as before.

Results
-------

.. list-table:: Routed, the flow's SPEF (ps)
   :header-rows: 1

   * - Figure
     - g02
     - g03
     - g04
   * - Worst setup, func at SS, one session with both corners
     - +31.5
     - +17.3
     - +15.8
   * - Worst setup at SS, the flow's final report
     - +32.1
     - +22.3
     - +17.8
   * - Worst hold at FF
     - +7.6
     - +8.2
     - +8.0
   * - Hold buffers
     - 3,085
     - 3,500
     - 3,267

``make worst-paths`` on g03 (func at SS): +18.6 ps from ``mem_req_ready[4]`` to ``out_entry0[38]``
of region bank 0, the capture clock now 2.6 ps after the reference pin. In g03 the worst path
moved to the valid bits of the same stage (``out_valid2`` of region bank 2, one session with
both corners), which g03 left unskewed, and g04 skewed them too.

What failed
-----------

Neither run gained. The ready input's short path into the same registers is their hold path at
FF, so every picosecond of later clock there is a picosecond of hold buffer on the ready net,
which the setup path at SS then pays again. The hold buffers rose by 415 in g03 and 182 in g04,
and the worst setup slack fell by 14 and 16 ps. Both settings were dropped. flow/useful_skew.tcl
stays as an option of the layout for these records and is unused by the grade's settings.
