Where the power of releases 1.0 and 1.3 goes
=============================================

What ran
--------

Release 1.4 must draw at most 45.0 mW at the strided workload at 1.2 GHz, where release 1.3
draws 49.13 mW. Before choosing what to change, we split both figures. ``signoff run ... --only
power`` ran on r22 (release 1.0, ``signoff/shimmy_ilv.toml``) and on g05_eco2 (release 1.3,
``signoff/shimmy_ilv_1200_eco2.toml``), both rebuilt at commit f88a5ee, with four threads. The
power split (``scripts/power_split.tcl``, ``make lp-power POWER_SIGNOFF=...``) then read the
same netlist, parasitics, libraries and activity as each of those runs, and its total equals
sign-off's figure.

The split charges each cell to a group by kind, and each cell to the first level of the
hierarchy, where repair and hold buffers take the unit of the cell that drives them. The
registers' clock pin share comes from registers whose data and output pins are quiet in the
window. They draw internal power only at the clock pin, which gives each cell's energy per
clock transition, and every register is charged at its own clock pin's rate. Registers are also
grouped by RTL name with the share of cycles in which their output keeps its value.

Results
-------

.. list-table:: Power at the workload by group (mW, sign-off's activity at TT)
   :header-rows: 1

   * - Group
     - r22, 1.0 at 1.1 GHz
     - g05_eco2, 1.3 at 1.2 GHz
   * - SRAMs (12, stand-in Liberty, 1.55 mW of it leakage)
     - 20.80
     - 21.64
   * - Registers
     - 13.22
     - 14.40
   * - of which their clock pins
     - 12.11
     - 13.31
   * - Clock tree buffers (382 and 551)
     - 5.60
     - 6.27
   * - Logic
     - 3.36
     - 3.76
   * - Repair buffers
     - 2.19
     - 2.46
   * - Hold buffers (2,884 and 3,156)
     - 0.43
     - 0.49
   * - Clock gates (25)
     - 0.11
     - 0.12
   * - All
     - 45.71
     - 49.13

Everything but the SRAMs' leakage scales with the clock, and 45.71 x 1.2 / 1.1 is 49.9 mW, so
the grade's rise is the frequency and not its layout. The 5,642 SLVT cells of g05 draw 2.12 mW
in all, but only 0.07 mW of it is leakage at TT. Clock tree, hold buffers and SLVT together
are about 9% of the figure.

The registers' clock pins are the largest part that logic can change: 13.31 mW, 1.44 uW a
flip-flop, taken in every cycle whether the register loads or not. Most registers hold:

.. list-table:: Register groups of 1.3 that hold, at the workload
   :header-rows: 1

   * - Registers
     - Flip-flops
     - mW
     - Cycles holding
   * - Request lane queue entries 0 and 1 (row and slot)
     - 2,496
     - 3.56
     - 91 to 99.9%
   * - Return buffer entries (data and tag)
     - 1,752
     - 2.56
     - 94%
   * - Bank output entries 0 to 2
     - 984
     - 1.58
     - 72 to 100%
   * - Reorder buffer slot tables
     - 1,024
     - 1.45
     - 99%
   * - Second skid entries
     - 192
     - 0.27
     - 99.9%

These all load through a feedback mux under an enable. The bank arbiters' pipeline (winner and
bus registers, 656 flip-flops, 1.36 mW) and the return crossbar's (568, 1.09 mW) load in every
cycle, valid or not. Their valids are high in 39% (arbiters) and 78% (crossbar) of cycles, and
the arbiters' row registers fall to zero in every cycle without a grant, so their data toggles
while the valid is low. The reorder buffer output registers (512, 0.88 mW) drive
``load_data``.

By unit, the reorder buffer lanes with their SRAMs take 23.98 mW of 1.3's figure, the clock
tree (charged to the top) 5.97 mW and the request lanes 4.91 mW.

Levers chosen
-------------

* Clock gating of the five holding groups above, each gate's enable a superset of its group's
  load condition from registers, so that every register keeps exactly 1.3's values. At 1.44 uW
  a flip-flop and the hold shares above, this is worth about 8 mW before the gates' own cost.
* No data gating. Holding the arbiters' and crossbar's data on a low valid would save up to
  about 0.8 mW by the figures above, but would change those registers in idle cycles, and the
  clock gating alone reaches the goal (runs/p01_clock_gating.rst).
* Threshold voltage recovery after routing, for leakage at SS rather than for the figure at TT.
* The SRAMs (44% of the figure) are accessed only when a port is used, and reducing their
  accesses would change the reorder buffer's cycles, so they stay as they are.

Not run: the split on r22_eco1 (release 1.1) and g05 (release 1.2), whose figures differ from
r22's and g05_eco2's by the ECOs' few cells.
