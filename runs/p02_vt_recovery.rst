p02: threshold voltage recovery after routing, release 1.4's layout
===================================================================

Change
------

p02 is p01 with one more step in the flow's final stage: every cell that repair made SLVT or
LVT goes back one step (SLVT to LVT, then LVT to RVT) where the flow's worst setup slack stays
at 15 ps or more (flow/vt_recovery.tcl, ``VT_RECOVERY_MARGIN`` in flow/lp_1200.mk). The script
extracts the routed wires, ranks the candidates by the setup slack at their outputs, swaps them
in batches of up to 512 with the timing updated after each, and undoes and halves a batch that
takes the worst slack below the margin. Clock tree cells, clock gates, registers and kept cells
are left alone. The variants share footprint and pins, so no wire moves.

p02 was built at commit 3751a87 from p01's routed database (the stages up to routing are p01's,
keyed on the same inputs), and ``make signoff`` rebuilds it from the RTL with four threads to
the same final DEF (runs/release_defs.sha256). The swap took under a minute:

.. code-block:: text

   threshold recovery: worst setup slack 18.4 ps before, margin 15 ps
   threshold recovery: 5521 of 5709 candidates from SL to L, worst setup slack 15.1 ps
   threshold recovery: 6047 of 7921 candidates from L to R, worst setup slack 15.0 ps

Results
-------

.. list-table:: p01 against p02
   :header-rows: 1

   * - Figure
     - p01
     - p02
   * - SLVT, LVT, RVT cells (of 53,362)
     - 6,013, 6,513, 40,836
     - 492, 5,987, 46,883
   * - Power at the workload (sign-off, TT)
     - 40.55 mW
     - 40.31 mW
   * - Cell leakage at TT, at SS 100 C (the power split with each corner's Liberty)
     - 0.085 mW, not run
     - 0.021 mW, 0.195 mW
   * - Worst setup at SS, func / half / shift
     - +19.4 / +18.5 / +594.4 ps
     - +11.5 / +10.6 / +594.4 ps
   * - Worst hold at FF, every mode
     - +7.5 ps
     - +7.5 ps

Release 1.3's cells leak 0.082 mW at TT and 0.557 mW at SS (0.418 mW of it in its 5,642 SLVT
cells), and the SRAMs' stand-in Liberty adds 1.55 mW at both. The power by group of p02 is p01's
but for the logic (3.41 against 3.58 mW) and the repair buffers (1.85 against 1.92 mW).

Sign-off
--------

s19w is the whole sign-off of p02 in the working tree (``signoff run
signoff/shimmy_ilv_1200_lp.toml -j 6``, started at commit 3751a87 with lp/tb.patch as committed
in e3ef133). s19r is the same run with ``--record`` at commit 1075a45, whose figures are the
low-power layout's rows in runs/signoff.csv.

.. list-table:: Sign-off slack of p02 (s19w, worst per mode and corner, ps, SS / TT / FF)
   :header-rows: 1

   * - Check
     - func
     - half
     - shift
   * - Setup
     - +11.5 / +112.1 / +164.7
     - +10.6 / +112.1 / +164.3
     - +594.4 / +676.8 / +721.3
   * - Hold
     - +24.3 / +14.6 / +7.5
     - +24.3 / +14.6 / +7.5
     - +24.3 / +14.6 / +7.5

s19w passed 29 checks and failed one, the record, because runs/signoff.csv had no row for the
new configuration yet; s19r then wrote them. The worst setup paths at SS run from
``mem_rsp_data`` into the return buffer entries (+10.6 ps in half, +11.5 ps in func), whose hold
buffers for the 25 ps margin at the channel returns also delay them. The worst hold path at FF
runs from a tag register to a data register of a region return buffer (a scan link). Sign-off's
rtl check noted that 4,040 of its 30,108 compare points, the gated request queue registers, rest
on 20,000 random cycles rather than a proof.

The project's own checks (``make lp-checks`` at 1075a45) all
passed: equivalence of the final netlist, reset, clamp and power-aware clamp simulations, scan
shift through 16 chains of 42 to 702 flip-flops (9,226), the boundary, cells (SLVT 0.9%), clock
skew (62 ps on ``clk_always_on`` and 71 ps on ``clk_region`` at SS, against 54 and 63 ps on 1.3),
the clamp register and clamp window checks on the RTL and the final netlist, and the stacked
slices. The first run of those checks failed in the clamp simulation, because 15 clamps had
their inputs swapped by repair (review row L-1), and passed once the checks found the data pins
by their connections.

The hand-off views meet every port budget without drivers (``make lp-port-budgets``): the
tightest groups are ``load_ready`` setup +25.4 ps, ``mem_rsp_data`` setup +25.6 ps and hold
+49.0 ps, and ``req_addr`` hold +20.1 ps at SS, where 1.3's views missed ``mem_rsp_data`` hold by
10.5 ps. The drop is 1.05 / 1.45 / 1.07% at 1.64 mW per SRAM and 2.10 / 0.50 / 2.34% at the
SRAMs' Liberty power (``make lp-ir``), and 1.48 / 0.40 / 1.45% in sign-off.

What failed or was not checked
------------------------------

The threshold recovery judges setup by the flow's constraints, which time scan ports at the
functional period, so it kept more LVT cells than sign-off would need. It does not look at hold,
since slower cells only add hold margin off the clock tree. The clock tree and hold buffer counts
of p01 stand (review row P-2).
