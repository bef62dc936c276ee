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

A whole sign-off run on g05 (build/signoff/g1200_g05) is recorded in
runs/s16_signoff_1200.rst. g05 is the grade's layout, and flow/grade_1200.mk holds its settings.
