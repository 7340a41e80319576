MAPOCHO-ATVD integration notes
==============================

MAPOCHO-ATVD is placed on the chip as one hard block, ``mapocho_atvd``. It
holds the four channel partitions ``atvd_channel``, the shared correlator
with its two profile SRAMs, the register port and its own supply grid. It
runs on two clocks, ``clk_core`` at up to 140 MHz (the specification's 130
MHz or the faster grade of release 4.0) and ``clk_reg`` at 25 MHz, and
on one 1.2 V supply (``VDD``, ``VSS``). The views that the chip team
receives are described in "MAPOCHO-ATVD verification beyond sign-off",
section "Hand-off views", and the ports and registers in "MAPOCHO-ATVD
interface".

The measured figures in these notes come from run |figures_run| on the
layouts of commit |figures_commit| and are written by a script into the
section "Measured figures" at the end. Every table there names its run, and
the figures quoted in the text are taken from the same tables. Figures that
rest on the partition's abstract timing model or on the typical corner alone
are marked as estimates.

Release 4.3
-----------

Release 4.3 keeps release 4.2's RTL, function, pins and pin order on the
south and west edges, port budgets, resets, scan ports, SRAMs, clocking and
die (3,200 x 1,990 um). Its partitions are sized at the specification's 62%
utilization for release 4.2's RTL: 771.42 x 1,583 um (were 760.38), with
17.70 um channels (were 32.58). The 16 north pins that follow the
partitions' scan and test pins (``scan_in``, ``scan_out``, ``scan_en``,
``test_mode``) move by up to 22 um, each partition has 15 VDD and 16 VSS
TopMetal1 straps (were 15 of each), and every view is rebuilt.

Release 4.2
-----------

Release 4.2 keeps release 4.1's pins, port budgets, resets, scan ports,
SRAMs, outline and clocking. Two functions change, as "MAPOCHO-ATVD
interface" gives them. The line loop now locks from a start inside the
vertical interval, so video from such a start differs from release 4.1's
after the first lines. A GCR capture whose field misses some of its sums
starts again at the next start field instead of reporting done, so on a
noisy signal firmware may wait 8 fields longer for done. The partitions'
chains hold 2,124 flops each, the top's chain 8 runs in another order, and
every view is rebuilt.

Release 4.1
-----------

Release 4.1 keeps release 4.0's function, pins, port budgets, resets, scan
ports, SRAMs and outline. The chip must now keep each phase of ``clk_core``
at the block's pin at least 45% of the period (section "Clocks"), because
the SRAMs sample on its falling edge; the block is timed with that duty
cycle. Each SRAM's clock inverter is a cell of the clock inverter list, and
no SRAM port is accessed in two consecutive cycles. Two answers move by
design: a correlator run takes 21,223 cycles (``CORR_CYCLES``, was 20,199),
and a register read of a GCR sum in the first cycle after a capture
finishes is refused (``READ_REFUSED``), so firmware that polls for done and
then reads sees no change. Every view is rebuilt.

Release 4.0
-----------

Release 4.0 is a 140 MHz grade: the block meets a ``clk_core`` period of
7.142 ns with every cycle count of release 3.0, so it also meets the
specification's 7.692 ns, and hold and the port budgets in ns do not depend
on the period. Function, pins and their order, port budgets, resets, scan
ports and SRAMs are release 3.0's, and every port keeps its cycles. The die
stays 3,200 x 1,990 um; the partitions are 760.38 x 1,583 um (were 757.5)
with 32.58 um channels (were 34.98), so the pins that follow the partitions
(the north test pins) move by a few um. Inside, each SRAM's macro is
clocked on the falling edge of ``clk_core`` through an inverter of its own
wrapper, which gives a read the cycle and a half that the slow corner
needs. Every view is rebuilt.

Release 3.0
-----------

Release 3.0 keeps release 2.4's function, pins, pin order on every edge,
port budgets, resets, scan ports and SRAMs, in a smaller block: 3,200 x
1,990 um (was 3,300 x 2,121 um), with partitions of 757.5 x 1,583 um. The
pin groups move with the outline (section "Pins"), the block has 19 VDD and
20 VSS TopMetal2 straps, and the partitions' chains are shorter, 2,076 and
2,075 flops (section "Scan"). Video leaves the block one cycle earlier than
in release 2.4; the interface leaves that latency free. A write of a
coefficient, an echo setting or a loop setting while video flows may reach
a sample one or two samples away from where it reached release 2.4's.
Every view is rebuilt.

Release 2.4
-----------

Release 2.4 is built from RTL at both levels and carries release 2.3's AGC
fix in the RTL (design review DR-30). For the chip team it keeps release
2.2's outline, orientation, pins, pin order, supply pins, port budgets,
resets and scan ports, with the ten chains and the spare flops on them.
Every view is rebuilt. Inside, the partition's two spare blocks beside the
AGC are smaller and stand side by side, its clock tree aims at a slower leaf
slew, and the top's ``scan_en`` reaches the partitions through a branch of
its own. Firmware holds the AGC loop for echoes at a lower threshold than
before, 1/128 of the main path ("MAPOCHO-ATVD interface", section "AGC
control").

Releases 2.2 and 2.3
--------------------

Release 2.2 keeps release 2.1's outline, orientation, pins, pin order,
supply pins, port budgets, resets and scan ports. Spare cells stand in its
base layers, and its spare flops lengthen each partition's chains by six
and the top's by five (section "Scan"). The top's clock now reaches the
partitions' clock pins through buffers of its own along the south strip.

Release 2.3 changes the partition's wiring alone, on the masks Via1 to
Metal5, to fix the AGC's tip window (design review DR-30). The block's
outline, pins, pin order, supply pins, chains and every view's interface
are release 2.2's; the GDS, the partition's netlist, SPEF and timing views
and the top's merged GDS are the ECO's (build/views_noise). Firmware sees
the change only as an AGC that settles within its band with noise on the
input ("MAPOCHO-ATVD interface", section "AGC control").

Release 2.0
-----------

Release 2.0 is built from RTL at both levels. For the chip team it keeps
release 1.0's outline, orientation, pins, pin order, supply pins, port
budgets, resets and scan ports, and it holds the AGC change of release 1.1 in
every partition (design review DR-23, the plan's section "AGC and clamp")
with the fix of DR-32. What changes is inside: every view is rebuilt, the
partitions' scan chains are as long as the new layout stitched them (section
"Scan"), and the top's clock reaches the south strip's port registers
through four sections fed at the partitions' clock pins (section "Clocks").
Firmware's register sequences for the AGC are in "MAPOCHO-ATVD interface",
section "AGC control".

Outline and orientation
-----------------------

The block is 3,200 x 1,990 um (6.3680 mm2) and is placed in R0 (``N`` in
DEF), with its origin at the lower left corner. It must not be rotated or
mirrored, because the pin groups on the south edge face their neighbours in
the order that those neighbours expect. The table gives the floorplan as
built at commit 39307aa (run R029), in the block's own coordinates.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left x, y (um)
     - Width x height (um)
   * - die
     - 0, 0
     - 3,200 x 1,990
   * - core, inside margins for pin access and the straps' ends
     - 30.24, 30.24
     - 3,139.68 x 1,927.80
   * - south strip (stream port registers, ``clk_core`` reset synchronizer)
     - 30.24, 30.24
     - 3,139.68 x 79.38
   * - ``u_channel0`` to ``u_channel3``, R0
     - 30.24, 819.36, 1,608.48 and 2,397.60 at y 128.52
     - 771.42 x 1,583 each, 17.70 apart
   * - north strip (top logic, register port)
     - 30.24, 1,719.90
     - 3,139.68 x 238.14
   * - profile SRAMs, R0
     - 1,176.96 and 1,606.08 at y 1,766.70
     - 416.64 x 191.34 each

The partition outline is given for reference only. The chip sees the top
block alone, and nothing inside its outline is open to the chip below
TopMetal2.

Pins
----

All signal pins sit on the die edge, 0.72 um deep. The south and north pins
are on Metal4, 0.2 um wide, and the west pins on Metal3, 0.2 um high. The
east edge has no signal pin. Positions are pin centres in the block's
coordinates, as built at commit 39307aa (run R029).

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layer, pitch
     - Position (um)
   * - south
     - video to the measurement engine, ``vid<c>_*``
     - 56
     - Metal4, 4.8
     - x 39.84 to 303.84
   * - south
     - channelizer ``iq<c>_*`` with ``clk_core`` and ``rst_core_n``
     - 102
     - Metal4, 4.8
     - x 1,359.84 to 1,844.64 (``clk_core`` at 1,599.84, ``rst_core_n`` at 1,604.64)
   * - south
     - audio to the audio processor, ``aud<c>_*``
     - 132
     - Metal4, 4.8
     - x 2,531.52 to 3,160.32
   * - west
     - register port, its clock and reset, ``reg_irq``
     - 86
     - Metal3, 2.52
     - y 1,946.28 down to 1,732.08
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 22
     - Metal4, 4.8 at least
     - x 30.24 to 2,894.40, listed below

The three south groups are bit-interleaved in the neighbours' order. Within
a group the fields follow one another, each field runs from bit 0 upward,
and the four channels of one bit stand side by side. The video group thus
starts with ``vid0_luma[0]``, ``vid1_luma[0]``, ``vid2_luma[0]``,
``vid3_luma[0]``, ``vid0_luma[1]`` and ends with ``vid3_valid``.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Field order
   * - video
     - ``luma[0..9]``, ``hsync``, ``vsync``, ``field``, ``valid``
   * - channelizer
     - ``data[0..23]``, ``valid``, with ``clk_core`` and ``rst_core_n`` between ``iq1_data[12]`` and ``iq2_data[12]``
   * - audio
     - ``left[0..15]``, ``right[0..15]``, ``valid``

The west edge carries, from north to south, ``reg_req``, ``reg_we``,
``reg_addr[0..15]``, ``reg_wdata[0..31]``, ``clk_reg``, ``rst_reg_n``,
``reg_ack``, ``reg_rdata[0..31]`` and ``reg_irq``, so ``clk_reg`` is at y
1,820.28. The group lies beside the north strip, where the register port
is placed.

The north pins stand above the partition pins that they reach. The top's
own chain ports are at the west end, where chain 9 starts in the register
port.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Pin
   * - 30.24, 35.04, 39.84, 44.64
     - ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``, ``scan_out[9]``
   * - 49.44, 54.24
     - ``scan_in[1]``, ``scan_in[0]``
   * - 512.16, 516.96
     - ``scan_out[1]``, ``scan_out[0]``
   * - 833.28, 838.08
     - ``scan_in[3]``, ``scan_in[2]``
   * - 1,304.64, 1,309.44
     - ``scan_out[3]``, ``scan_out[2]``
   * - 1,625.76, 1,630.56
     - ``scan_in[5]``, ``scan_in[4]``
   * - 1,699.20
     - ``test_mode``
   * - 1,704.00
     - ``scan_en``
   * - 2,097.12, 2,101.92
     - ``scan_out[5]``, ``scan_out[4]``
   * - 2,418.24, 2,423.04
     - ``scan_in[7]``, ``scan_in[6]``
   * - 2,889.60, 2,894.40
     - ``scan_out[7]``, ``scan_out[6]``

The partition's own pins are placed by the flow's pin placer in each build,
so the north test pins, which follow them, can move by some tens of microns
from one release to the next (``test_mode`` and ``scan_en`` did in release
2.1). The south and west groups are placed by rule and move only with the
outline.

Keep-outs and routing over the block
------------------------------------

The block routes its signals on Metal2 to TopMetal1 and uses TopMetal2 for
its supply straps alone. Its LEF abstract therefore blocks Metal1 to
TopMetal1 over the whole die and leaves TopMetal2 open apart from the
straps, which are its supply pins. The chip reaches every signal pin from
outside the die edge, on the pin's layer.

The straps are 10 um wide and run over the whole width of the die. ``VSS``
straps are centred at y = 40.24 + 100k um for k = 0 to 19 and ``VDD`` straps
at y = 90.24 + 100k um for k = 0 to 18, so a strap of one rail lies every
50 um. That leaves the chip only TopMetal2 routes from west to east in the
40 um gaps between straps. Such a route cannot drop to any lower layer over
the block, and the kit's rule TM2.bR asks it to keep 5 um from a strap, since
the straps are wider than 5 um and the route runs beside them for more than
50 um. About 30 um of each gap is thus usable. A route from north to south
cannot cross the block on any layer, and neither can the chip's own supply
straps, so they go round the block.

Supply
------

``VDD`` has 19 TopMetal2 straps and ``VSS`` has 20, and the pin of each
strap covers its whole length with a 2 x 10 um shape at either end. The
chip's grid joins every strap at both ends, on the west and the east die
edge. Sign-off's IR run of the top feeds exactly these points, 38 on ``VDD``
and 40 on ``VSS`` (x 1.0 and 3,199.0 um, at the strap centres), so a chip
grid that joins the straps anywhere else is outside what was analysed. Both
rails end on both edges, 50 um apart, so one bus along the edge cannot
collect them. Each strap is continued outward on TopMetal2, and the two
rails are collected on different layers outside the block (for example
``VSS`` through TopVia2 onto a TopMetal1 bus).

The whole block draws |block_power| on the workload at the typical corner,
which is |block_current| per rail at 1.2 V. The workload offers a sample every
4 cycles, the block's highest rate. In the analyzer a channel takes 27 MS/s, a
sample every 4.8 cycles, and the paced bench run gives that rate. An own
estimate from that run's activity, with the same corner, library and
extraction, comes to |mapocho_atvd_paced_power| for the block and
|atvd_channel_paced_power| for one partition alone (table "Power on bench
runs"), so the workload's figure is the one to size the supply for. Both come
from zero-delay simulations, so glitch power in the multipliers is not in
them.

The specification allows a static drop of 3% of 1.2 V (36 mV) per rail,
added over both levels of the block. The block's two levels take
|block_ir_vdd| on ``VDD`` and |block_ir_vss| on ``VSS`` (table "Static IR
drop per rail"). What is left is the chip's share, so the chip's grid must
keep its own drop, from its supply to the worst of the 38 ``VDD`` or 40
``VSS`` strap ends, to at most |chip_ir_vdd| on ``VDD`` and |chip_ir_vss| on
``VSS``. These are estimates, because the power behind them is typical only,
and the release run will lower them (see "Known limits").

Clocks
------

``clk_core`` enters at the centre of the south edge and ``clk_reg`` on the
west edge. In the functional mode ``clk_core`` has a period of 7.142 ns (the
140 MHz grade, which covers the specification's 7.692 ns) and
``clk_reg`` of 40 ns, asynchronous to each other. In scan shift both pins
carry one 50 MHz tester clock. There are no generated or divided clocks, and
each clock pin is driven as by an sg13g2_buf_4, as the constraints assume.

The chip's clock must keep each phase of ``clk_core`` at the block's pin at
least 45% of the period: 3.461 ns at 130 MHz, 3.214 ns at 140 MHz and 9.0
ns of the tester clock in scan shift, on both clock pins. The SRAMs sample
on the falling edge, so their inputs and their reads run between opposite
edges, and the block's timing takes 5% of the period off each such path
(0.357 ns at 140 MHz). A clock with a shorter phase at the pin is outside
what the block was timed for. The hand-off SDC of both modes carries the
same figures as edge-to-edge uncertainties (0.587 ns in ``func``, 1.23 ns in
shift), so the chip's own timing of the block keeps the allowance.

The insertion delay is the clock's arrival at a register's clock pin, taken
from the clock pin of the block. At the slow corner ``clk_core`` reaches the
top's registers |top_clk_core_slow| after the pin on average (|top_clk_core_typ|
typical, |top_clk_core_fast| fast), and ``clk_reg`` |top_clk_reg_slow|
(|top_clk_reg_typ|, |top_clk_reg_fast|). Least, most, skew and the port
registers' spread at each corner are in the tables "Clock arrival at each
level's own registers" and "Clock arrival across both levels (flat)". The
flat table covers the registers of the four partitions and the top together,
and the table after it gives each partition instance's mean.

Inside the block the south strip's port registers are clocked in four
sections, one below each partition, each fed at that partition's clock pin
through delay stages chosen so that the strip's mean arrival lies just after
the mean of all registers of both levels (the plan, "Clocks, resets and
modes"). The flat table's port-register figures show the result.

The port budgets count from the mean arrival at the top's registers. The
chip should therefore clock the neighbours' port registers with the same
insertion delay from the point where it drives ``clk_core`` (or ``clk_reg``).
Any difference is taken from the neighbour's budget in one direction and
from its hold margin in the other.

Port budgets
------------

Each stream port and each register-port signal is registered at the pin
inside the block. The budgets below were signed off for the functional mode
at every corner, and the stream budgets also for the shift mode. "Outside"
is the neighbour's clock-to-output and wire (inputs) or wire and setup
(outputs), counted from the block's mean register clock arrival. The
minimum of 0 ns means that an input must not change before that edge, and
that a neighbour's hold time on an output must be covered by its wire.
"Inside" is what the period leaves after the outside and the 0.23 ns setup
uncertainty.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max / min
     - Inside
     - Drive or load assumed
   * - ``iq<c>_data``, ``iq<c>_valid`` in
     - ``clk_core``
     - 3.1 ns / 0
     - 3.81 ns
     - driven by sg13g2_buf_4
   * - ``vid<c>_*`` out
     - ``clk_core``
     - 3.5 ns / 0
     - 3.41 ns
     - 20 fF
   * - ``aud<c>_*`` out
     - ``clk_core``
     - 4.2 ns / 0
     - 2.71 ns
     - 50 fF (the farther audio processor)
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in
     - ``clk_reg``
     - 16 ns / 0
     - 23.77 ns
     - driven by sg13g2_buf_4
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq`` out
     - ``clk_reg``
     - 16 ns / 0
     - 23.77 ns
     - 20 fF
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk_core`` (``scan_in[9]``: ``clk_reg``)
     - 3.1 ns and 3.5 ns / 0
     - as the streams
     - sg13g2_buf_4, 20 fF

.. list-table:: Shift mode, 20 ns tester clock on both clock pins
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max / min
     - Inside
     - Drive or load assumed
   * - ``scan_in[0..8]``, ``scan_en`` in
     - ``clk_core``
     - 6 ns / 0
     - 13.77 ns
     - driven by sg13g2_buf_4
   * - ``scan_in[9]`` in
     - ``clk_reg``
     - 6 ns / 0
     - 13.77 ns
     - driven by sg13g2_buf_4
   * - ``scan_out`` out
     - ``clk_core``
     - 6 ns / 0
     - 13.77 ns
     - 20 fF
   * - register port in and out
     - ``clk_reg``
     - 6 ns / 0
     - 13.77 ns
     - as in the functional mode
   * - stream ports
     - ``clk_core``
     - the functional budgets
     - more than in the functional mode
     - as in the functional mode

``test_mode`` is static, 0 in the functional mode and 1 through the whole
scan test, and ``scan_en`` is held at 0 in the functional mode. Neither has a
budget there. A chip driver weaker than sg13g2_buf_4, or a load above the
figures in the tables, is outside what was signed off.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
inside the block through its own synchronizer, so the chip may release them
at any time relative to the clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Release inside the block
     - First transfer after the release
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - two-register synchronizer at the top, then one retiming register in
       each partition and two in the top (north and south strip), so every
       ``clk_core`` register leaves reset on the same edge
     - a stream sample whose valid is sampled at the 4th rising edge or
       later, counting the first edge at or after the rise of ``rst_core_n``
       as the 1st
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - two-register synchronizer
     - a request sampled at the 4th rising ``clk_reg`` edge or later,
       counted in the same way; the first transfer after the reset is
       acknowledged one ``clk_reg`` cycle later than later ones

The minimum lengths are counted in cycles of the running clock, as the
gate-level reset check runs them, and cover the synchronizers and every
pipeline that a reset must clear. After power-up both resets must be
asserted, because each clears only its own domain (``rst_reg_n`` the
register port's handshake). No order is required between them. A reset of
one domain leaves the other running, and a register transfer that meets a
reset ends as "MAPOCHO-ATVD interface", section "Resets during a register
transfer", describes. The constraints bound the assertion from each reset
pin to every register that it reaches at 7.142 ns (20 ns in the shift mode).
The chip needs no timing on the reset pins beyond the minimum lengths and
the drive of an sg13g2_buf_4.

``test_mode`` bypasses both synchronizers, so in scan test each reset pin
reaches the registers of its domain directly. Both resets must then be held
high through shift and capture unless the test means to reset.

Scan
----

The block has ten scan chains. The lengths are those of the layouts of
commit 3018843 (run R039), as the flow stitched them. The spare flops are
on them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops each
     - Clock
   * - 0 and 1
     - ``u_channel0``
     - 2,124 and 2,124
     - ``clk_core``
   * - 2 and 3
     - ``u_channel1``
     - 2,124 and 2,124
     - ``clk_core``
   * - 4 and 5
     - ``u_channel2``
     - 2,124 and 2,124
     - ``clk_core``
   * - 6 and 7
     - ``u_channel3``
     - 2,124 and 2,124
     - ``clk_core``
   * - 8
     - top
     - 1,853
     - ``clk_core``
   * - 9
     - top
     - 1,853
     - the register port's ``clk_reg`` flops first, then the lockup latch
       ``scan_lockup_9_1`` (open while ``clk_reg`` is low), then ``clk_core`` flops

The tester runs the chains as follows:

#. ``test_mode`` is held at 1 for the whole test. It bypasses the reset
   synchronizers and opens the top's clock gates; the partitions' gates open
   with ``scan_en``.
#. ``clk_core`` and ``clk_reg`` carry the same 50 MHz tester clock (20 ns),
   with their edges aligned at the block's pins, as the shift timing assumes.
#. ``rst_core_n`` and ``rst_reg_n`` are held high.
#. ``scan_en`` is 1 while the chains shift. The longest chain needs 2,124
   shift cycles, 42.48 us at 50 MHz.
#. ``scan_en`` goes to 0 for the capture cycles.

Shift through all ten chains was simulated at gate level on the netlists of
commit 3018843 (run R039). Capture was not simulated, and the project has no test
patterns.

Known limits
------------

- The south strip holds top cells (the stream port registers, their
  repeaters and the ``clk_core`` reset synchronizer) outside the north strip
  that the requirements name for top logic. It was kept because the
  interleaved pins have no other route (design review, DR-11).
- The scan ports are left out of the equivalence proofs, and the chains are
  covered by the gate-level shift instead (DR-12).
- At a sample every four cycles the resampler FIFO can overflow while the
  line loop acquires, because the equalizer then takes every output slot. A
  drop is counted and reported, and at the channelizer's 27 MS/s the backlog
  drains. There is no fix in the design (DR-17).
- The peak finder inserts its last candidate on the last clock edge before
  its clock gate closes. It is correct as built but has no cycle to spare
  (DR-20).
- The flat hold slack at the fast corner is |flat_hold_worst|, from the
  register port's inputs (``scan_in[9]``, ``reg_addr``, ``reg_wdata``) into
  its ``clk_reg`` flops; no output port is among the 60 worst hold paths
  there. The stream outputs, which the top alone times from its own
  registers' mean, get 0.20 ns more hold in the flow for that reason (the
  plan, "Clocks, resets and modes").
- The open items of sign-off are tabled with their figures at the end of
  "Measured figures".
- Power and IR drop are computed at the typical corner alone, with the kit's
  typical Liberty for the SRAMs, and the top counts each partition with the
  power of the partition's own run. They are estimates. The activity comes
  from zero-delay runs, so glitch power is not counted, and release 2.1's
  clock gates make the power follow the sample rate more than release 2.0's
  did.
- The top's own sign-off times the partitions by their abstract timing
  model, so its slack is an estimate. Flat timing of both levels' netlists
  and parasitics checks it.
- The kit's only fast view of the SRAMs is characterised at -55 C, and the
  fast corner (1.32 V, -40 C) uses it.
- The kit's data give the SRAMs no cycle time. From release 4.1 no port of
  any SRAM is accessed in two consecutive cycles, which the wrappers assert
  in every simulation. In release 4.0 a correlator batch wrote a profile
  SRAM in consecutive cycles, so that macro's write cycle rested on the
  kit's notes alone (design review, DR-74).
- From release 1.0 to release 3.0 the SRAMs' read data was captured one
  cycle after the macro's clock edge while the constraints gave it two, so
  those releases' reads were not timed as built (DR-72): timed as one cycle,
  release 3.0 misses by 0.08 to 1.08 ns at the slow corner. Release 4.0
  clocks the macros on the falling edge and times the cycle and a half that
  a read has; release 4.1 also times it, and the macros' inputs, with the
  short phase of a 45% duty cycle.
- The worst port register lies 78 ps from the mean at the slow corner
  across both levels (R039), against 500 ps.

.. include:: integration_figures.rst
