=============================
Shimmy-ILV integration notes
=============================

The slice is a hard block of 179.28 x 112.0 um that the chip stacks sixteen
times in a column, each copy abutting the next on its north and south edges.
The vector unit connects on the west edge and the eight memory channel
controllers on the east edge. Banks 4 to 7 run from their own rail, VDD_SW,
which the board switches off in the half-memory configuration. These notes
list what the chip and the board must do for the slice to behave as the
Shimmy-ILV interface specification says.

What the chip provides
======================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Requirement
   * - Supplies
     - VDD (always on), VDD_SW (banks 4 to 7) and VSS, each at 0.7 V
       nominal. The block has no power switch and no power-good input.
       The board switches VDD_SW as given under Switching the region.
   * - Bumps
     - A 40 um grid of 16 um pads above the block, as given under Stacking
       and bumps below. The block's IR-drop limit is its own share, and the
       drop in the chip's grid above it adds to it.
   * - ``clk``
     - 1.1 GHz (909 ps) in functional use, 100 MHz in scan shift. It may
       stop between edges at any time but during a register reset (see
       Known limits). The slice holds its state and resumes where it
       stopped, and a register access waits for it.
   * - ``reg_clk``
     - 100 MHz, with no phase relation to ``clk``. It may run at any time.
       It may also stay stopped from power-up with ``reg_rst_n`` asserted.
       The core then runs in four-bank mode and takes no register access.
       In scan test it shifts chain 15.
   * - Resets
     - ``rst_n`` and ``reg_rst_n`` may assert at any time. Once low,
       ``rst_n`` stays low for at least one ``clk`` period. ``clk`` must run
       for at least four edges after ``rst_n`` rises, and ``reg_clk`` for
       four after ``reg_rst_n`` rises, for the logic to leave reset. While a
       clock is stopped, its ports are already closed by the reset but the
       state is reset only once the clock runs.
   * - Test controls
     - ``test_mode`` and ``scan_en`` held at 0 in functional use.
       ``scan_en`` forces the clamps open, so it must stay at 0 whenever
       VDD_SW is off.
   * - Abutment
     - Slices stack north to south at a pitch of exactly 112.0 um, the
       block's height, with no gap. The north and south edges carry no
       signal pins, only the supply straps that continue into the next
       slice.

Port budgets
============

The block was timed with the delays below outside it. Each delay counts from
the mean clock arrival at the block's own registers, which the mode
constraints name as a reference pin, so the clock insertion delay inside the
block is not part of the budget. Every minimum input and output delay is 0.
The Shimmy-ILV specification, section Timing budget, derives the time left
inside the block from these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input and output delay
     - Share of the period
   * - ``req_valid``, ``req_addr``, ``load_ready`` in, ``req_ready``,
       ``load_valid``, ``load_data`` out
     - clk
     - 360 ps
     - 39.6% of 909 ps
   * - ``mem_req_ready``, ``mem_rsp_valid``, ``mem_rsp_data``,
       ``mem_rsp_tag`` in, ``mem_req_valid``, ``mem_req_row``,
       ``mem_req_tag``, ``mem_rsp_ready`` out
     - clk
     - 450 ps
     - 49.5% of 909 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - reg_clk
     - 4 ns
     - 40% of 10 ns
   * - ``rst_n``
     -
     - At most 909 ps from the port through the synchronizer to every
       port gate, no hold check
     - one core period
   * - ``reg_rst_n``
     -
     - At most 10 ns, no hold check
     - one reg_clk period
   * - ``scan_in``, ``scan_out`` in the functional modes
     -
     - No budget, at most 909 ps inside the block
     -
   * - ``test_mode``, ``scan_en`` in the functional modes
     -
     - Held at 0
     -
   * - Every port in scan shift, resets included
     - clk, or reg_clk for the register port and chain 15
     - 4 ns
     - 40% of 10 ns

The constraints also assume the drivers and loads below. The hand-off Liberty
models and mode constraints leave the driving cells out, because the parent's
own drivers take their place.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Assumed
   * - ``clk``, ``reg_clk``
     - Driven by a BUFx4_ASAP7_75t_R
   * - Every other input
     - Driven by a BUFx2_ASAP7_75t_R
   * - Every output
     - 5 fF of load

Reset contract
==============

A core reset drops every load that the slice has outstanding, and its slots
restart at 0 afterwards. All 512 tags can be in flight, so the slice cannot
tell a return meant for a load from before the reset from one meant for a new
load with the same tag. The parties around it therefore reset together.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Party
     - On ``rst_n``
   * - Channel controllers 0 to 7
     - Reset with ``rst_n``. Every request taken before the reset is
       forgotten, and its tag is never returned after the reset.
   * - Vector unit
     - Reset with ``rst_n``. No load data is expected for requests made
       before the reset, and the lanes start afresh.
   * - Register master
     - Not reset. An access cut off by the core reset is performed once,
       after the reset, with a longer acknowledge time. A write of eight
       banks cut off that way switches again. An access acknowledged within
       two ``reg_clk`` cycles and one ``clk`` cycle after ``rst_n`` falls
       may instead have run before the reset and been undone by it, so the
       master reads STATUS after a core reset. After any other core reset
       the slice is in four-bank mode, so software that wants eight banks
       writes CTRL again.

A register reset alone touches only the register port. The master that
issues ``reg_rst_n`` discards the access it had in flight, reads back any
register it needs, and starts afresh. Its outputs keep the port's input
timing while its own reset asserts, as at any other time: they change only
within 4 ns after a ``reg_clk`` edge. From release 1.6 the port holds the
access it has forwarded, so an access cut off by the reset takes effect as it
was issued or not at all, whatever the master drives once ``reg_req`` is low.
Releases 1.0 to 1.5 take the access from ``reg_write``, ``reg_addr`` and
``reg_wdata`` two to three ``clk`` cycles after the port forwards it. A master
whose own reset changes them as it drops ``reg_req`` can then have another
access performed, such as a write of CTRL that switches the mode. With those
releases the master keeps the three unchanged for one ``reg_clk`` period
after ``reg_rst_n`` falls.

A core reset closes the clamps at the first ``clk`` edge while ``rst_n`` is
low, stops the region's clock and holds the region in reset, whatever the
state of VDD_SW. The clamp register resets synchronously, so its state is
unknown after the chip powers up until ``clk`` has run during ``rst_n``.

Channel controllers
===================

Each channel controller returns each tag exactly once, on the channel that
issued it, with the word stored at the requested row. The slice accepts any
order. A controller never returns a tag that it does not owe.

The slice can detect a return of a tag that it does not owe only while the
tag's slot is free or already holds data. It then drops the return and counts
it in the DROPPED register; from release 1.1, DROP_TAG holds the tag of the
first such return since DROPPED was cleared. Once the lane has given that slot to a new load,
the slice takes such a return as the new load's data and delivers it, and the
new load's own return is normally dropped later in its place. Under sustained
traffic a lane reuses each slot after 128 loads, so DROPPED shows that the
contract was broken, never that it was kept. This is a limit of the slice,
because all 512 tags are in use and no spare bit can tell the two returns
apart.

The rule matters most on channels 4 to 7 while the mode changes. The clamp
register's paths through the clamps and the return crossbar are timed over
two cycles, on the ground that every output of the region is idle in the cycle
before and the cycle after each change of the clamps. The slice delivers
every outstanding load before it changes them, so a controller that keeps the
rule has nothing to return then. In releases 1.0 to 1.2, a return of a tag it
does not owe, taken in that window (the region's return buffer still takes
one in the cycle after the clamps close, while the port shows the ready
clamped), would cross the clamps while they switch, on a path that is not
timed for it. Release 1.3 keeps the window free itself: ``mem_rsp_ready`` of
channels 4 to 7 goes low after the drain and the clamps wait until the region's
return entries are empty (the interface specification, Mode changes). The
clamp multicycle check runs the RTL and the final netlist through switches,
BIST runs and unowed returns outside switches, and its window variant also
with unowed returns around every change. Both fail if a region output is
active in the window. The variant fails on 1.2 and passes on 1.3.

Switching the region
====================

Power-down
----------

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - Step
     - By
     - Action
   * - 1
     - Software
     - Write CTRL = 0 and wait for the acknowledge. The slice stops taking
       loads, delivers every outstanding one, closes the clamps, stops the
       region's clock and holds the region in reset.
   * - 2
     - Software
     - Read STATUS and check EIGHT_BANKS = 0, CLAMPS_CLOSED = 1 and
       REGION_CLOCK_ON = 0.
   * - 3
     - Board
     - Power down channel controllers 4 to 7 and their memory stacks. Their
       outputs into the slice (``mem_req_ready``, ``mem_rsp_*`` of channels 4
       to 7) must be driven to 0, not left floating, because the slice's
       input buffers in the always-on strip receive them.
   * - 4
     - Board
     - Remove VDD_SW.

Power-up
--------

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - Step
     - By
     - Action
   * - 1
     - Board
     - Restore VDD_SW and wait until it is within its tolerance.
   * - 2
     - Board
     - Power up and reset channel controllers 4 to 7, with
       ``mem_rsp_valid`` low.
   * - 3
     - Software
     - Write CTRL = 1 and wait for the acknowledge. The slice delivers every
       outstanding load, wakes the region under reset, opens the
       clamps and switches the hash to eight banks.
   * - 4
     - Software
     - Read STATUS and check EIGHT_BANKS = 1, CLAMPS_CLOSED = 0 and
       REGION_CLOCK_ON = 1.
   * - 5
     - Software
     - If the region's SRAMs are to be tested, run BIST as described under
       Memory BIST and expect BIST_PASS = 0xFFF.

CTRL must never be written to eight banks while VDD_SW is off, and VDD_SW
must never be removed while the clamps are open. The slice cannot detect
either. The clamps would then pass the outputs of unpowered logic, so
channels 4 to 7 and the return path would carry unknown values.

Clamp timing
------------

A write that changes CTRL runs a fixed sequence in the core. The slice stops
taking requests, waits three cycles for a request taken just before that to
reach its lane, and then waits until every request lane is empty and every
reorder buffer has delivered its loads. The table counts ``clk`` edges from
the edge *n* at which that drain is seen complete. *C* and *O* are the edges
at which the clamps close and open, as in the interface specification, Mode
changes.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Edge
     - To four banks (power-down)
     - To eight banks (power-up)
   * - *n*
     - Clamps close (1.0 to 1.2). From 1.3, returns of channels 4 to 7 held
       off from here, and the clamps close at *n* + 3 or later
     - Region clock enabled, region reset held
   * - *n* + 1
     - Region clock stopped, region reset asserted, hash on four banks
       (from 1.3, one edge after the clamps close)
     - First of 16 edges that the region sees in reset
   * - *n* + 2
     - Core accepts again and raises its acknowledge (from 1.3, two edges
       after the clamps close). The first request is taken at *C* + 4
     -
   * - *n* + 16
     -
     - Region reset released, clamps open and hash on eight banks, all at
       this edge
   * - *n* + 17
     -
     - Core accepts again and raises its acknowledge. The first request is
       taken at *O* + 3

The credits of banks 4 to 7 are held full while the region is in reset. The
acknowledge then crosses into the ``reg_clk`` domain through a two-flop
synchronizer, so the master sees it a few ``reg_clk`` cycles later.

The power-aware clamp simulation (``make check-clamp-power``) runs the hand-off
netlist with supply pins through this sequence, on cell models whose outputs
go unknown without supply. With VDD_SW off, all 1,072 clamp inputs are unknown
while every always-on flip-flop and every output stays known. After steps 1
to 5 of the power-up, BIST reads BIST_PASS = 0xFFF and eight-bank traffic runs
clean. It passes on the views of run r21.

Stacking and bumps
==================

The block's power pins are groups of M9 straps, one group under each bump
column. The chip's bump grid must meet these conditions, which the drop
analysis of the block assumes.

* Bump columns lie at a 40 um pitch, centred at the x positions below from
  the die's west edge. Each pad is 16 um wide and feeds a net only where it
  lies wholly on that net's straps (six straps of 1.8 um at a 2.8 um pitch,
  15.8 um in all).
* Slices stack at 112.0 um, and the bottom slice's bump rows fall at its south
  edge or a multiple of 8 um above it.
* The supply column over the region carries VDD_SW from 55.62 to 109.62 um
  and VDD from the south edge to 54.62 um. A VDD_SW bump needs its centre at
  least 8 um inside the VDD_SW span (63.62 to 101.62 um). A pad across the
  end of the VDD_SW straps, or across the gap below them, must be left
  unconnected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Column (um)
     - Net
   * - 11.2
     - VSS
   * - 51.2
     - VDD
   * - 91.2
     - VSS
   * - 131.2
     - VDD below the region, VDD_SW over it
   * - 171.2
     - VSS (five straps)

Three more VDD straps on M9 cross the region between x 154.9 and 162.3 um to
feed the always-on strip at the east edge. They take no bump, but they run the
full height and meet the same straps of the slices above and below, which are
VDD there too, so the LEF abstract lists them as VDD pins. The VDD_SW straps
stop 2.38 um inside the north edge, so VDD_SW touches neither edge and is
pinned only over the region. The slice seam check of the grid covers these
rules for two abutted slices.
``make check-stack`` also checks the GDS of two slices abutted at 112.0 um. A
trace of the metal stack finds each slice's VDD_SW on a net of its own, and VDD
and VSS joined only where their bump columns and the three VDD straps cross
the seam (26 contacts on M9 on r22). The flow's DRC deck on 5 um each side of
the seam finds only markers that a single slice has as well (on r22, 12,368 in
the window, none new). The deck's latch-up rule reaches 30 um and is judged
only within that window, because the deck on the whole stacked pair had not
ended after 97 minutes, 75 of them in that rule.

Row offsets
-----------

Slice *k*, counted from the bottom of the stack, sees the bump rows at
112 *k* modulo 40 um above its south edge. The sixteen slices therefore share
five row offsets, and each offset holds exactly one row inside the VDD_SW
window, which carries the region's single VDD_SW bump. The table assumes that
the bottom slice's rows fall at its south edge. If they start *r* um higher,
add *r* to every offset, modulo 40 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Slices
     - Row offset (um)
     - VDD_SW bump centre (um)
   * - 0, 5, 10, 15
     - 0
     - 80
   * - 1, 6, 11
     - 32
     - 72
   * - 2, 7, 12
     - 24
     - 64
   * - 3, 8, 13
     - 16
     - 96
   * - 4, 9, 14
     - 8
     - 88

The block's drop analysis covers every offset, and sign-off feeds each net at
its worst one, which is 32 um for VDD and VSS and 24 um for VDD_SW, where its
bump sits lowest in the region. The Power grid document, section Row offsets,
derives the window.

Register file macro
===================

All twelve SRAMs are the kit's 1R1W register file ``fakeregfile_128x64``,
8.36 x 33.6 um, placed R0 with a 2 um halo. The bank queues stand in two rows,
banks 0 to 3 along the core's south edge and banks 4 to 7 along the region's
north edge. The reorder buffer's four stand two by two between the west VSS
and VDD bump columns, lanes 2 and 3 on the north edge and lanes 0 and 1 below
them. The macro is a stand-in with an abstract and a typical timing view only,
so the chip must bring the real memory's layout and views and check them
against what the layout assumed.

Each SRAM port's clock (``wclk``, ``rclk``) passes a clock gate of its own,
enabled only by that port's access, BIST accesses included, and forced on by
``scan_en``. In the layout these gates are ICGx3 cells, each driven from the
net above the leaf of the nearest flip-flop, so the macro is clocked at leaf
level. The macro's clock pins thus see no edge while their port is idle.

The layout's copy of the abstract
---------------------------------

The layout does not read the kit's LEF as it is. ``flow/register_file_lef.tcl``
writes a run-time copy in which the 88 horizontal M4 supply bars (44 on VDD
and 44 on VSS, 0.096 um tall, alternating every 0.384 um) start at x = 0.100
um instead of 0.048 um, so that each spans 0.100 to 8.312 um. In the kit's
abstract the bars start 0.024 um east of the signal pins, which end at
x = 0.024 um, while wide M4 needs 0.072 um of spacing. About two pins in three
could then be reached only with a spacing error, and the router left them
open. At 0.100 um the bars start where the M4 obstruction starts,
0.076 um from the pins.

Nothing else changes. The size, the 210 signal pins and the obstructions
(M1 to M3 over the whole macro, M4 from x = 0.1 to 8.26 um) are the kit's.
The hand-off GDS fills each register file with this copy's shapes, and
sign-off reads the same copy.

What the real memory must meet
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - Stand-in as laid out
     - Check on the real memory
   * - Size
     - 8.36 x 33.6 um, R0
     - The same outline, or a new floorplan
   * - Signal pins
     - 210 on the west edge, on M4, 0.024 um squares centred on the M4
       tracks (0.048 um grid), one pin every third track (0.144 um)
     - Every pin on the west edge on M4 and on the M4 track grid, at no
       closer pitch
   * - Supply pins
     - Horizontal M4 bars across the whole macro, VDD and VSS alternating,
       0.076 um clear of the signal pins
     - M4 bars across the macro that the M5 straps reach. Over the always-on
       macros these are straps of their own (0.312 um at a 1.08 um pitch,
       from 1.5 um inside the pin edge, with full via stacks to M8), and
       over the region's macros the region's straps (0.12 um at 2.7 um).
       Each bar at least 0.072 um from any signal pin.
   * - Obstructions
     - M1 to M4 only
     - Nothing above M4, because M5 carries the supply straps over the macro
       and M6 to M9 route across it
   * - Clock pins
     - ``wclk`` and ``rclk`` about 25 fF each
     - A similar load, for which the ICGx3 gates were chosen
   * - Input timing
     - Setup and hold about 50 ps against the port clock
     - Setup and hold near 50 ps, or the block retimed and its hold
       repaired again with the real views
   * - Read data
     - Valid 218 ps after the ``rclk`` edge of a read and held until the
       next read
     - Held until the next read, because the gated read clock has no edge
       in between
   * - Timing views
     - Typical only, derated by 10% each way
     - SS and FF views, and the block retimed with them
   * - Power
     - Liberty internal power of 1.345 pJ on each edge of each clock pin
     - Power given per clock edge, so that the port clock gates show their
       saving. The drop analysis and sign-off's power rest on this figure.

Scan test
=========

The RTL is scan-ready. The flow swaps every flip-flop for the kit's SDFH scan
flip-flop of the same drive (``flow/scan_swap.tcl``) and stitches 16 chains by
location after the first global placement (``flow/scan_stitch.tcl``). Every
flip-flop is chained except the four of the two reset synchronizers.

.. list-table:: Chains of run r21, 9,186 scan flip-flops
   :header-rows: 1
   :widths: 12 40 14 34

   * - Chains
     - Flip-flops
     - Shift clock
     - Length
   * - 0 to 10
     - Always-on logic of the core domain
     - clk
     - 698 each (0 to 9), 688 (10)
   * - 11 to 14
     - The region, clocked through its clock gate
     - clk
     - 370, 370, 367, 369
   * - 15
     - The register port's ``reg_clk`` domain
     - reg_clk
     - 42

Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. The region's chains
leave through the clamps, and each scan output has a buffer of its own and no
other load. No chain ends on the first stage of a synchronizer, and each ends
on a flip-flop with a synchronous reset, so every scan output is known once a
reset has been clocked in functional mode.

Shift works as follows.

* ``test_mode`` and ``scan_en`` are held at 1 through the shift, and VDD_SW is
  on. ``test_mode`` makes each reset synchronizer follow its reset port, so
  the tester drives ``rst_n`` and ``reg_rst_n`` directly. ``scan_en`` opens
  the clamps, the region's clock gate and every SRAM port clock gate.
* ``clk`` shifts chains 0 to 14 and ``reg_clk`` shifts chain 15, both at
  100 MHz. The shift constraints give every port 4 ns of input and output
  delay on its clock. The longest chain needs 698 shift clocks (6.98 us).
* SDFH has only an inverting output, so every link from QN to the next scan
  input inverts. The flip-flop at position *p*, counted from 0 next to
  ``scan_in``, holds the bit shifted in inverted *p* times, and a chain of odd
  length returns its stream inverted (chains 13 and 14 on r21). The stitch
  writes the order of every chain, with chain, position and instance, to
  ``scan_chains.tsv`` among the run's results.
* SRAM contents do not survive scan, because their port clocks run during
  shift while their enables come from flip-flops in the chains.

``make check-scan-shift`` shifts a random stream through every chain of the
final netlist, with both clocks from one source and both resets high, and
reads it back at the scan outputs. It passes on r21 over 898 shift clocks.
Shift timing is part of sign-off's shift mode. No ATPG was run, so there is
no capture protocol, pattern set or fault coverage, and ``test_mode`` high
with ``scan_en`` low is not a timed mode.

Memory BIST
===========

Memory BIST tests all twelve SRAMs in parallel with March C- (up w0, up r0 w1,
up r1 w0, down r0 w1, down r1 w0, up r0) over all 64 bits of every word.
Software starts it with a write of 1 to BIST (0x01). The slice stops taking
requests, delivers every outstanding load, runs the test and empties the bank
queues, whose words the run overwrote, and only then acknowledges the write.
The run itself takes 10 x 128 = 1,280 core cycles, about 1.2 us at 1.1 GHz,
and the drain before it depends on the loads outstanding. Afterwards
STATUS.BIST_DONE is 1 and BIST_PASS (0x03) holds one bit per SRAM.

.. list-table:: BIST_PASS
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - SRAM
     - Instance
   * - 0 to 3
     - Bank queues 0 to 3
     - ``u_banks_on.g_bank[b].u_bank.u_queue.u_sram``, *b* = 0 to 3
   * - 4 to 7
     - Bank queues 4 to 7, in the region
     - ``u_banks_sw.g_bank[b].u_bank.u_queue.u_sram``, *b* = 0 to 3
   * - 8 to 11
     - Reorder buffers of lanes 0 to 3
     - ``g_rob[l].u_rob.u_sram``, *l* = 0 to 3

A bit is 1 only after a clean run of its SRAM. It is 0 after a core reset,
after a failing run, and for banks 4 to 7 whenever the region is off and
after it wakes until their next clean run, because a clamped region reads 0,
an unclocked collar never sets its bit, and the region's reset clears it. A clean
run therefore reads 0xF0F in four-bank mode and 0xFFF in eight-bank mode, and
the region's SRAMs can be tested only after the power-up sequence. The bank
queues use 41 of the 64 bits, but BIST tests all of them.

Release 1.1: DROP_TAG by ECO
============================

Release 1.1 adds one read-only register, DROP_TAG at address 0x06, which holds
the tag {lane, slot} of the first return dropped since DROPPED was last
cleared or the core reset, with a valid bit that follows DROPPED (see the
register map of the Shimmy-ILV interface specification). Address 0x06 read as
zero before. Every other register, port and timing is as in release 1.0.

The change is an ECO on release 1.0's routed layout r22, so the chip's view of
the slice keeps the same outline, ports, pin shapes and order, bumps, power
grid and region. The ECO layout r22_eco1 adds 212 cells (37 scan flip-flops,
174 gates and one hold buffer), all always-on, and removes 33 gates of the old
read-data cones; no start cell moved or changed size, and 498 nets were routed
again. The clock tree is 1.0's with the 37 new flip-flops on the nearest leaf
buffers of ``clk``. Scan chains 4, 5, 6 and 8 grew to 705, 705, 707 and 712
flip-flops; the others keep their lengths (9,223 scan flip-flops in all), and
the chains' ends and ports are unchanged.

The views of release 1.1 are those of r22_eco1 (``make eco-views``, written
into ``build/eco/views`` with their manifest); ``make views`` still writes
those of release 1.0 from r22. Both layouts are rebuilt by ``make signoff``
from one checkout: the design's sources build r22, and the ECO's patches in
``eco/`` build r22_eco1 on top of it. Take the views of release 1.1 from a
build of commit 52bf432 or later: before it, ``make eco-checks`` wrote the
netlists among the ECO's views again from r22's database (review row E-10).

.. list-table:: Release 1.0 (r22) against 1.1 (r22_eco1), both from the clean-clone sign-off run s13
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, func and half, SS / TT / FF (ps)
     - +30.6 / +152.8 / +217.0
     - +31.0 / +153.0 / +217.2
   * - Setup slack, shift, SS / TT / FF (ps)
     - +678.6 / +756.9 / +800.6
     - +679.3 / +756.7 / +800.3
   * - Hold slack, every mode, SS / TT / FF (ps)
     - +30.4 / +16.9 / +8.0
     - +30.4 / +17.0 / +8.0
   * - Clock arrival at the port registers, SS / TT / FF (ps)
     - 331.6 / 231.0 / 173.7
     - 330.5 / 230.2 / 173.1
   * - Port register skew at SS, clock pin slew at TT (ps)
     - 24.2, 25.9
     - 24.3, 30.9
   * - Power at the workload (mW)
     - 45.7
     - 45.0
   * - Sign-off drop VDD / VDD_SW / VSS
     - 1.44 / 0.65 / 1.39 %
     - 1.40 / 0.64 / 1.35 %
   * - Drop at 1.5 mW per SRAM, worst of five offsets (``make ir``, ``make eco-ir``)
     - 0.97 / 1.40 / 1.03 %
     - 0.97 / 1.40 / 1.03 %

The ECO touches no port's path. ``make port-budgets`` on the views of
r22_eco1 passes every port group at SS, and each group's setup and hold slack
lies within 1.1 ps of release 1.0's in the table of Timing and drop results
(the tightest, ``mem_rsp_data`` hold, 21.7 ps against 22.4 ps).

Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 is a faster bin of the same slice. It has release 1.1's function
exactly (DROP_TAG included) and runs ``clk`` at 833 ps in func and half,
with ``reg_clk`` and scan shift at 100 MHz and every port budget unchanged in
absolute time (west 360 ps, east 450 ps, register port 4 ns). It is a new full
layout, g05, built from the RTL with the grade's constraints
(``constraints/grade_1200``) and layout settings (``flow/grade_1200.mk``),
so its cells, places and clock tree are its own. What the chip sees at the
slice's edge is release 1.0's: the same outline (179.28 x 112.0 um), the same
1,519 signal pins in the same places and order (doc/pin_order.csv), the same
supply straps and bump map, and the same region. Sign-off proves the outline,
ports, pin shapes and pin order equal to release 1.0's (its frozen check
against r22's final DEF), and the supply pins of its LEF are those of 1.0's
byte for byte. The grade drops into the slice column in place of a 1.1 slice,
but the chip must time it with its own views and run its clock at 833 ps.

The grade's layout carries 40 spare cell groups, which 1.0 and 1.1 lack
(see the specification's power intent and test sections for how they are
counted). ``shimmy_ilv_spares.csv`` among the grade's views lists each of the
480 spare cells with its group, cell, place and supply. For a metal-only ECO,
a spare's inputs must first be taken off the group's tie cell (TIELOx1), and
a spare flip-flop that is put to use must be stitched into a scan chain. The 8
groups inside PD_SW run on VDD_SW and serve the region's logic only.

The grade's views are written by ``make grade-views`` into
``build/grade_1200/views``. They are the same set as the block's (see
Hand-off views) plus the spare list, and the mode constraints set the 833 ps
period.

.. list-table:: Release 1.1 (r22_eco1, s13) against 1.2 (g05, s16)
   :header-rows: 1

   * - Figure
     - 1.1 at 909 ps
     - 1.2 at 833 ps
   * - Setup slack, func and half, SS / TT / FF (ps)
     - +31.0 / +153.0 / +217.2
     - +27.9 / +124.6 / +168.5
   * - Setup slack, shift, SS / TT / FF (ps)
     - +679.3 / +756.7 / +800.3
     - +594.9 / +675.1 / +720.3
   * - Hold slack, SS / TT / FF (ps)
     - +30.4 / +17.0 / +8.0 in every mode
     - +12.5 / +10.1 / +8.6 in func and half, +12.5 / +10.1 / +7.5 in shift
   * - Clock arrival at the port registers, SS / TT / FF (ps)
     - 330.5 / 230.2 / 173.1
     - 326.2 / 227.1 / 170.6
   * - Port register skew at SS, clock pin slew at TT (ps)
     - 24.3, 30.9
     - 24.8, 23.1
   * - Placed cells (without taps and fill) and synthesized cells
     - 50,363 and 41,490
     - 51,823 (480 of them spares) and 41,914
   * - SLVT share
     - 0%
     - 5,642 of 51,823 cells, 10.9% (at most 28%)
   * - Power at the workload
     - 45.0 mW
     - 49.1 mW
   * - Drop VDD / VDD_SW / VSS at the specification's SRAM power (``make ir``, ``make grade-ir``)
     - 0.97 / 1.40 / 1.03 % at 1.5 mW per SRAM
     - 1.06 / 1.53 / 1.14 % at 1.64 mW per SRAM
   * - Drop VDD / VDD_SW / VSS at the SRAMs' Liberty power
     - 1.92 / 0.80 / 2.16 %
     - 2.12 / 0.86 / 2.37 %
   * - Strided workload, latency without contention
     - 3.85 loads per cycle, 5 and 4 cycles
     - 3.85 loads per cycle, 5 and 4 cycles of the 833 ps clock

Port budgets on the grade's views (``make grade-port-budgets``, no driving
cells at the ports, SS) are met by every group but one: the hold of
``mem_rsp_data`` into the return buffers misses by 10.6 ps. Sign-off, with the
specification's BUFx2 drivers at the ports, times the same paths at +12.5 ps
at SS and +9.0 ps at FF. The chip's own timing of these inputs, with its
real drivers, decides; a layout with more hold margin on them would close the
gap in the views, and none was run for this release. The tightest other
groups are ``mem_req_ready`` hold (+18.5 ps) and ``mem_rsp_tag`` hold
(+21.2 ps).

So the parent must hold ``mem_rsp_data`` at the slice's pins for at least
the time below after each clock edge. The figures were timed on the grade's
hand-off views of g05 (its netlist, parasitics and func constraints, one
corner a session, TT with the kit's typical cells). With an ideal edge at the pins, that
is a minimum input delay of 10.6 ps at SS, 6.1 ps at TT and 3.2 ps at FF
from the reference register of the grade's mode constraints
(``g_lane[3].u_lane.queue_row0[148]$_DFFE_PP_/CLK``), or the pins' own hold
figure in the Liberty views. A BUFx2_ASAP7_75t_R driver, as the
specification assumes, meets it with a minimum input delay of 0. The
requirement stands for releases 1.2 and 1.3 alike. Release 1.3 is a
metal-only ECO on g05's base layers, so it keeps the cells, places and
clocks of these paths and cannot add hold margin to them.

.. list-table:: Hold at ``mem_rsp_data`` on the grade's views, func mode
   :header-rows: 1

   * - Corner
     - Minimum input delay from the reference register, ideal edge
     - Liberty hold on the worst pin, from ``clk`` at the slice's pin, sharp edges, without the parent's uncertainty
     - Worst slack with a BUFx2_ASAP7_75t_R driver and a minimum input delay of 0
   * - SS
     - 10.6 ps (6 of 512 pins need more than 0)
     - 270.9 ps
     - +16.2 ps (sign-off: +12.5 ps)
   * - TT
     - 6.1 ps (6 of 512 pins)
     - no TT view
     - +12.2 ps
   * - FF
     - 3.2 ps (5 of 512 pins)
     - 140.3 ps
     - +10.1 ps (sign-off: +9.0 ps)

The drop bar is the specification's 3% at 1.25 times the workload's power,
which is 2.4% at the workload's power, with each SRAM at 1.5 mW scaled to
1.2 GHz (1.64 mW). At the SRAMs' Liberty power, which charges each port a
fixed energy per clock edge and so grows with the clock, VSS comes within
0.03 points of the bar. Integration should use the real memory's power
before the bump map is frozen for a 1.2 GHz column.

Release 1.3: ECO 2 on the 1.2 GHz grade
=======================================

Release 1.3 is release 1.2's layout g05 with a metal-only change, so parts can
be made from 1.2's base layers. Every cell keeps its place, orientation and
fill, the 58 cells that the change needs are spare cells that g05 already
holds, and only wires and vias on M1 to M5 differ. The outline, pins, pin
order, bumps and supply straps are 1.2's, and so the chip places and powers
it exactly as a 1.2 slice. Two things change at the ports.

* REVISION at 0x07 reads 0x0000_0001. Releases 1.0 to 1.2 read 0 there, so
  software can tell a 1.3 part from the others.
* The slice itself keeps channels 4 to 7 from taking a return around every
  change of the clamps (the interface specification, Mode changes), so the
  clamp timing no longer rests on the channel controllers. A controller that
  keeps the channel rule sees no change: ``mem_rsp_ready`` of channels 4 to
  7 goes low only after every load of the switch has been delivered, and the
  clamps close three ``clk`` cycles later than in 1.2, so a switch to four
  banks is acknowledged three cycles later.

Everything else is release 1.2's: throughput, latencies, every other register,
the 833 ps clock and the port budgets. The hand-off views are those of 1.2,
written from the ECO's layout, with three more: ``shimmy_ilv_changed_masks.txt``
(the masks that differ from 1.2's GDS: M2 to M5 and V1 to V4),
``shimmy_ilv_scan_chains.csv`` and ``shimmy_ilv_pin_order.csv``.
``shimmy_ilv_spares.csv`` now marks the spares in use. Three spare flip-flops
joined scan chains 4 and 9, so chain 4 is two flip-flops longer and chain 9
one, and the tester's patterns must come from the new chain list. The parent's
hold requirement at ``mem_rsp_data`` (Release 1.2) stands unchanged, because
the ECO cannot touch those cells and clocks.

The layout step and what it changed are described in the document ECO 2:
region return hold-off.

Release 1.4: the low-power layout
=================================

Release 1.4 is a drop-in for release 1.3. It has 1.3's function, REVISION
(0x07 reads 0x0000_0001) included, the same 833 ps clock and port budgets, and
1.0's outline, ports, pin shapes, pin order, supply pins and bump map. It is a
new full layout, so its cells and masks are its own and nothing of 1.3's GDS
is reused. It draws 40.3 mW at the strided workload, where 1.3 draws 49.1 mW,
so the node's power budget is that of release 1.1 at 1.1 GHz (45.0 mW).

The saving comes from 180 clock gates that clock the request queues, the
return buffer entries, the reorder buffer's slot tables and the bank output
registers only in cycles that can load them. Every register takes exactly the
values it takes in 1.3, so nothing changes at the ports. The gates take
``scan_en`` as their test enable, so scan shift clocks every flip-flop as
before, and the chains hold the same 9,226 flip-flops, in a new order that the
chain list view gives.

1.4's views meet every port budget at SS and TT timed without drivers at the
ports, as the parent times them, so the extra hold that 1.2 and 1.3 ask of the
parent at ``mem_rsp_data`` (Release 1.2) does not apply to 1.4 at those
corners. The tightest groups on the views at SS are ``req_addr`` hold
(+20.1 ps), ``load_ready`` setup (+25.4 ps) and ``mem_rsp_data`` setup
(+25.6 ps). At FF, timed later with one corner loaded a session, ``req_addr``
misses hold by 0.2 ps on one path (``req_addr[17]`` into a second skid
register), so at FF the parent must give ``req_addr`` of 1.4 that much hold.

The static drop at 1.4's power is 1.48% on VDD, 0.40% on VDD_SW and 1.45% on
VSS in sign-off, within the block's 2.4% share. The spare groups are those of
1.2 and 1.3, with two more inverters and NOR2 gates in each group beside
``u_csr``, so the spare list view differs from 1.3's.

Release 1.5: the second low-power layout
========================================

Release 1.5 is a drop-in for release 1.4. It has 1.4's function exactly,
REVISION (0x07 reads 0x0000_0001) included, from the same RTL, the same 833 ps
clock, port budgets and corners, and 1.0's outline, ports, pin shapes, pin
order, supply pins and bump map. It is a new full layout, so its cells, scan
chain order, spare list and masks are its own.

Its clock tree runs through the clock gates, which stand in the tree's last two
levels, and its scan chains are regrouped by clock net. That takes the layout
from 1,198 to 473 clock buffers and from 5,658 to 3,264 hold buffers, and its
power from 40.31 to 38.91 mW at the strided workload (layout q05). Its worst
setup at SS is +29.7 ps against 1.4's +11.5 ps, with 25 ps asked.

1.5's views meet every port budget at SS, TT and FF without drivers at the
ports. The tightest hold at FF is ``req_addr`` (+10.3 ps) and ``mem_rsp_data``
(+10.5 ps), so the parent needs to add no hold at any port of 1.5. The spare
groups beside ``u_csr`` and ``u_reg_port`` each hold two more inverters and
NOR2 gates than 1.2's (512 spare cells with their ties).

Release 1.6: ECO 3 on the second low-power layout
=================================================

Release 1.6 is release 1.5's layout q05 with ECO 3, a functional ECO on its
routed database (layout q05_eco3). It is a drop-in for 1.5, with the same
clock, port budgets, corners, outline, ports, pin shapes, pin order, supply
pins and bump map, and the same register map and REVISION. The only change
is in the register port: it loads the write bit, address and written bit of
each access into ``reg_clk`` registers at the edge that raises its request to
the core, and keeps them until it next forwards. The core takes the access
from those registers. A register reset that cuts off an access therefore
never turns it into another one (see Reset contract). Releases 1.1, 1.3 and
1.5 keep their layouts, and with them the older behaviour.

The ECO adds eight scan flip-flops on ``reg_clk``, stitched into chain 15
ahead of the read data register, 39 gates and 8 hold buffers, and removes the
11 gates of the core's old capture. No other cell moved or changed. Every
list that names cells (netlist, scan chain list, UPF) must be taken from
1.6's views.

Hand-off views
==============

``make views`` writes the views of one run's final database into
``build/views``, together with ``MANIFEST.txt``, which names the run, the
database, each file's size and the script that wrote it. The views of one run
must be taken together. Instance and net names, the clock pins that the mode
constraints refer to and the enable nets named in the UPF all belong to that
layout.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File
     - Contents
     - Written by
   * - ``shimmy_ilv.gds``
     - The layout. Each register file cell holds only its LEF abstract
       (outline, pins with labels, obstructions on datatype 4), and the real
       memory's layout must replace it.
     - ``flow/view_gds.py``, from the layout's GDS and the layout's copy of
       the register file LEF
   * - ``shimmy_ilv.lef``
     - Abstract of 179.28 x 112.0 um with 1,519 signal pins on M4 and M6.
       The supply pins are the M9 bump columns and the M9 straps that reach
       the north or south edge, so the three VDD straps across the region are
       VDD pins. VDD_SW touches neither edge.
     - ``flow/view_lef.tcl``
   * - ``shimmy_ilv_slow.lib``, ``shimmy_ilv_fast.lib``
     - Timing models at SS and FF in the functional mode with eight banks,
       each corner in a session of its own. They hold no driving cells and
       leave out the exceptions that name ``-through`` or ``-to`` points.
       Arcs through the register files rest on their typical-only model.
     - ``flow/view_liberty.tcl``, with ``shimmy_ilv.spef``
   * - ``shimmy_ilv.v``
     - Netlist without supplies. Fill, tap and decap cells are left out.
     - ``flow/view_netlist.tcl``
   * - ``shimmy_ilv_pg.v``
     - The same netlist with VDD, VDD_SW and VSS connected on every cell
       (7,511 cells on VDD_SW on r21)
     - ``flow/view_netlist.tcl``
   * - ``shimmy_ilv.upf``
     - Power intent generated from the layout. PD_SW holds every cell on
       VDD_SW. The clamps are named as the isolation of PD_SW's outputs,
       one strategy per net that enables them. There is no power switch,
       because the board switches VDD_SW.
     - ``scripts/netlist_upf.tcl``
   * - ``shimmy_ilv.spef``
     - Parasitics of the routed block, one extraction for SS, TT and FF.
       The kit has a single set of extraction rules, so the corners differ
       in their cells only.
     - ``flow/view_spef.tcl``
   * - ``shimmy_ilv_func.sdc``, ``_half.sdc``, ``_shift.sdc``
     - Constraints of each mode as the views were timed, without driving
       cells, with the port delays referred to clock pins inside the block
       that were chosen on the routed clock tree with the SS parasitics
     - ``flow/view_sdc.tcl``

The SPEF carries parasitics for every net that has a load. A timer will still
list a few pins as unannotated drivers: the carry outputs (CON) of full adders
(FAx1) whose carry synthesis left unused, in the reorder buffer's and the bank
arbiters' counters. Releases 1.0 and 1.1 have eight (``_32594_/CON``,
``_32724_/CON``, ``_33386_/CON``, ``_33387_/CON``, ``_45927_/CON``,
``_46217_/CON``, ``_46219_/CON`` and ``_46225_/CON``). Each is unconnected or
alone on its net, so there is no wire to extract and no load to time. They are
listed because the cell forms its sum (SN) from CON inside and its Liberty has
an arc from CON to SN. The view check counts them apart and fails on any
driver with a load that has no parasitics.

``make check-views`` opens each view with a program other than the one that
wrote it. OpenROAD reads the LEF, Liberty, netlist and parasitics, OpenSTA
times each mode's constraints, KLayout opens the GDS and checks that every
register file holds its abstract, and Yosys counts the supply netlist's cells
on each rail. ``make check-upf`` reads the UPF onto the final layout with the
router's UPF reader, and ``make check-clamp-power`` simulates
``shimmy_ilv_pg.v``.

Known limits
============

* A return of a tag that the controller does not owe is caught only while
  its slot is free or already holds data. Once the slot is reused, the
  return is delivered as the new load's data (see Channel controllers).
* The register file is the kit's stand-in ``fakeregfile_128x64``. The GDS
  holds only its abstract, the layout reads a copy of its LEF with the supply
  bars moved, and simulation uses a behavioural model named after it,
  because the kit's Verilog model has other ports than its Liberty view.
* The register file has a typical timing view only, derated by 10% each way.
  Every slack on a path through it is an estimate.
* The SRAMs' power is the stand-in Liberty's, so the power and drop figures
  that include it are estimates.
* No ATPG was run.
* In releases 1.0 to 1.2, the clamp register's two-cycle paths rest on the
  channel rule that no tag is returned unowed during a mode change.
  Simulation asserts it on the RTL and on the final netlist, but those
  releases cannot enforce it. From release 1.3 the slice meets it itself by
  holding off returns on channels 4 to 7 around every change of the clamps.
* From release 1.3, a return that a controller offers on channels 4 to 7
  after a close's drain is never taken, since the clamps then hold
  ``mem_rsp_ready`` low until the region is opened again. Only a tag that is
  not owed can be offered then, and the controller must drop it when it is
  powered down with channels 4 to 7.
* In releases 1.0 to 1.5, a register reset that falls shortly before or
  within three ``clk`` cycles after the port forwards an access lets the core
  take the access from the ports after the master may have changed them (see
  Reset contract for the master's rule with those releases). Release 1.6
  holds the access in the port.
* If ``clk`` stops while the core's copy of a request is high and before the
  core has taken the access, and a register reset then cuts that request off,
  the core can take the port's next access for the old one when ``clk``
  resumes, or answer the next access with the old one's acknowledge. The slice
  expects ``clk`` to run during a register reset.
* After power-up, ``mem_req_row`` and ``mem_req_tag`` of channels 4 to 7 are
  unknown while their ``mem_req_valid`` is low, because the region's row and
  tag registers have no reset.
* The UPF names the clamps through ``set_isolation -elements`` with enable
  net names from synthesis. It must be regenerated with every layout and
  checked with the integrator's own tool, since only the router, through the
  project's own reader script, has read it.
* The Liberty models leave out the exceptions with ``-through`` or ``-to``,
  so they can be tighter than the block's own timing.
* The corners differ in their cells only. The kit has one set of extraction
  rules, so one SPEF serves SS, TT and FF, and sign-off's own parasitics are
  the same at every corner too (68.08 pF of wire at SS, TT and FF in s12).
* The layouts of releases 1.0 and 1.1 hold no spare cells, so a metal-only
  ECO is not possible on them and every change is placed and routed again.
  The 1.2 GHz grade's layout carries the 40 spare groups described here
  (see Release 1.2: the 1.2 GHz grade). They were asked for as about 40
  spare groups, placed before the clock tree and left out of the scan
  chains, with their inputs tied off. A group
  holds two scan flops (SDFHx1), two inverters, two NAND2, two NOR2, two
  AO22 and one BUFx4, which follows the block's mix of 18% flops and
  mostly inverters and AND-OR gates. Of the 40, 24 go on an even grid over
  the always-on area, 8 inside PD_SW on VDD_SW (two per bank, because an
  always-on spare can't serve the region's logic), and 8 beside ``u_csr``
  and ``u_reg_port``. Those 8 give 16 flops, enough for a new 16-bit
  register (the DROP_TAG change of 1.1 took 37 flops, 9 of them in ``u_csr``
  and 7 in each reorder lane, and the read mux). The
  grid also covers the bank arbiters and the queues' pop logic, where the
  worst setup paths are. The 440 cells take about 62 um2, under 1% of the
  cell area.
* The behaviour with ``test_mode`` high outside scan shift is specified in the
  interface (Test mode outside scan shift) and tested from release 1.4's
  testbench cases on. No constraint mode times that state.
* Two stacked slices are checked by a supply trace and by the flow's DRC
  deck on 5 um each side of the seam. The deck on the whole stacked pair did
  not finish, so its 30 um latch-up rule is judged only within that window.
* Sign-off's DRC deck judges a sample of about a fifth of the die per draw.
  Twelve draws on release 1.1 and ten on 1.0 passed, but the share of the die
  that they cover together was not worked out (Timing and drop results).

Timing and drop results
=======================

The figures below come from the release layout r22, read by the whole sign-off run s10 (a
``make signoff`` from a clean clone), by ``make port-budgets`` on its hand-off views and by
``make ir`` on its final database. Paths and power that involve the register files rest on
their typical-only timing view and their Liberty power, so those figures are estimates.

.. list-table:: Worst slack in ps, extracted parasitics, 5% OCV (s10)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +30.6
     - +152.8
     - +217.0
     - +30.4
     - +16.9
     - +8.0
   * - half
     - +30.6
     - +152.8
     - +217.0
     - +30.4
     - +16.9
     - +8.0
   * - shift
     - +678.6
     - +756.9
     - +800.6
     - +30.4
     - +16.9
     - +8.0

The clock reaches the port registers 332 ps after the ``clk`` pin at SS,
231 ps at TT and 174 ps at FF, and ``reg_clk`` reaches its registers after
72, 51 and 39 ps. The port registers lie within 24.2 ps of their mean
arrival at SS (limit 45.45 ps), and the worst flip-flop clock pin slew is 25.9 ps at TT.
The chip's tree must deliver ``clk`` to every slice with the same latency, since these figures
are measured from the slice's own pin.

.. list-table:: Port budgets as met, worst slack in ps at SS, functional mode, on the views of r22
   :header-rows: 1

   * - Ports
     - Direction
     - Setup
     - Hold
   * - ``req_valid``
     - input
     - 96.4
     - 65.9
   * - ``req_addr``
     - input
     - 262.3
     - 33.1
   * - ``req_ready``
     - output
     - 137.5
     - 140.7
   * - ``load_valid``
     - output
     - 145.4
     - 192.0
   * - ``load_data``
     - output
     - 269.1
     - 122.7
   * - ``load_ready``
     - input
     - 46.1
     - 58.3
   * - ``mem_req_valid``
     - output
     - 85.1
     - 179.7
   * - ``mem_req_row``
     - output
     - 143.5
     - 123.1
   * - ``mem_req_tag``
     - output
     - 124.2
     - 121.7
   * - ``mem_req_ready``
     - input
     - 38.3
     - 34.6
   * - ``mem_rsp_valid``
     - input
     - 54.6
     - 40.5
   * - ``mem_rsp_data``
     - input
     - 86.0
     - 22.4
   * - ``mem_rsp_tag``
     - input
     - 123.5
     - 46.2
   * - ``mem_rsp_ready``
     - output
     - 97.7
     - 176.7
   * - ``reg_req``
     - input
     - 5,739.8
     - 48.3
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - input
     - 5,835.7
     - none
   * - ``reg_ack``
     - output
     - 5,683.7
     - 160.8
   * - ``reg_rdata``
     - output
     - 5,779.2
     - 127.7

The slack is that left inside the block with the budgets of the port budget table, with no
driving cell at the inputs, as the hand-off constraints give them. The register port's write,
address and data inputs are captured only after the synchronized request, so they have a
maximum delay and no hold check.

The strided workload draws 45.7 mW at 909 ps: 20.8 mW in the twelve SRAMs (the
reorder buffer's four about 4.9 mW each, each bank queue's 0.13 mW, since the workload never
fills a bank queue), 5.7 mW in the clock network and 1.56 mW of leakage at TT.

.. list-table:: Static drop in mV at each bump-row offset, r22 (``make ir``)
   :header-rows: 1

   * - Offset (um)
     - VDD, 1.5 mW
     - VDD_SW, 1.5 mW
     - VSS, 1.5 mW
     - VDD, Liberty
     - VDD_SW, Liberty
     - VSS, Liberty
   * - 0
     - 5.59
     - 6.41
     - 6.09
     - 10.94
     - 4.35
     - 12.65
   * - 8
     - 6.81
     - 5.74
     - 5.55
     - 9.47
     - 4.83
     - 11.46
   * - 16
     - 5.83
     - 7.03
     - 5.42
     - 9.34
     - 5.57
     - 11.18
   * - 24
     - 5.52
     - 9.78
     - 5.59
     - 9.28
     - 4.18
     - 11.68
   * - 32
     - 6.66
     - 7.94
     - 7.24
     - 13.42
     - 4.11
     - 15.11

The first three columns take the specification's 1.5 mW per SRAM, the last three each SRAM's
Liberty power at the workload's activity, as sign-off counts it. The limit is 16.8 mV (2.4% of
0.70 V) on each rail at the workload's power. That is the specification's 3% at 1.25 times the
strided workload's power with 1.5 mW per SRAM, because the drop scales with power.
Sign-off's own analysis (s10), fed at the worst offset's bumps with the kit's sheet
resistances, reads 10.0 mV (1.44%) on VDD, 4.5 mV (0.65%) on VDD_SW and 9.7 mV (1.39%) on VSS.
The drop in the chip's grid above the bumps comes on top of these figures.

Sign-off found no DRC marker on r22 beyond the 32,585 in rules that stock blocks break too
(s10, s12 and s13). Its DRC deck runs on a sample of 44 of the die's 216 windows of 10 um
(about a fifth of the die) per draw, and ``--seed`` draws another sample. On release 1.1
twelve draws passed (the default draw of s13 and seeds 11 to 21), on release 1.0 ten (the
default draw of s10, s12 and s13 and seeds 11 to 19); none failed (runs/drc_draws.rst). The draws
overlap, and the share of the die that they cover together was not worked out, so a fault in
a window that no draw took would still go unseen.

Pin order
=========

Pins alternate between M4 and M6, starting with M4, in the order below from
south to north. On the west edge they are spread evenly over the core's
height, and on the east edge each half (channels 0 to 3, then 4 to 7) over its
half of the core. Within a bus, bit 0 comes first.

.. list-table:: West edge, 575 pins
   :header-rows: 1
   :widths: 14 70 16

   * - Pins
     - Signals
     - Count
   * - 0 to 199
     - Request lanes 0 to 3, each ``req_valid[l]``, ``req_ready[l]``, then
       its 48 bits of ``req_addr``
     - 4 x 50
   * - 200 to 235
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 36
   * - 236 to 310
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[5:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 75
   * - 311 to 574
     - Load lanes 0 to 3, each ``load_valid[l]``, ``load_ready[l]``, then its
       64 bits of ``load_data``
     - 4 x 66

.. list-table:: East edge, 944 pins
   :header-rows: 1
   :widths: 14 70 16

   * - Pins
     - Signals
     - Count
   * - 118 *c* to 118 *c* + 117
     - Channel *c*, for *c* = 0 to 7: ``mem_req_valid[c]``,
       ``mem_req_ready[c]``, its 32 bits of ``mem_req_row``, its 9 bits of
       ``mem_req_tag``, ``mem_rsp_valid[c]``, ``mem_rsp_ready[c]``, its 64
       bits of ``mem_rsp_data``, its 9 bits of ``mem_rsp_tag``
     - 118 each

Channels 0 to 3 thus take the south half of the east edge, facing banks 0 to
3, and channels 4 to 7 the north half, facing the region. The load lanes sit
in the north part of the west edge, next to the reorder buffer's SRAMs.

Pin positions
-------------

The table gives every signal pin with its edge, its layer and the centre of
its shape, measured from the die's south-west corner, in order from south to
north along each edge. It is read from ``doc/pin_order.csv``, which a script
writes from the placed layout. CI writes the file again from each new layout
and fails if any line differs from the committed one.

.. csv-table:: Signal pins of the layout
   :file: pin_order.csv
   :header-rows: 2
   :widths: 32 14 14 20 20
