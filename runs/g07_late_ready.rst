g07: the channels' ready as the pop logic's last select
=======================================================

Change
------

The other way that r22's record names is to make the ready input the last select of the pop
logic, so that both next values of the output stage come from registered state. The RTL is
frozen for the grade, so g07 asks the implementation for it instead. The grade's flow
constraints alone time ``mem_req_ready`` 100 ps after its 450 ps budget (``set_input_delay
-max 550``), so that synthesis and repair put it as late in the cone as they can. The mode
constraints that sign-off reads keep 450 ps. The run used a scratch copy of the grade's
constraints folder, which was not committed.

Results
-------

Against the grade's real constraints (one session with both corners on the flow's SPEF):

.. list-table:: Routed (ps)
   :header-rows: 1

   * - Figure
     - g05
     - g07
   * - Worst setup, func at SS
     - +23.3
     - +2.4
   * - Worst hold at FF
     - +7.9
     - +4.2
   * - Slack of the worst ready path into the queues' output stage
     - +23.3
     - above +11.7 (not among the four worst endpoints)

The ready paths left the top of the list, but synthesis of the whole netlist shifted with the
changed constraint, and the reorder buffer's ``outstanding`` counters became the worst paths
(``g_rob[3].u_rob.outstanding[7]`` at +2.4 ps and ``[6]`` at +8.4 ps), with the channel output
``mem_req_valid[1]`` next at +10.7 ps. The flow's report against its own over-constrained file gave -20.2 ps.

What failed
-----------

The over-constraint moves synthesis as a whole, which had met 833 ps on those counters by a few
picoseconds only, so the gain on one cone was lost on another. The setting was dropped.
