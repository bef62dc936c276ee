q05_eco3: ECO 3, the register port's access hold on release 1.5's routed layout
==============================================================================

A register reset that fell within two to three core cycles after the port forwarded an access
let the core take ``reg_write``, ``reg_addr`` and ``reg_wdata`` after the master had changed
them, so a cut DROPPED clear or BIST start could run as a write of CTRL and switch the mode.
Release 1.6 mends it in the register port (eco/eco3/rtl.patch): the port loads write, address and
the written bit into ``reg_clk`` registers at the edge that raises its request, and the core's
access capture reads them instead of the ports. ``make eco3`` builds it as a functional ECO on
q05's routed database, with flow/functional_eco.tcl as ECO 1 used it, and the flow's final stage
runs without threshold recovery so that no cell of q05 changes.

First ECO (e31)
---------------

The first build stopped twice before the cones went in:

.. code-block:: text

   Error: functional_eco.tcl, 172 leaf u_rst_reg.u_rst_inv of net _08557_ is not in the layout
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net reg_req

The port's reset inverter, which the hold's load condition read, is one of a pair that q05's
flow took out, so scripts/eco_cones.py now takes q05's cell names and walks through a kept kit
cell that the layout no longer has. q05 holds every port net dont_touch with its buffer at the
pin, so a cone now reads that buffer's output. With both, the ECO added 8 flip-flops (stitched into
chain 15 on ``reg_clk``), 39 cone cells with the reset inverter and 8 hold buffers, removed the
11 gates of the old capture, and moved or resized no start cell. Detailed routing of the 30
touched nets ended with 0 violations. Its sign-off (``--only`` nothing left out, 53 minutes at
eight threads) passed every check but the record, and ``make eco3-checks`` passed every own
check, the equivalence of the final netlist with the patched RTL among them. The same script
with its defaults rebuilt ECO 1 to release 1.1's DEF byte for byte.

Review and second ECO (e32)
---------------------------

An independent review of e31 (rows H-1 to H-6) timed the port on e31 and q05. Two faults were
in the hold itself. The reset reached the request flip-flop in 303 to 354 ps and the hold in
348 to 446 ps at SS, so the request could rise while the hold kept the previous access (H-1),
and the hold's paths into the core kept the port's 10 ns bound although they switch with the
request and the core can take them two core periods and 0.2 ns later (H-3). The reset is now out
of the load condition, and constraints/lp2_1200_eco3 bounds those paths to one core period. The
review also corrected the documents' rule for the master of releases 1.0 to 1.5 (H-4) and the
testbench case (H-5).

e32 is the release. Its ECO summary (build/flow/q05_eco3/eco3/summary.txt):

.. code-block:: text

   fill cells taken out: 55248
   cells removed: 11
   ungated leaves of reg_clk: 6
   always-on chain flip-flops on ungated reg_clk: 36
   scan: u_reg_port, 8 flip-flops inserted ahead of u_reg_port.reg_rdata\[9\]$_SDFFE_PP0P_
   start cells moved by placement: 0
   hold buffers added: 8
   fill restored: 55180, given way to new cells: 68
   nets whose wires were taken up: 29 of 85 touched
   new cells: 56 (8 flip-flops, 40 cone cells, 8 hold buffers)
   start cells resized: 0

The hold repair reported 349 endpoints below its 15 ps margin on placement parasitics, all on
paths of q05 that the script holds, and sign-off's hold on the routed ECO is q05's. The new
cells sit beside the register port pins on the west edge (doc/images/layout_eco3.png).

Sign-off with ``--record`` on e32 (every check but the exception audit, which e31 ran on the same
cells, 52 minutes at eight threads beside other runs):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 246 s
           note: placement: frozen.except allows 11 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  slack        66 of 66 items passed, 559 s
   PASS  gatesim      24 of 24 items passed, 1439 s
   PASS  mutants      2 of 2 items passed, 1558 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The hold registers' paths into the core have +611 ps at SS against their 833 ps bound.

.. list-table:: Release 1.5 (s20r on q05) against release 1.6 (e32 on q05_eco3)
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - Setup slack SS / TT / FF, func (ps)
     - +29.7 / +125.3 / +174.8
     - +29.7 / +126.5 / +174.8
   * - Setup slack SS / TT / FF, half (ps)
     - +30.9 / +125.8 / +174.9
     - +29.7 / +125.8 / +174.6
   * - Setup slack SS / TT / FF, shift (ps)
     - +588.1 / +670.8 / +717.9
     - +588.6 / +671.1 / +718.1
   * - Hold slack SS / TT / FF, every mode (ps)
     - +26.3 / +15.8 / +8.8
     - +26.3 / +15.8 / +8.8
   * - Power at the workload (mW)
     - 38.91
     - 38.91
   * - Standard cell area (um2), SLVT cells
     - 7,163.2, 1,534
     - 7,169.0, 1,534
   * - Hold buffers (own clock tree report)
     - 3,264
     - 3,272
   * - Scan chain 15 on ``reg_clk``
     - 42 flip-flops
     - 50 flip-flops (9,234 scan flip-flops in all)

Own checks and drop
-------------------

``make eco3-checks`` on e32 passed every check: floorplan (56.1%), pin order, equivalence of the
final netlist with the patched RTL (exit 0), reset X, clamp simulation and its power-aware run on
the ECO's own supply netlist, the netlist UPF, scan shift through all 16 chains, boundary (1,072
clamped nets), cells, clock skew (``reg_clk`` 7 ps at SS), the clamp register's multicycle and
window checks on RTL and netlist, and the stacked-slice trace and seam DRC. On e31,
``make eco3-ir`` gave 0.99 / 1.46 / 1.15% at 1.64 mW per SRAM and 2.05 / 0.46 / 2.29% at the
SRAMs' Liberty power on VDD / VDD_SW / VSS, ``make eco3-port-budgets`` met every group at SS, TT
and FF (at FF ``req_addr`` hold +10.3 ps, ``mem_rsp_data`` +10.5 ps), and ``make
eco3-clock-tree`` counted 473 clock and 3,272 hold buffers. ``make eco3-cases`` failed the
bench on release 1.5's RTL with the new case, as it must.

Not run on e32 in the working tree: the exception audit, the drop, the port budgets and the
clock tree report, which ran on e31; the clean-clone ``make signoff`` runs them all on e32.

The row of runs/runs.csv gives sign-off's worst setup and hold for the ECO, which has no flow
timing of its own, and q05's area and cell count from the flow with the ECO's 56 cells added and
11 removed.

Clean clone (s22)
-----------------

``make signoff`` in a clean clone of commit e72d10d took 138 minutes. 1.1 and 1.3 gave SIGNOFF
PASS with 30 checks each. On 1.6 every check passed, the exception audit included, but the
record:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, multicycles
   SIGNOFF FAIL shimmy_ilv_1200_lp2_eco3 (not signed off): 29 passed; failed: record

The recording run e32r had left the exception audit out to save its 50 minutes, so its figures
were never written. s22's own values are 18 exceptions, 1,682 excepted endpoints, 3 multicycles
and 10.833 ns of largest maximum delay. The fix is a recording run of that audit alone
(``--only exceptions --record``) and a whole run after it. Every own check, both drops at the
two SRAM powers, the port budgets at SS, TT and FF and the power split passed on 1.6 in s22, and
the ECO's DEF built at four threads there equals the one built at eight in the working tree.
The CI rehearsal ci23 (commit 7a13713) passed 13 of 13 steps in 24.9 minutes beside s22.

Recording the exception audit (e32x) and the clean clone s23
-------------------------------------------------------------

e32x ran that audit alone with ``--record`` on q05_eco3, rebuilt in the working tree at commit
a5bcb01, in 46 minutes. It wrote the four figures with s22's values (18, 1,682, 3 and
10.833 ns), committed at ec7a761. ``make signoff`` in a clean clone of ec7a761 (s23, 95 minutes)
then gave SIGNOFF PASS on all three current releases, 1.6 with its record passing on 23 of 23
figures, and 0 failed steps. The release run of 1.6 at ec7a761 passed too. Both runs are
recorded in runs/s23_signoff_1600.rst.
