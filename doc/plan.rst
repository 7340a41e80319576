MAPOCHO-ATVD design plan
========================

MAPOCHO-ATVD demodulates four analog TV channels, video and sound, for the
cable-plant analyzer. It is built on IHP SG13G2 in two levels, for a 140 MHz
grade of the specification's 130 MHz clock (see Clocks, resets and modes). The
channel partition ``atvd_channel`` is hardened once and placed four times
along the south edge. The top level ``mapocho_atvd`` holds the shared
correlator, the register port, the stream port registers and the wiring
between them. Ports and registers are in the interface document
(MAPOCHO-ATVD interface).

Channel partition
-----------------

Each channel receives one 24-bit complex sample (12-bit I and Q) at most every
four cycles, 4.81 cycles on average at 27 MS/s. Every unit is built for one
sample per four cycles, and its multipliers are shared over those four cycles.
The video path runs in the order of the table. The audio path branches off the
mixer output, so it runs at the channelizer's fixed 27 MS/s and never at the
line-locked rate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ch_mixer``
     - picture-carrier NCO, sine table, complex mixer, carrier loop
   * - ``ch_vsb``
     - Nyquist-slope VSB filter, complex in, real video out, one coefficient set per standard
   * - ``ch_agc``
     - sync-tip AGC with back-porch clamp
   * - ``ch_sync``
     - sync slicer, horizontal edge with sub-sample position, vertical sync and field
   * - ``ch_linepll``
     - line-locked loop that sets the resampler's phase and step
   * - ``ch_resampler``
     - input FIFO and cubic Farrow resampler to 1,716 or 1,728 samples a line
   * - ``ch_equalizer``
     - dense FIR of ``DENSE_TAPS`` taps and four recursive long-echo taps on the delay-line SRAM
   * - ``ch_audio``
     - sound NCO, decimation by 64, FM discriminator, pilot loop, stereo demodulator, de-emphasis, 48 kHz output
   * - ``ch_gcr``
     - ghost-cancel-reference capture into two SRAMs, read port for the correlator
   * - ``ch_regs``
     - register decode, status and events

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_io``
     - port registers for every stream pin, placed along the south edge
   * - ``top_regport``
     - the ``clk_reg`` side of the register port and the handshake into ``clk_core``
   * - ``top_regbus``
     - address decode, top registers, register bus to the partitions and the correlator
   * - ``top_corr``
     - reference bank, 32 lanes, batch sequencer, two profile SRAMs, peak finder
   * - ``top_irq``
     - event collection and masking, ``reg_irq``

The correlator reads a channel's GCR sums through that partition's read port,
one word a cycle, alternating between its even and odd SRAMs so that neither
is read in two consecutive cycles. The reference is held as 32 words of 32
bits and reaches the lanes through a word register and a 32-bit sliding
window, so each reference bit drives one mux input and each lane taps one
window bit, instead of every lane selecting from all 1,024 bits. The data word
is registered in four copies, one per eight lanes.

Correlator cycle count
^^^^^^^^^^^^^^^^^^^^^^

Batch b computes lags 32b to 32b + 31 and needs data cycles for n = 32b to
1,023, that is 1,024 - 32b cycles. Over the 32 batches that is 32 x 1,024 -
32 x 32 x 31 / 2 = 16,896 cycles, plus 64 write cycles a batch (2,048, since
a profile SRAM takes a write every other cycle) and a few cycles of pipeline
fill a batch, about 19,200 cycles. The peak pass reads the 1,024 profile
words at most one every two cycles from each SRAM, about 2,100 cycles more.
A channel therefore takes about 21,300 cycles against the limit of 34,000;
the bench measures 21,223 (``CORR_CYCLES``), against 20,199 in release 4.0,
whose batches wrote one result a cycle.

Memories
--------

The design uses 14 SRAMs of the kit, each behind a project wrapper
(``sram_1p_512x32``, ``sram_2p_512x32``), with the BIST inputs tied off and
``A_DLY``/``B_DLY`` tied to 1.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
   * - delay line, one per channel
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
   * - GCR sums, two per channel
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8
   * - correlation profile, top
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2

At the slow corner a read takes up to 6.864 ns from clock to data (the
two-port macro at full input slew and output load), 7.21 ns with the 5%
late derate. That is more than the 7.142 ns cycle of the 140 MHz grade, and
the kit's Liberty gives no minimum cycle time. Each wrapper therefore clocks
its macro on the falling edge of ``clk_core`` through an inverter of its
own. A unit sets up an access in cycle C as before, the macro samples it in
the middle of C, and the wrapper captures the read data in a register next
to the macro at the end of C + 1, so the data is used from C + 2 as in
every earlier release. The read then has a cycle and a half (10.7 ns) to
the capture register, and the access's inputs have half a cycle from their
registers to the macro's pins, whose setup times are negative. Both paths
run between opposite edges, so each is timed with the short phase that the
clock's duty cycle allows (3.214 ns, see Clocks, resets and modes).

The inverter is ``sg13g2_inv_2``, the smallest cell of the clock inverter
list, in the module ``clock_inverter`` beside ``clock_gate``, so the kit's
cell name stands in one file. It drives one macro's clock pins (3.8 fF each,
two on a two-port macro) and a short wire, far inside its drive. Release 4.0
used ``sg13g2_inv_1``, a lowest-drive cell that the clock tree rules keep
out of every clock path; the tree builder's lists did not see it, because
it was instantiated by hand. The layout check walks every clock path of the
routed layout and fails on any buffer or inverter outside the clock lists,
on any delay cell, and on any other cell that is neither a sink nor one of
the allowed clock cells of the technology setup (the clock gate, the lockup
latch and the antenna diode).
The timer would take the first rising edge after the macro's falling edge
as the capture, half a cycle on, so the constraints give the path from each
macro's clock pin to its capture register two rising edges (setup 2, hold
1). That is true because the capture register loads only in the cycle after
a read and, by the access rule below, no read comes in the cycle after a
read, so the first rising edge never captures a read's data.

Up to release 3.0 the macros were clocked on the rising edge and the
constraints carried a two-cycle path from each macro's clock pin to its
capture register. That register loads on the first rising edge after the
read, though (a simulation of the wrapper shows the data there one edge
after the macro's), so the path really had one cycle, and the exception
hid it. With the falling edge the same exception counts the cycle and a
half that the path has. On release 3.0's RTL laid out at 140 MHz that one cycle misses by
0.89 to 1.07 ns in the partition and up to 2.29 ns at the top on the
flow's extraction, and release 3.0's own layout at 130 MHz by 0.08 to 0.33
ns in the partition and 0.69 to 1.08 ns at the top (design review, DR-72).

No port of a macro is accessed in two consecutive cycles. A read is not
done before the macro's next edge, and the kit's data give no write cycle
time at this period, so neither kind of access is followed by another in
the next cycle. A single-port wrapper allows no access in the cycle after
any access, and a read and a write never share a cycle. A two-port
wrapper's ports are held to the rule each on its own: no read in two
consecutive cycles on port B, no write in two consecutive cycles on port
A. The write port also writes neither the word being read in that cycle
nor, in the next cycle, the word read in the one before. Each wrapper
asserts its rules in every simulation.

Which units access the macros, and when:

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses
     - Nearest accesses of one port
   * - delay line (2P)
     - the equalizer writes a word of three samples on port A; its four
       echo taps and the reload read port B through an arbiter that grants
       nothing in the cycle after a read
     - writes 12 cycles or more apart; reads 2 cycles apart
   * - GCR sums (1P)
     - a capture reads a sum and writes it back two cycles later; the
       correlator's and the register port's reads take a bank in other
       cycles, one user a cycle (asserted)
     - 2 cycles (a capture's read and write, the correlator's reads)
   * - correlation profile (1P)
     - a run writes a batch's results one every other cycle, then its peak
       pass reads a lag every other cycle; register reads come only while no
       run is busy, and wait for their data
     - 2 cycles

The rules are checked by simulation: every run of both benches at 7.142 ns
passes with the wrappers' assertions. Register reads of the GCR sums are
refused while a capture runs or the correlator holds the lock, and the
correlator reads only under its lock, so no other user takes a bank next to
a capture's access. A capture's last write-back (sum 1,023, bank 1) comes in
the cycle before the GCR shows done, so the GCR also refuses a sum read in
the first cycle of done and accepts one from the second; the partition's
``gcr_first_read`` run reads a sum in exactly that first cycle, and again
once that read is answered. The correlator can start only once it sees done at the
partition's port, and its first read reaches the partition several cycles
after that. Release 4.0 wrote a batch's 32 results into a profile one a
cycle, so its write cycle at 140 MHz rested on the kit's notes (design
review, DR-74). Each result now waits for the other's cycle, which costs the
run 1,024 cycles and leaves no macro accessed in two consecutive cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk_core``
     - ``clk_core``
     - 7.142 ns (140 MHz)
     - 20 ns
   * - ``clk_reg``
     - ``clk_reg``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - 20 ns, the same tester clock as ``clk_core``

The specification asks for 130 MHz (7.692 ns). We close one design at the
140 MHz grade instead, since the next analyzer board clocks this block with
its neighbours from one 140 MHz clock. A layout that meets 7.142 ns with
every path's cycle count unchanged also meets 7.692 ns, and hold and the
port budgets in ns do not depend on the period, so the one layout serves
both. The period stands once, in the design description, and the
constraints derive every other figure from it (``constraints/clocks.tcl``):
the reset assertion bound of two cycles, the crossing bounds of one cycle
and the partition's boundary budget. Reset lengths are counted in cycles
(the interface's minimums of 16 ``clk_core`` cycles for ``rst_core_n`` and 4
``clk_reg`` cycles for ``rst_reg_n``), so
they hold at both grades.

The SRAM macros sample on the falling edge of ``clk_core`` (see Memories),
so the block asks of ``clk_core`` at its pin that each phase lasts at least
45% of the period, in both modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Shortest phase
     - Allowance on opposite-edge paths
   * - ``clk_core``, ``func`` at 140 MHz
     - 7.142 ns
     - 3.214 ns
     - 0.357 ns
   * - ``clk_core``, ``func`` at 130 MHz
     - 7.692 ns
     - 3.461 ns
     - 0.385 ns
   * - ``clk_core`` and ``clk_reg``, ``shift``
     - 20 ns
     - 9.0 ns
     - 1.0 ns

Uncertainty is 0.23 ns for setup and 0.05 ns for hold on every clock. A path
between opposite edges of a clock (a macro's inputs, which the falling edge
samples, and a read from it to its capture register) is timed with the
allowance on top: 0.587 ns of setup uncertainty in ``func``, 1.23 ns in
``shift``. The constraints derive the allowance from the period in
``clocks.tcl`` and set it as an edge-to-edge uncertainty at both levels,
and because such a figure replaces a clock's own, synthesis sets its own
edge-to-edge figure with its margin on top (0.987 ns). Each layout stage's
setup margin is added by its repair to whatever the constraints give, so
every stage and the flat timing script time these paths with the allowance.
Hold between opposite edges is checked against an edge half a period
before the launch, so these checks keep about half a period of slack, far
more than the 0.357 ns that the duty cycle can move an edge, and the hold
uncertainty stays 0.05 ns.

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In ``shift``,
``test_mode`` is held at 1 and ``scan_en`` is free with an input delay against
the tester clock, so that its buffer tree is timed. At the top, ``scan_en``
splits right behind its port buffer into a branch to the four partitions'
``scan_en`` pins and a tree to the top's own scan flops and clock gates.
Inside one shared tree the route to the partitions had grown to 15 buffer
stages and drew the clock stage's repair away from the correlator's lanes
(run R024). The two clocks are timed
together in ``shift`` only on the scan step through the lockup latch. The
functional crossings between them keep their ``func`` bounds (a maximum delay
without a hold check) in ``shift`` too, because the scan flops' data-pin
checks do not depend on ``scan_en``. There are no divided or generated clocks,
and every rate below 140 MHz is an enable.

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer that ``test_mode`` bypasses. The top synchronizes
``rst_core_n`` once. Its output feeds the partitions' ``rst_core_n`` and two
retiming registers in the top (one for the south strip's port registers, one
for the rest), and each partition retimes it by one register too, so every ``clk_core`` register leaves reset on the same edge and a sample
in the first cycle after reset is handled alike everywhere.

Both reset nets of the top are built as trees before any repair, once the
cells have places: the synchronized ``rst_core_n`` runs about 2 mm to the
four partitions and the two retiming registers, and the top's retimed reset
reaches some 1,200 registers and clock gates across the north strip. Each
net gets groups of at most 6 loads in order along x, each below a buffer at
its middle, and so on up to one root beside the driver. Left to repair, the
first ran through a mux2_1 and strings of buf_1 and buf_2 and missed setup by
0.8 ns at the route stage, and the second was repaired as chains up to 18
buffers deep. For the same reason every other net of the top that spans more
than 1 mm (600 um where a partition's output drives it) gets a buffer beside
its driver, so that no small cell drives a long wire.

A retiming register's output (the partitions' and the top's two) is its stage
ANDed with its input, a synchronized reset, so it falls with that input at
once and rises only from the stage. In silicon the stage is cleared as soon
as the input is low, so the gate changes nothing there. A simulator that
starts with the input already low sees no falling edge, and without the gate
the stage would keep a random start value until the first clock edge (the top
bench's reset run from a random start state showed this). The gate is the
library AND u_release_gate, and the constraints time the path from its input
through it as an assertion alone, because a rise never passes it in the same
cycle. The two synchronizers of the raw reset pins keep the plain form, so
that a raw reset reaches their stages and nothing else.

Clock gates (``clock_gate``, the kit's sg13g2_slgcp_1 with its test enable on
``scan_en``) sit on the correlator, the GCR capture, the coefficient banks and
the audio path, and on the configuration registers and the dense tap line,
where one gate replaces hundreds of enable muxes. Release 2.1 adds gates on
most registers that load once a sample or less (see Clock gating below). The
test enable is ``scan_en`` or reset (in the top ``test_mode`` too), so that
every gated register sees clock edges while its reset is asserted. A
simulator that starts with the reset already low sees no reset edge, and
registers behind a closed gate then never take their reset values.

A partition's ``clk_core`` tree is built by the tree builder from its clock
pin, with leaf clusters of at most 8 sinks and 100 um across, and leaves
that aim at 0.125 ns of slew at the slow corner. At the libraries' own aim
of 0.104 ns the builder eased the aim only where the rows lacked room, so
the number of leaves followed the placement rather than the design: five
placements of one netlist that differ only in the placer's seed took 1,121
to 1,325 tree buffers, and release 2.2's tree had 136 more than release
2.1's. At 0.125 ns five such placements of the present netlist take 1,102
to 1,206, the tree's power estimate at the clock stage falls by 0.4 to 0.5
mW, and the clock pins' slew at the typical corner stays near 85 ps, against
sign-off's 150 ps (run R025). At the slow corner the builder's largest slew
at a register is 127 ps in release 2.4's build. The slow corner's own limit
is the library's maximum transition, which sign-off's electrical check holds
at every pin (design review, DR-56).

The top's ``clk_core`` tree is built by the tree builder from the clock pin
at the centre of the south edge, with leaf clusters of at most 8 sinks (the
library's fanout limit) and a skew bound of 0.2 ns. It clocks the top's own
registers and gates. The partitions' clock pins are fed by the clock stage
itself, each from a root beside the clock pin along the south strip, so
that every ``clk_core`` register of the block sees the clock at about the
same time. Each partition's clock pin carries the partition's own insertion
delay in its timing view (1.35 ns at the slow corner in release 2.1), and a
builder that balanced the pins against it had to reach them that much
before the top's registers. In release 2.1 it did so by hanging two pins and
the whole north strip below one buffer in the north strip and delaying the
north with long wires round the profile SRAMs, and the routed tree put the
top's registers 0.3 ns later than its estimates (run R019).

The south strip's port registers need care. They stand next to the clock pin,
yet they must be clocked with the partitions' registers, because the port
budgets of both levels count from the mean arrival and every stream word
crosses between a strip register and a partition register. The tree builder
served them badly in two ways. Reached by its own delay chains, or as a
branch below one root buffer that it balances like a clock gate's, their
latency spread over 0.35 ns at the slow corner and moved by up to 0.3 ns
from one layout to the next, and their mean came 0.1 to 0.3 ns after the
partitions' registers (R009). And legalisation moves some of the builder's
buffers between the strips after the tree is built, since the south strip
is a placement group of its own, which in one trial build left two
partitions' clock pins 0.5 ns before the other two.

So the clock stage goes on in two steps once the tree's cells are legal.
First each partition's clock pin gets a chain of stages beside it, in the
strip's top row, fed from its root at the clock pin, as many as bring the
pin's arrival plus the partition's own mean register latency nearest the
mean of the top's own registers. The chains are also fitted once right
after the tree, so that the repairs see the partitions clocked. Then the
strip's registers, which the builder clocked below one root (so that the
rest of the tree is built as in release 1.x), are taken off that branch,
whose buffers are removed, and clocked in four sections, each register in
the section of the partition whose clock pin is nearest along the edge. A
section's registers form leaves of at most 8 registers in order along the
edge and parents of at most 4, each buffer at the middle of what it drives,
and the section's root is fed at its partition's clock pin through a chain
of stages. The number of stages is chosen so that the section's mean
arrival lands nearest the mean of all ``clk_core`` registers of both levels.
That mean is estimated from the top's own registers and, for each
partition, its pin's arrival plus the partition's own mean register latency,
which the partition's abstract stage writes (1.0 ns at the slow corner). A
section thus follows its partition's pin, and its stages stand for the
partition's own tree, at every corner. The arrivals are judged on the
estimates that foretell extraction, the same as the tree builder's, since
the estimate figures in force misjudged the long clock wires down the
channels by up to 0.5 ns.

The section's stages aim 0.20 ns after that estimated mean, because the
estimates read the stages 0.07 to 0.15 ns slower than extraction does and a
strip register ahead of the mean loses output hold at the fast corner. For
the same reason the flow holds the stream and scan outputs to 0.20 ns more
hold than the top alone asks: the top alone counts its port budgets from
its own registers, whose mean lies about 0.13 ns before that of both levels
at the fast corner. Sign-off's constraints are the same either way. In the
release 2.1 layout (run R018) the strip's registers come 28 ps before the
mean of all registers at the slow corner with 320 ps of spread, and the
worst port register across both levels lies 229 ps from the mean (105 ps in
release 2.0, 435 ps in release 1.0). With the partitions fed by the clock
stage (run R019) the strip comes 7 ps before the mean with 190 ps of
spread, and the worst port register lies 98 ps from it. Since release 2.1 the stages are
buf_2 and the leaves buf_4, which cut the strip's clock power by about a
third (run R016).

The insertion delay has a price on the boundary paths. With 5% of derate on
each side of a path whose clocks part near the root, about 2.0 to 2.7 ns of
clock on each side costs some 0.2 ns of setup or hold slack at the slow
corner. Paths between a strip section and its own partition part only at
that partition's pin and pay less.

Scan has ten chains, two in each partition and two in the top's ``clk_core``
logic. The register port's ``clk_reg`` flops head the second top chain,
followed by one lockup latch. The scan ports stand in the RTL with their
outputs tied low, and the flow swaps and stitches the flops.

Clock gating
^^^^^^^^^^^^

On the workload a sample arrives every 4 cycles, and most registers of the
partition load at most once in that time. In release 2.0 about 2,660 of its
5,017 flops loaded that rarely without a gate. By the power table of run
R014 (typical corner, the workload's zero-delay activity) a flop that holds
still draws about 5.0 uW in its own clock pin and 1.3 uW as its share of the
clock leaves, and a clock gate about 2.6 uW. Run R015 breaks the power down
by unit and register group, and the groups below follow from it. A group's
saving is its flops' clock power times the share of cycles in which its gate
stays closed, less the gates' own power.

.. list-table:: Gated groups added in release 2.1 (savings estimated from R015)
   :header-rows: 1

   * - Level and unit
     - Group
     - Gate opened by
     - Flops
     - Loads on the workload
     - Saving
   * - Resampler
     - FIFO entries, one gate an entry
     - a push to that entry
     - 464
     - once in 64 cycles
     - 2.8 mW
   * - VSB filter
     - in-phase and quadrature delay lines
     - ``mix_valid``
     - 408
     - once in 4 cycles
     - 1.9 mW
   * - Line loop
     - error, filter and update registers
     - ``edge_valid`` and each loop stage
     - about 230
     - a few cycles a line
     - 1.4 mW
   * - Mixer
     - sample capture, NCO phase, loop filter
     - ``iq_valid`` and the stage that loads each
     - about 190
     - once in 4 cycles
     - 0.9 mW
   * - Sync
     - slicer state, sample hold, divider stages
     - ``y_valid`` and each stage
     - about 150
     - once in 4 cycles
     - 0.7 mW
   * - AGC and clamp
     - sample capture, error and candidate stages, loop state
     - ``v_valid`` and each stage
     - about 150
     - once in 4 cycles or a line
     - 0.7 mW
   * - Resampler
     - input window and line sample, edge capture, step
     - ``start``, an edge at ``start``, a step update
     - about 150
     - once in 4 cycles or a line
     - 0.7 mW
   * - SRAM wrappers (both levels)
     - read data capture
     - the read two cycles before
     - 94 (partition), 64 (top)
     - GCR banks and the top's profiles rarely, the delay line twice in 4 cycles
     - 0.48 mW, 0.4 mW (top)
   * - Equalizer
     - tap delay, reload delay, divider, shadow word
     - the line or field strobe that loads each
     - about 75
     - a few cycles a line
     - 0.45 mW
   * - Top: register port and bus
     - hold and read data registers on ``clk_reg``, bus and read data
       registers on ``clk_core``, interrupt masks, peak guards
     - the access, acknowledge or write strobe of each
     - 200 (162 of them the port's)
     - on register accesses only
     - 0.9 mW

Together the partition's groups should save about 10 mW of its 36.7 mW, and
the top's about 1.3 mW of its own 11.0 mW. The top's figure counts the
register port's ``clk_reg`` flops at 25 MHz (about 1.2 uW each, against 6.3
uW on ``clk_core``). It falls short of the 1.65 mW
that 15% of the top's own cells asks, so the top's goal on its total power is
met through the partitions' saving. Glitch power is not in these
figures, because the activity comes from a zero-delay run.

A gated block keeps its own load condition. The gate opens on that condition
or on a wider one, so a gate removes only clock edges in which its registers
would hold their value, and opening it more often changes the power and
nothing else. The enable is the OR of every term that changes the block's
registers: the sample or stage strobe, and also register-write loads,
pending loads and clears (the AGC's gain and clamp load, which lands in a
cycle with no sample in flight, opens the AGC's loop-state gate). A read-data
register opens in the cycle in which its data arrives, not on the request.
The resampler's FIFO entries are the one exception: each entry's gate opens
on exactly a push to that entry, so the entry loads on every edge that the
gate passes and keeps no hold mux. A push is an accepted write, the same
term that advances the write pointer: a sample that arrives with the FIFO
full is dropped unless a pop leaves its place in the same cycle, and then
it goes into the entry being popped, whose old word the pop reads in that
cycle. That takes 464 muxes out of the
partition, 0.7% of its placed area, and keeps its placed utilization within
the 62% for which the outline was sized (62.04% with the muxes, in a trial
build of run R016). An entry has no reset, and the FIFO is empty after
reset, so the values that it takes while reset holds the gate open are
never read.

In a pipeline that takes a sample every 4 cycles its stages overlap, so a
gate that opened on any stage would be open in every cycle. Each stage
strobe of the mixer, sync, AGC and line loop gets a gate of its own. Each enable is a register output or a small function
of registers (the FIFO's entry decode is the write pointer compared with a
constant, ANDed with the push), because the gate's clock arrives ahead of
its registers' leaves and the enable path has a little less than a cycle.
Registers with an asynchronous reset keep it. The gates' test enable is
``scan_en`` or reset as above, so a gated register takes its reset value and
shifts in scan like any other.

The correlator's window read data and the register bus's read data load in
nearly every cycle, with no load condition of their own, so a gate would
change what they hold between reads though not what reaches the ports.
They stay ungated in release 2.1 (0.44 mW together in R015).

Three kinds of register stay ungated. The datapath's operand, weight and
product registers load in every cycle of a sample's schedule (the time
sharing that the specification asks for), so a gate would save nothing. The
south strip's port registers at the top and the partition's own port
registers stay on plain leaves, since the port budgets of both levels count
from the mean arrival. A gate adds about 0.3 ns at the slow corner to the
registers below it, and the strip's clock script aims each section at its
registers' mean without it. Registers of a few bits, whose gate would draw
more than it saves, also stay as they are.

The kit has one clock gate with a test enable, sg13g2_slgcp_1, in one
drive strength, and the tree builder's own cell list leaves it out. The RTL
instantiates it, and each gate drives one net, which the tree builder
buffers as a subtree of its own, so its small output drives at most a few
buffers close by. The tree builder takes each gate as part of the tree and
builds a subtree below it. The placer puts a gate beside its registers because the gate's
clock output drives nothing else. A group of more than about 60 flops, such
as a delay line, gets one gate a bank of registers, so that each gated
subtree stays short.

Port budgets
------------

The stream ports are registered at the pins, so each budget is what the
period leaves after the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports (func, slow corner)
     - External
     - Internal at 7.142 ns
   * - ``iq*`` inputs
     - 3.1 ns
     - 7.142 - 3.1 - 0.23 = 3.812 ns to the port register
   * - ``vid*`` outputs
     - 3.5 ns
     - 7.142 - 3.5 - 0.23 = 3.412 ns from the port register
   * - ``aud*`` outputs
     - 4.2 ns
     - 7.142 - 4.2 - 0.23 = 2.712 ns from the port register
   * - ``reg_*`` in and out
     - 16 ns
     - 40 - 16 - 0.23 = 23.77 ns

The external delays stay as they were at 130 MHz, because the neighbours
keep their own delays, so the inside shares shrink by the 0.55 ns that the
period loses. Budgets count from the mean clock arrival at the port
registers. The inside figures are before the launching clock's 5% derate
on its 2.0 to 2.7 ns of insertion (0.10 to 0.14 ns) and a strip register's
offset from the mean (at most about 0.1 ns in the last releases), which
sign-off's port timing counts. The audio outputs are then left about 2.5
ns for a register's clock-to-output and a buffer into 50 fF. Every input is driven by sg13g2_buf_4 (clocks too), and the
outputs carry 20 fF (video and register port) or 50 fF (audio, which goes
to the farther neighbour).

Every partition port is registered inside the partition, so the partition's
budget splits one cycle between the top's route and one register inside.
The inside share is the port register's clock-to-output or setup (0.45 ns),
its wire and port buffer into 400 fF (0.6 ns), the slew at the pin (0.3 ns)
and the setup uncertainty (0.23 ns): 1.58 ns, taken as 1.60 ns. The path
study of run R030 measured up to 1.52 ns inside on release 3.0's layout at
130 MHz and 1.49 ns on its RTL laid out at 140 MHz, so 1.60 ns leaves at
least 0.08 ns for sign-off's extraction. A boundary path that used both
shares whole must still keep the flat setup floor of +0.20 ns, so the
outside share is the period less the inside share and the floor, rounded
down to 0.1 ns: 7.142 - 1.60 - 0.20 = 5.342, so 5.3 ns for a top route of
up to 2.5 mm between a top register and a partition register (5.9 ns at
130 MHz, by the same rule with 0.2 ns more inside). The top is timed with
the partitions' own timing views, so its boundary paths see the real
inside delays, and the flat study of R030 found none within 0.5 ns of the
flat floor.

Stage margins
^^^^^^^^^^^^^

Each stage of the flow repairs setup against the sign-off uncertainty plus
a margin of its own, for what the stage cannot yet see. The margins are the
same at 140 MHz as at 130 MHz.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Reason
   * - synthesis
     - 0.40 ns
     - 0
     - ideal clocks and fan-out wires before scan: the scan mux costs about
       0.18 ns a path at the slow corner, and placement reads long nets
       about 0.2 ns worse than the estimate
   * - placement
     - 0.25 ns
     - 0
     - no clock tree yet: the tree's skew between gated and free branches
       and SRAM clock pins, and global-route detours, cost 0.15 to 0.25 ns
   * - clock tree
     - 0.10 ns
     - 0.10 ns
     - wires are still estimates (about 1% of the period moved at global
       route), and hold into the SRAMs needs 0.1 ns
   * - routing and ECO
     - 0.25 ns
     - 0.12 ns
     - the flow extracts nominal RC and sign-off's slow corner 1.12 times
       the capacitance (up to 0.42 ns on the top's longest port net), its
       fast corner 0.88 times

The partition's ECO stage repairs its routed paths to 0.35 ns on the
flow's extraction rather than 0.25. Flat timing holds the partition's own
register paths to +0.20 ns at sign-off, and sign-off's flat timing read the
deepest of them 0.086 ns below the flow's extraction on the first layout of
this grade (+0.169 ns after a repair to 0.25 ns, run R031). 0.35 ns is the
floor, that difference and 0.06 ns for the spread between builds. The other
stages and the top keep the margins above.

The specification asks for the margins to be released to sign-off values
at routing. The routing margin is what the flow's nominal extraction reads
short of sign-off's slow corner, so a routed path at the margin sits at
sign-off's values as sign-off reads them. The longest port net of the top
needs more than that (0.42 ns), and the top's routed port paths end well
above it. The flat floors at sign-off stay +0.20 ns for setup and +0.10 ns
for hold.
A deep path inside a partition reads about 0.07 ns worse at sign-off than on
the flow's extraction (run R030), so it must end the flow at about +0.27 ns
flat to meet the floor. That is why the VSB filter's product sum gets its
own register at 140 MHz (see VSB schedule below), and why the partition's
ECO target above covers the rest.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
   * - Die
     - 3,200 x 1,990 (6.368 mm2, ratio 1.61)
   * - South I/O strip
     - 3,139.68 x 79.38 (21 rows), port registers, their reset retiming register, the ``clk_core`` reset synchronizer and repeaters
   * - Partition row
     - four partitions of 771.42 x 1,583 with 17.70 um channels, 18.90 um above the south strip
   * - North strip
     - 3,139.68 x 238.14 (63 rows), top logic and the two profile SRAMs
   * - Margins
     - 30 on every side for pin access and the supply straps' ends

The die keeps release 3.0's 3,200 x 1,990 um, and its core is the box from
(30.24, 30.24) to (3,169.92, 1,958.04) um, 510 rows of 6,541 sites.
The partitions are 771.42 um wide (see Partition outline) and stand at a
step of 789.12 um (1,644 tracks of 0.48 um), at x = 30.24, 819.36,
1,608.48 and 2,397.60 um and y = 128.52 um, with channels of 17.70 um, and
the last one ends 0.90 um inside the core's east edge. The channels are
for routing only and hold no cells; the partitions' pins are on their
south and north edges, so no pin faces a channel. The
height is 2 x 30 + 79.38 + 18.90 + 1,583 + 8.38 + 238.14 = 1,987.8 um, with
the north strip on the core's top 63 rows, rounded to 1,990. Release 2.4's die was 3,300 x 2,121 um (6.9993 mm2, ratio 1.56), set
by partitions of 783 x 1,714 um. Release 3.0's partitions hold 13.8% less
standard-cell area, which at the old width would have lowered them below
the SRAM column and put the die ratio over 1.65, so the partitions and the
die narrow as well as lower, to a ratio close to 1.6.

The north strip is sized by the top's own cells, which release 3.0 leaves
as they were (413,438 um2 placed, of which 293 cells stand in the south
strip, against 414,240 um2 in release 2.4). The die is 100 um narrower, so
the strip's rows beside the profile SRAMs and their halos hold 3.9% less
area (about 588,000 um2). The top still places at its density of 0.70,
routes with no overflow and no router violations and meets setup by 0.36 ns
at global routing (development build of 25db7e1, run R028), so the strip
keeps its 63 rows; at 62 rows it would hold about 8,700 um2 less beside
the SRAMs. With release 4.3's 771.42 um partitions and 17.70 um channels
the top places 412,272 um2, its global route leaves 440 gcell edges over
their adjusted capacity (release 4.2: 754), all but 11 in the north strip
and the gap under it and one of them at the north end of a channel, and
detailed routing ends with no violations (run R038).

The south edge holds three pin groups in the neighbours' bit-interleaved order
(bit b of channels 0, 1, 2 and 3 side by side). The video group faces the
adjacent measurement engine, the channelizer group sits around the clock pin at
the centre, and the audio group faces the audio processor. The pins keep their
4.8 um pitch, so the groups take 269, 490 and 634 um of the 3,140 um edge
as before (video at x = 40 to 304 um, the channelizer group at 1,360 to
1,845 um around the clock pin at 1,599.84 um, audio at 2,532 to 3,160 um),
and the centre group stays on the die's centre line. The
interleaved pins cannot reach their partitions through the partitions,
which block Metal1 to Metal5, so the south strip is the top channel where the
four channels' buses cross, on Metal3 and Metal5 (about 150 horizontal routes
at the centre cut against 378 tracks, 189 each on Metal3 and Metal5 at the
0.42 um pitch of the horizontal tracks over the strip's 79.38 um; vertical
tracks are 0.48 um apart).
The port registers stand at their pins, so a crossing of up to 3 mm is a
whole register-to-register cycle. This strip is the one exception to "top
logic in a north strip" and holds only stream port registers, their
repeaters and the ``clk_core`` reset synchronizer. The synchronizer stands
there between ``rst_core_n`` at the south edge and the partitions' reset
pins, which are on their south edges, so that its release reaches all four
partitions within the cycle. The channels between partitions are for routing
only. The register port and ``reg_irq`` are on the west edge, the scan ports
on the north edge.

In each partition the three SRAMs form one column along the east edge,
rotated so that their pins face west into the logic: the delay line at the
south next to the front end and the equalizer, the two GCR SRAMs at the north
next to the GCR capture and the north-edge ports. The data flow did not
change with release 3.0 (the same units in the same order, and the same
SRAMs on the same sides of them), so the column keeps its place and order.
It is 1,542.8 um tall with its gaps, which fits the 1,568.7 um core of the
new outline with 26 um of rows above it. The front end and the audio path
fill the south part next to the stream ports, the equalizer the middle, and
the GCR capture and register decode the north part. No unit is fenced: the
placer puts each unit by its connections, and in the release 3.0 placement
the AGC lies near the west edge at about y = 960 um of the 1,568.7 um core
(run R028), as in release 2.4. The stream pins stay on
the south edge and the register, GCR and test pins on the north edge, over
the 529 um of logic west of the column's halo. The two profile SRAMs sit
unrotated against the north core edge of the top with their pins facing
south.

Partition outline
^^^^^^^^^^^^^^^^^

A partition's SRAMs take 0.150 mm2 (two-port, 685.49 x 219.77) plus 2 x
0.080 mm2 (single-port, 416.64 x 191.34), 0.310 mm2 in all. The outline is
fixed at each RTL freeze from the measured placed standard-cell area at 62%,
the specification's utilization at RTL freeze. Utilization here is the
floorplan check's: its count of the placed cells' area over the core's rows
less the SRAMs' footprints and halos. The check holds the placement to the
window of 61.5% to 62.0% in CI, and the outline aims at its middle, since
the placement takes some of any room it gets and outlines a few sites apart
place differently by up to about 0.3%.

At the freeze of release 4.2 the placed partition holds about 547,000 um2
(scan flops, shared ties, spares and placement repair in; 546,982 to 547,564
um2 in outlines 23 to 38 sites wider than release 4.0's, run R038). At
61.75% that needs about 886,000 um2 beside the SRAMs. The core keeps its 415
rows (1,568.7 um), taller than the SRAM column's 1,542.8 um, and is 1,589
sites (762.72 um) wide, so the outline is 771.42 x 1,583 um, where the
placement holds 547,564 um2 (61.81%, run R038). The routed partition stays
under its bound of 68%. The die and the top's strips stay as they were,
and the three channels give the width back (section Floorplan).

Power and layers
----------------

The partition routes signals on Metal2 to Metal5, with Metal1 rails, Metal5
straps and TopMetal1 straps that are its supply pins. The rotated SRAMs' supply
pins run on Metal4 and are fed from the partition grid. The top routes signals
up to TopMetal1 and uses TopMetal2 for power only. Its TopMetal2 straps are the
block's supply pins, fed at both ends on the west and east edges, and they join
the partitions' TopMetal1. The static IR drop of 3% per rail is shared as 1.5%
in the partition and 1.5% at the top, because the drops of the two levels add.
TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside them
for over 50 um (the kit's rule TM2.bR).

The grids keep their pitches in the new outline. The partition has 15 VDD
and 16 VSS TopMetal1 straps across its 771.42 um (50 um pitch) and Metal5
straps every 52.92 um up its 1,583 um. The top's TopMetal2 straps stay 10 um
wide every 100 um, VSS at y = 40 and VDD at y = 90 um and then every 100 um,
so the 1,990 um die holds 20 VSS straps (up to y = 1,940 um) and 19 VDD
straps (up to y = 1,890 um), each now 3,200 um long, 320 squares of 0.0146
ohm (4.7 ohm). A strap fed at both ends drops I R / 8 at its middle: with
0.25 A shared by 19 straps, 13.2 mA x 4.7 ohm / 8 = 7.7 mV, under the 18 mV
share. Fed at one end alone it would drop I R / 2, 31 mV, so the chip's
grid must join both ends of every strap. The partition's grid is release
2.4's at the same pitches over a smaller area, where the partition's own
drop was 0.5 mV (run R026); the release run measures both levels.

The block's own sign-off feeds the top's grid at both ends of every
TopMetal2 strap, as the chip's grid will: at x = 1 and 3,199 um of the new
die, on the 19 VDD straps (y = 90 to 1,890 um) and the 20 VSS straps (y = 40
to 1,940 um). Release 2.4's configuration listed the ends of its own die's
straps (x = 3,299 um, up to y = 2,090 um), which lie off the new die.

Spare cells
-----------

From release 2.2 both levels carry spare cells in their base layers, so that
a later fix can be made in the metal and via masks alone. A spare is a kit
cell whose inputs are tied and whose output is left open. An ECO reconnects
spares by rewiring only: their tie connections are removed, their pins are
joined to the nets of the fix, and no cell is added, removed, moved or
resized.

Mix
^^^

The kinds are those that synthesis maps a small fix to when it is limited to
two-input gates, the two and-or-invert forms, a 2:1 mux, an inverter and a
buffer, and a flop: ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``,
``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``inv_1``,
``buf_1``, ``buf_2`` and ``sdfrbpq_1``. The flop is the scan flop with reset
that every register of the design becomes. The logic kinds come in their
smallest drive, so that they fit anywhere, and ``buf_2`` drives the few nets
of a fix that must go further than a block of spares.

We sized the mix against one real fix, the AGC's tip sum of design review
DR-30 (the pre-limit value summed in the tip window, section AGC and clamp).
Synthesis of the patched RTL limited to these kinds, compared net by net with
release 2.1's routed partition (``eco/spare_patch.py`` at d7b5ad5), leaves 214 cells that
the routed partition does not already have, one flop and a hold mux for it
among them:

.. list-table:: DR-30's fix in spare kinds, and one spare block beside the AGC
   :header-rows: 1

   * - Kind
     - Cells of the fix
     - Spares in one block, release 2.2
     - Spares in one block, now
   * - ``nand2_1``
     - 62
     - 66
     - 34
   * - ``nor2_1``
     - 35
     - 38
     - 19
   * - ``o21ai_1``
     - 28
     - 30
     - 15
   * - ``a21oi_1``
     - 24
     - 26
     - 13
   * - ``inv_1``
     - 24
     - 26
     - 13
   * - ``or2_1``
     - 12
     - 13
     - 7
   * - ``xor2_1``, ``xnor2_1``
     - 9, 9
     - 10, 10
     - 5, 5
   * - ``and2_1``
     - 5
     - 6
     - 3
   * - ``mux2_1``
     - 5
     - 6
     - 3
   * - ``buf_1``, ``buf_2``
     - 0, 0
     - 3, 3
     - 4, 4
   * - ``sdfrbpq_1``
     - 1
     - 2
     - 2
   * - total
     - 214
     - 239
     - 127

Most of the fix rebuilds the subtraction of the clamp and the product, because
synthesis merged it with the limit of y, and an 18-bit adder for the sum, 28
cells deep. In release 2.2 the AGC got two such blocks, so that each held the
whole fix on its own and a second fix of the same size found a block of its
own.

DR-30's fix is now in the RTL, so the blocks serve the AGC's next fixes, whose
size is not known. Each block now holds half of DR-30's fix by kind, rounded
up, which leaves one cell of margin in the larger kinds (three in
``nand2_1``) and none in
``xor2_1``, ``xnor2_1``, ``and2_1`` and ``mux2_1``. A fix of half that size
fits in one block and one of its full size in the two together. Release
2.3's fix needed seven buffers to keep the reused nets within the fanout
limit, and a fix that spans both blocks needs a few more for the nets
between them, so a block holds four of each drive. Each block keeps its two
flops, so the partition still has 12 spare flops on its chains and its tree.

Blocks, clusters and ties
^^^^^^^^^^^^^^^^^^^^^^^^^

A fix that deep must keep its nets short. A spare of the smallest drive
charging 150 um of wire (about 26 fF) is slower by about 0.4 ns a stage at
the slow corner, which 28 stages cannot afford, while within a block of 39 x
38 um a net averages about 25 um (4.4 fF). The AGC's spares therefore stand
in two dense blocks of the mix above, packed in neighbouring rows, and the
two blocks stand side by side with a gap of a few microns, 44 um centre to
centre. A fix of DR-30's size then lies in one region of about 84 x 38 um,
where a net between the blocks is about 40 um (7 fF) on average and 120 um
(21 fF) at most, corner to corner. With 100 um between the blocks the
critical path of a fix split by bit would cross three times at 17 to 31 fF,
which leaves the cycle met by 0.03 ns at best (design review, DR-53).
Elsewhere a regular grid of small clusters serves
fixes of a few cells: one of each kind, two ``nand2_1``, ``nor2_1``,
``a21oi_1``, ``xor2_1`` and ``inv_1``, no ``buf_2``, and a flop.

Every logic input is tied low through ``sg13g2_tielo`` cells of its own block
or cluster, one for at most 8 inputs, because the library's fanout limit of 8
binds tie cells too. A spare flop has D tied low and RESET_B tied high
(``sg13g2_tiehi``), so that scan shifts through it.

Every spare is named ``spare_<cluster>_<kind>_<n>`` and every tie cell
``spare_<cluster>_tielo_<n>`` or ``spare_<cluster>_tiehi_<n>``. An ECO finds
spares by the query ``spare_*`` with their kind and place, and takes only
those that are still free: every input on a tie cell's net and the output
open. Spares used by a fix keep their names, since a name is in no mask.

Density and places
^^^^^^^^^^^^^^^^^^

The partition's placement is held to 61.5% to 62.0% (section Partition
outline). The grid's rule is one cluster a tile of about 258 x 425 um over
the partition's rows, none on the SRAM column, and two AGC blocks. Release
4.2's outline gives 3 x 4 tiles of 254.2 x 392.2 um, of which the four on
the SRAM column have no room, so the count is 8 clusters and 2 blocks.
They are 0.91% of the 547,564 um2 placed (run R038), and the placement
holds 61.81%.

.. list-table:: Spares by level
   :header-rows: 1

   * - Level and group
     - Places
     - Cells (ties in)
     - Area
   * - Partition, beside the AGC
     - 2 blocks
     - 2 x 161
     - 2,878 um2
   * - Partition, regular grid
     - 8 clusters
     - 8 x 23
     - 2,090 um2
   * - Partition, total
     -
     - 506
     - 4,968 um2
   * - Top, north strip grid
     - 10 clusters
     - 10 x 23
     - 2,613 um2

The areas are the kit's cell areas, as the layout measures them. The top's
grid has 14 tiles of 224.3 x 238.1 um across the north strip, and the four
that fall on the profile SRAMs hold no cluster. A block holds 127 spares, 33
``tielo`` for its 262 tied-low inputs and one ``tiehi`` for its two flops'
resets (1,439 um2), and a grid cluster 17 spares, 5 ``tielo`` and one
``tiehi`` (261 um2).

The grid spreads clusters evenly over the partition's standard-cell area,
outside the SRAM column and its halo. The AGC's blocks stand 22 um east and
west of its cells' centre after the first global placement. The placer puts
the AGC near the west edge at about y 960 um (centre x 63 um), above the
middle of the partition rather than in the south part with the rest of the
front end, and the blocks follow it there. A block is placed only where all its rows lie inside the
core and clear of every fixed cell, blockage and region. Where it does not
fit, the flow tries nearer, farther and turned places, and stops with an
error if none fits. In release 2.2 the larger
blocks covered the places of about 36 registers of release 2.1's placement,
which the clock tree served with about four more leaves. The tree did not
grow with the blocks otherwise (section Clocks, resets and modes).

At the top, spares stand in the north strip alone: the south
strip may hold only the cells of ``u_io``, ``u_io_reset`` and
``u_core_reset`` (port registers, their reset retiming register and the
``clk_core`` reset synchronizer), buffers and inverters (repeaters and the
clock stages) and physical cells
(floorplan check), and the channels between partitions are for routing only.
A metal-only fix of a south-strip port register would therefore need wires of
about 1.6 mm to the north strip with ``buf_2`` spares along them, and no spare
flop is on ``clk_reg``. Such fixes are outside what the spares of release 2.2
serve.

Spare flops
^^^^^^^^^^^

Spare flops are inserted after the first global placement and before the
scan chains are stitched, so that they join the chains like every other flop,
and their clock pins are on ``clk_core`` when the tree is built. An ECO then
needs no change of a chain or of the tree. A flop that takes part in a fix
keeps its scan connections. Its D pin, and RESET_B where the register needs a
reset, move to the fix's nets, and a register behind a clock gate takes the
gate's enable as a hold mux, because the spare is on the ungated clock.

The fix of release 2.3
^^^^^^^^^^^^^^^^^^^^^^

Release 2.3 made DR-30's fix from these spares (R022). It took the 214
cells of the table, 7 buffers that keep the reused nets within the fanout
limit, and 17 pins of the old logic moved onto tie nets that the used
spares had left. A block holds 6 buffers, so the mapping took the seventh
from the other block. The paths from the clamp and the product into the tip
sum are timed as two cycles (section AGC and clamp), since the old logic
that the fix reads already ends late in the cycle.

What a fix leaves
^^^^^^^^^^^^^^^^^

Cells of the old logic that a fix no longer reads (the adder that summed y,
for DR-30) stay where they are with their inputs connected, since cutting
them loose would leave floating inputs or need tie cells. Their outputs load
nothing. They still switch with their inputs, which the power figure of the
ECO's run counts. No antenna diode can be added in a metal-only ECO, so new
wires must pass the antenna rule by their routing alone. The ECO's frozen
layers are TopVia1 and TopMetal1, above the partition's signal layers. The
grid's lower layers carry rails and via stacks that the new wires meet, and
the grid, IR drop and LVS checks judge them.

Cost
^^^^

The spares add about 5,000 um2 to the partition (7,337 um2 in release 2.2),
and 2,600 um2 to the top's north strip.
Their inputs never switch, so they draw leakage alone, about 0.06 uW a
partition and 0.3 uW for the whole block at the typical corner by the
library's average leakage of each kind (0.1 and 0.4 uW with release 2.2's
larger blocks). Each spare
flop's clock pin and its share of the clock leaves draw about 6 uW on the
workload (the figures of section Clock gating): about 0.07 mW for a
partition's 12 flops and 0.06 mW for the top's 10, 0.35 mW for the whole
block. Run R020 has the measured figures.

Estimate figures
----------------

Before routing, the flow prices wires with two kinds of figures, chosen
apart. Each layer's R and C (``set_layer_rc``) price the global route, and
the specification's correlation is measured on them. One R and C for all
signal wires and one for clock wires (``set_wire_rc``) price the placement's
wires, on which placement and the clock tree's repair work. Both come from
``flow/tech/rc_fitted.tsv``, one set for each level, fitted by
``flow/tech/fit_rc.py`` to the route stage's extraction of this flow's own
layouts (run R012): per layer on the lengths that the global route gives
each layer, and for ``set_wire_rc`` on the placement's lengths, so that long
nets weigh by their size. The platform's figures price resistance at four
to five times extraction at the top. The fitted set was kept because it
brings the most nets within 10% and keeps the route stage's slack and the
post-CTS estimate's correlation passing at both levels (``RC_LAYERS`` and
``RC_WIRES`` in the Makefile name the tables).

Processing definition
---------------------

This section defines every output bit. The Python reference model
(model/atvd) follows it line by line and the RTL matches the model bit for
bit. We count input samples n from 0 at the first sample accepted after reset,
and resampled samples m from 0 at the first resampler output.

Notation: ``>>`` is an arithmetic shift right (it rounds toward minus
infinity), ``sat(x, b)`` clips x to the b-bit two's complement range,
``usat(x, b)`` clips x to 0 .. 2^b - 1, and ``clip(x, lo, hi)`` clips to the
given range. Values named "wrap" are kept modulo 2^32 as two's complement.

Every feedback loop has a latency in samples. An update computed from sample
n is used first by sample n + L, whatever the input pacing, so the RTL holds a
ready update until that sample arrives. This keeps the output independent of
pacing and of the resampler FIFO's backlog.

Sine table
^^^^^^^^^^

``SIN[a] = floor(2047 * sin(2 pi (a + 0.5) / 1024) + 0.5)`` for a = 0 to
1,023, and ``COS[a] = SIN[(a + 256) mod 1024]``. The half-step offset gives
exact quarter-wave symmetry, so the RTL stores one quarter of 256 words. It
keeps them as 64 coarse words (every fourth angle) and a 6-bit step for each
of the 256 angles, which is smaller than the whole table.

Mixer
^^^^^

State: ``phase`` (32 bits, unsigned, reset 0), ``integ`` and ``corr``
(wrap, reset 0). ``I`` and ``Q`` are the sample's 12-bit fields.

.. code-block:: text

   a  = phase >> 22
   mi = sat((I * COS[a] + Q * SIN[a]) >> 11, 12)
   mq = sat((Q * COS[a] - I * SIN[a]) >> 11, 12)
   if CARRIER_LOOP.enable:
       integ = integ + (mq << ki)                    (wrap)
       corr[n] = integ + (mq << kp)                  (wrap)
   else:
       integ = 0
       corr[n] = 0
   phase for sample n+1 = phase + CARRIER_FREQ + corr[n-1]   (mod 2^32; corr[-1] = 0)

The carrier loop's latency is two samples: the correction from sample n first
moves the phase of sample n + 2.

VSB filter
^^^^^^^^^^

A 17-tap complex-in, real-out FIR. ``HI`` is symmetric and ``HQ``
antisymmetric, so the RTL pre-adds and needs 17 products a sample. Samples
before n = 0 are 0.

.. code-block:: text

   v[n] = sat((sum over k = 0..16 of HI[k] * mi[n-k] + HQ[k] * mq[n-k]) >> 10, 12)

.. list-table:: Coefficients, k = 0 to 8 (k = 9 to 16 mirror them: HI[16-k] = HI[k], HQ[16-k] = -HQ[k])
   :header-rows: 1

   * - Set
     - k=0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - HI, 525
     - -18
     - -61
     - -47
     - -18
     - 25
     - 82
     - 166
     - 244
     - 278
   * - HQ, 525
     - -33
     - 14
     - 72
     - 111
     - 143
     - 166
     - 161
     - 103
     - 0
   * - HI, 625
     - 53
     - 13
     - -52
     - -61
     - -45
     - 19
     - 135
     - 279
     - 342
   * - HQ, 625
     - 7
     - -45
     - -9
     - 54
     - 123
     - 190
     - 224
     - 160
     - 0

``CH_CTRL`` standard selects the set. HI sums to exactly 1,024 in both sets,
so the DC gain is 1, and every coefficient fits the 10-bit signed weight of
the RTL's multipliers.

The filter has to pass the picture with a Nyquist slope and keep the FM sound
carrier off the video. In the carrier-locked baseband the sound sits at
+4.5 MHz (525) or +5.5 MHz (625), only about 1 MHz above the top of the
video, and 17 taps cannot make a sharp edge there. We therefore place a
double zero on the sound carrier and let the passband end early. Each set is
a weighted least-squares fit of the real amplitude A(f), the response
G(f) = sum (HI[k] - j HQ[k]) e^(-j w k) / 1024 turned by e^(j 8 w), on an
8,192-point grid. The targets are:

* a Nyquist slope rising linearly from 0 at -0.75 MHz through 1 at 0 to 2
  at +0.75 MHz, and 2 up to 3.5 MHz (525) or 4.4 MHz (625), weight 1
* 0 below -1.25 MHz, weight 3
* 0 within 150 kHz of the sound carrier, weight 300, and 0 above that, weight 1

The fit is constrained to A = 0 and dA/df = 0 at the sound carrier and to
A(0) = 1. The coefficients are then rounded at a scale of 1,024, and the
centre tap is set so that HI sums to 1,024. The model's design script
(``python3 model/vsb_design.py``) prints the sets and the figures below, and
with ``--check`` it fails when the model's tables differ from the design.

.. list-table:: Response of the sets, against the passband gain of 2 (``python3 model/vsb_design.py``)
   :header-rows: 1

   * - Figure
     - 525
     - 625
   * - Worst gain within 150 kHz of the sound carrier
     - -48.3 dB
     - -42.5 dB
   * - -3 dB video bandwidth
     - 2.87 MHz
     - 3.82 MHz
   * - Passband peak
     - +1.6 dB at 1.7 MHz
     - +1.4 dB at 2.5 MHz
   * - A(f) + A(-f) at 0.25, 0.5 and 0.75 MHz
     - 2.03, 2.10, 2.21
     - 1.99, 1.98, 1.97

The price is bandwidth. The earlier sets had no zero and reached about
4.0 MHz (525) and 4.9 MHz (625), but they left the sound carrier only 7 dB
and 9 dB below the passband. Sound at a usual -10 dB then put a ripple larger
than the sync depth on the video and broke the sync slicer (design review,
DR-18). A longer filter or a separate sound trap would keep the bandwidth,
but either needs more than the four multipliers that serve a sample every
four cycles, so we keep 17 taps and accept the narrower picture. The model's
sound check (``python3 model/check_sound.py``) finds a ripple of 1.7 codes on
v at -10 dB in both standards, 0.6% of the 300-code sync depth.

The narrower band also lowers the colour subcarrier by 12.3 dB (3.58 MHz)
and 9.9 dB (4.43 MHz) and the top of the GCR chirp by 33 dB (4.2 MHz) and
23 dB (5.0 MHz). The output is luma, so the colour loss is accepted. The
correlation peak of a GCR is about 13% lower and its first side lobes stand
6 or 7 lags out at about 43% of the peak, so ``PEAK_GUARD`` should be 8 or
more. Above the sound band the worst response is -16.7 dB at 5.94 MHz (525)
and -15.4 dB at 6.97 MHz (625), where the adjacent channels' picture carriers
lie. We rely on the channelizer ahead of the block to reject those channels.

Note that the narrower band makes the sync edge ring more, to about 95 codes
below the flat tip just after the falling edge. Release 1.0 took the minimum
of a line as the tip and so settled at gains of 2,731 (525) and 2,867 (625)
against 3,060 (design review, DR-23), and release 1.1 averages the tip inside
the sync pulse instead.

VSB schedule
""""""""""""

The RTL folds the 17 taps into eight in-phase pairs, eight quadrature pairs
and the centre tap, and four multipliers take one slot of four pairs a
cycle over the four cycles of a sample. Counting cycles from the one after
``mix_valid``, slots 0 to 3 load their operands at the ends of cycles 0 to
3 (the weights are decoded from a registered standard and slot). From
release 4.0 the slot's four-product sum is registered at the ends of cycles
1 to 4, and the accumulator takes it at the ends of cycles 2 to 4, starting
from the centre product in cycle 2. The centre tap's weight is a constant
of the standard (278 or 342), so its product is a fixed shift-and-add of
the tap and needs none of the four multipliers. The last slot's sum is not
stored: in cycle 5 the accumulator's adder gives the finished sum, and
``v`` takes it shifted and saturated at the end of that cycle, as it took
the accumulator before. ``v_valid`` is registered from the stage strobe at
the end of cycle 6, so it is high in cycle 7 with ``v`` stable since cycle
6, and the unit's ports keep release 3.0's timing. The delay line holds still until the next
sample's shift, four or more cycles later, so the centre tap is still the
sample's own in cycle 2. A sample four cycles behind starts its sum in its
own cycle 2, a cycle after ``v`` has loaded, and no other sample's cycle 2
can fall in cycle 5, so the adder's input select is free there.

At 130 MHz the decode, a 13 x 10 product, the four-product sum and the
accumulate took 32 cells and 6.6 ns in one cycle, and it was the worst flat
path of release 3.0 (run R030). Split, the longer part drops the
accumulate, and the shorter is one 25-bit add with the shift and
saturation. The sample spacing that this relies on is the unit's own
assertion, checked in every bench run.

AGC and clamp
^^^^^^^^^^^^^

Negative modulation puts the sync tip at the largest carrier amplitude. The
AGC scales and inverts it, so that the sync tip sits at code 64 and blanking
at 960 of the 12-bit video (16 and 240 of the 10-bit output).

Once a line the loop measures the tip and the back-porch level as means
over two windows of 32 samples, counted from the sample at which the sync
unit accepted the edge. It then moves the gain towards a sync depth (level
minus tip) of 896 and the clamp towards a level of 960. The gain needs a tip
window that lay wholly below the slicer level, but the clamp only needs a
full back-porch window.

The back-porch level is the mean of y. The tip is the mean of the scaled
sample before its limit at code 0 (clamp - p, limited to -2,048 to 4,095).
The tip sits only 64 codes above that limit, and noise cut off at 0 would
lift a mean of y, so that the loop settled high (design review, DR-30).
Release 2.2 took the mean of y for the tip as well, release 2.3 changed it
by a metal-only fix, and from release 2.4 the change is in the RTL.

The AGC forms the pre-limit value again in the sample's update cycle, from
the clamp and the product. Both still hold that sample's values then,
because no two samples come in consecutive cycles: the product loads two
cycles before the update and the clamp at least two. An assertion in the
unit checks this premise in every simulation. A build from the RTL places
the limit and the sum beside the subtraction that makes y, so the path into
the tip sum is timed as one cycle. Release 2.3's fix reused old logic that
ended late in the cycle and needed a two-cycle exception on these paths.

.. list-table:: Averaging windows
   :header-rows: 1

   * - Window
     - Samples after the edge
     - Time after the edge
     - ``pos >> 5``
   * - tip
     - 64 to 95
     - 2.4 to 3.5 us
     - 2
   * - back porch
     - 192 to 223
     - 7.1 to 8.3 us
     - 6

.. list-table:: AGC state
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Holds
   * - ``gain``
     - 12
     - 1024
     - gain, 1,024 for 1.0
   * - ``clamp``
     - 16, signed
     - 960
     - output code for v = 0
   * - ``tip_sum``
     - 18, signed (17 in release 2.2)
     - 0
     - sum of clamp - p, limited to -2,048 to 4,095, over the tip window (of y
       in release 2.2)
   * - ``tip_valid``
     - 1
     - 0
     - every sample of the tip window so far was below ``THR``
   * - ``level_valid``
     - 1
     - 0
     - the back-porch window may move the clamp
   * - ``sync_missing``
     - 1
     - 1
     - no edge yet, or sync lost since the last edge
   * - ``bp_sum``
     - 17
     - 0
     - sum of y over the back-porch window
   * - ``bp_count``
     - 6
     - 0
     - samples in ``bp_sum``
   * - ``pos``
     - 12
     - 4095
     - position of the next sample after the edge, held at 4095

``hedge_known[n]`` is true when the sync unit accepted a horizontal edge at
sample n - 2, and ``vquiet[n]`` when its ``vhold`` was 0 after that sample.
``sync_lost[n]`` is the sync unit's pulse for sample n, which the AGC sees
before the update of sample n + 1 (in the RTL it comes with ``hedge_valid``
on the ``sync_lost`` input of ``ch_agc``). ``THR`` is the slicer level of
the sync unit (512).

.. code-block:: text

   p    = (v[n] * gain) >> 10
   y[n] = usat(clamp - p, 12)
   if hedge_known[n]:
       if AGC_CTRL.enable and vquiet[n] and bp_count == 32 and level_valid:
           tip   = tip_sum >> 5
           level = bp_sum >> 5
           if tip_valid:
               gain = clip(gain + ((896 - (level - tip)) >> gain_shift), 64, 4095)
           clamp = clip(clamp + ((960 - level) >> clamp_shift), -32768, 32767)
       tip_valid = level_valid = not sync_missing
       sync_missing = 0
       tip_sum = 0; bp_sum = 0; bp_count = 0; pos = 3
   else:
       if pos >> 5 == 2:
           tip_sum = tip_sum + clip(clamp - p, -2048, 4095)
           if y[n] >= THR: tip_valid = 0
       if pos >> 5 == 6: bp_sum = bp_sum + y[n]; bp_count = bp_count + 1
       pos = min(pos + 1, 4095)
   if sync_lost[n]: sync_missing = 1

Note that ``tip`` can be negative (13 bits, signed) and that ``>>`` rounds
towards minus infinity. Release 2.2 added y[n] to ``tip_sum`` and had an
unsigned ``tip`` of 12 bits.

From release 3.0 the RTL keeps no register for ``bp_count``. After an edge it
always equals pos - 192, held to 0 to 32, and ``level_valid`` is low until the
first edge, so the unit tests ``pos >> 5 >= 7`` in its place.

The updates are used from sample n + 1. A write of ``AGC_CTRL`` sets
``gain`` to its gain field, and a write of ``AGC_CLAMP`` sets ``clamp``.
Either write also clears ``tip_valid`` and ``level_valid``. The line in
progress then gives no update, because its windows were measured before the
write and a correction from them would be added to the new value. A write
lands whole between two samples, after the update of the earlier one
("Register writes" below gives the cycle).

The loop resets disabled, because with negative modulation no fixed gain and
clamp suit every input level. Firmware presets gain and clamp for the
expected sync-tip level and then enables the loop. For a sync tip of 1,200
input codes that is a gain of 3,060 and a clamp of 3,648 (the VSB filter's DC
gain is exactly 1).

The windows come from the model's bar lines at that preset. The falling edge
rings down to code 0 and settles within 16 samples. The rising edge has its
50% point at sample 127 and starts to ring at sample 117, so the tip window
keeps about 20 samples clear of both. The back-porch window ends 31 samples
before the 525 picture starts (sample 254), whose step reaches about 10
samples back through the filters. At the preset and without sound both
standards read a tip of 67 or 68 and a level of 963, a depth within 2 codes of
896. Both windows are aligned to 32 samples, so the RTL selects them with
``pos[11:5]`` alone.

An echo shorter than the sync pulse repeats both edges inside the line. The
workload's echo (37 samples at -16 dB) repeats the falling edge at sample 37
and the rising edge at about 164, and each settles within about 10 samples.
Both windows start after that, so the direct and the delayed path stand at the
same level inside them and the depth is the one without echo. The release 1.0
window of 140 to 203 took in the repeated rising edge, which pulls the level
about 45 codes down and holds the gain about 5% high. A tip window from sample
32 would take in the repeated falling edge and hold the gain 0.3% to 1% high.
Echoes of about 55 to 98 samples repeat an edge inside the windows, and longer
ones fill the sync pulse with the delayed blanking level, which shrinks the
depth (``signals.agc_settings`` gives the preset for that case).

Register writes
"""""""""""""""

A write of ``AGC_CTRL`` or ``AGC_CLAMP`` lands between two samples n - 1 and
n, and every field of the written register changes at that point. Sample
n - 1 is scaled with the old gain and clamp, and its update uses the old
enable and corrections made with the old shifts. The load then sets the gain
or the clamp and clears ``tip_valid`` and ``level_valid``, whatever that
update left in them. From sample n on the new value, both new shifts and the
new enable are in force. The model applies such a write before sample n.

In ``ch_agc`` a sample is in flight from the cycle in which ``v_valid``
brings it to its update three cycles later (``stage[2]``). We count cycles
from W, the cycle in which ``ch_regs`` sees the write request. That is one
cycle after ``cfg_req`` at the partition's port, which is registered.

.. list-table:: Timing of an AGC register write
   :header-rows: 1

   * - Cycle
     - What happens
   * - W
     - ``ch_regs`` writes the register at the end of the cycle
   * - W + 1
     - the register reads back the new value, and ``agc_gain_load`` is high
       (``agc_clamp_load`` for ``AGC_CLAMP``)
   * - W + 2
     - ``ch_agc`` has registered the pulse
   * - W + 3 and later
     - the load is pending, and it is taken at the end of the first cycle in
       which no sample is in flight or the sample in flight has its update
   * - the load
     - ``gain`` or ``clamp`` is loaded and both valid bits are cleared, and
       for ``AGC_CTRL`` the enable and both shifts are taken into registers
       of ``ch_agc`` in the same cycle

Sample n is therefore the first sample whose ``v_valid`` is high in cycle
W + 4 or later, whatever the pacing. ``AGC_STATE`` shows the loaded gain or
clamp once the load is taken. The table below gives the outcome at a sample
every four cycles, with sample k brought in cycle T, by the cycle of the load
pulse.

.. list-table:: Write against a sample k brought in cycle T
   :header-rows: 1

   * - Load pulse high in cycle
     - The write lands
     - Sample k is scaled and updated with
   * - T - 3 or earlier
     - before sample k
     - the new fields
   * - T - 2 to T + 1
     - between samples k and k + 1
     - the old fields
   * - T + 2 to T + 5
     - between samples k + 1 and k + 2
     - the old fields, and so is sample k + 1

For example, let sample k carry ``hedge_known`` with the loop off, and let
the write turn the loop on. If the write lands before sample k, its load has
cleared the valid bits, and if it lands after, the update of sample k saw the
loop still off. Either way sample k gives no correction, and the first
correction comes from the first windows measured wholly after the write, as
in the model.

Settled level
"""""""""""""

With a ``gain_shift`` of 3 the gain correction is 0 while the measured depth
is 889 to 896 codes, so the loop may rest up to 2^gain_shift codes of depth
(0.9%) below the gain for the nominal depth of 896. We allow another 0.6% for
the estimator itself (ringing inside the windows, sound, the truncation of
both means). Verification requires:

* a settled gain within 1.49% (the dead band plus 0.6%) of the gain for the
  nominal depth (3,060 for a tip of 1,200 input codes), in both standards,
  with sound at -10 and at -26 dB, and with the workload's echo and sound at
  -10 dB;
* from a start 20% above and 20% below that gain, with the clamp that keeps
  blanking at 960, the gain inside the band after at most 100 accepted edges
  and to the end of a run of 260 bar lines that holds a vertical interval;
* with the preset for a tip of 1,200 and a tip of 1,560 at the input, sound
  at -26 dB, the gain inside the band of the gain for 1,560 (2,354) after at
  most 160 accepted edges and to the end of the same run, in both standards;
* from the nominal preset, with sound at -26 dB and the carrier off for 10
  lines up to 400 samples into the last broad pulse of field A, the gain
  inside the band at every sample of a run of 120 lines, in both standards;
* from release 2.3, with Gaussian noise of 40 and 60 codes rms in each input
  component, sound at -26 dB and a start 20% above and below, the mean of
  the gain at the accepted edges from the 100th to the end of the same run
  inside the band, in both standards.

With noise we judge the mean, because the noise in the windows makes the gain
wander around it from line to line at the recommended gain shift, whatever
the estimator. In the release 2.3 model the gain spans 2,989 to 3,093 after
the 100th edge at 60 codes (-2.3% to +1.1%), and 2,926 to 3,212 at 90 codes.

The release 2.3 model settles at 3,037 to 3,055 (-0.75% to -0.16%) and
enters the band after 66 to 82 edges (71 to 82 in release 2.2). A white bar
then reads 799 at the luma output against 800 nominal, where release 1.0 read
about 740 once settled. With the tip of 1,560 it ends at 2,350 and 2,351 and
enters the band after 80 edges (130 in release 2.2), and the dropout never
takes it out of the band. With noise its mean lies 0.12% to 0.47% below the
nominal gain, where the release 2.2 model lies 4.05% to 5.09% above at 60
codes and 1.19% to 1.76% above at 40 codes.

.. list-table:: Mean gain with noise, from the 100th accepted edge (nominal 3,060)
   :header-rows: 1

   * - Noise, start
     - 525, release 2.3
     - 625, release 2.3
     - 525, release 2.2
     - 625, release 2.2
   * - 40 codes, +20%
     - 3,055.3
     - 3,052.4
     - 3,112.1
     - 3,113.9
   * - 40 codes, -20%
     - 3,050.3
     - 3,046.6
     - 3,096.5
     - 3,097.6
   * - 60 codes, +20%
     - 3,056.2
     - 3,051.5
     - 3,210.2
     - 3,215.8
   * - 60 codes, -20%
     - 3,050.8
     - 3,045.5
     - 3,183.8
     - 3,186.6

The release 2.2 model thus fails every case at 60 codes and the cases at 40
codes that start high, while those that start low pass at +1.19% and +1.23%.
Its bias at 40 codes lies close to the band's edge, so only the cases at 60
codes are required to fail on it. The AGC check (``python3 model/check_agc.py
--model TREE``) runs these 24 cases in about 50 s with 4 processes. ``make
model-checks`` runs it on the patched copy of the release 2.3 sources, where
it must pass, and on the release 2.2 and release 1.0 models, where it must
fail.

Special cases
"""""""""""""

The loop updates only at an accepted edge with a full back-porch window, and
the gain only with a valid tip as well. This is what happens away from plain
lines:

* After reset ``sync_missing`` is 1, so the windows of the first accepted
  edge are not used. The second edge starts the first valid windows and the
  third gives the first update. A core reset restarts the same way.
* An equalizing pulse (2.3 us, 62 or 63 samples) has ended before sample 64,
  so the tip window sees blanking and the line gives no update.
* The broad pulses fill both windows with the tip level, but the vertical
  sync comes 429 or 432 samples into the first of them, and ``vquiet`` stays
  low for four lines after it. With the equalizing lines the loop skips 9
  lines (525) or 7 to 8 lines (625) around each vertical sync.
* While sync is lost no edge is accepted and nothing changes. When the edges
  return, the first one updates from the last line before the loss if its
  windows were complete and valid, which is one step from a real sync pulse
  measured at the gain still in use. That first edge can lie anywhere in the
  line, so its own windows are not used. For example a dropout that ends 303
  to 507 samples into the last broad pulse of a field leaves a run below
  ``THR`` too short for a vertical sync, and both windows of the returning
  edge would measure a depth of about 0.
* An edge accepted at a crossing that is not a sync pulse (noise, an echo, a
  missing pulse) is usually followed by a tip window that is not all below
  ``THR``, so the gain stays. The clamp still follows that edge's back-porch
  window, by a quarter of its error at the recommended clamp shift.
* A signal much stronger than the preset (a tip of 1,560 at the preset for
  1,200) puts blanking below ``THR``. The sync unit then accepts a fall inside
  the picture, about 1,330 samples into the line, and the tip window after it
  lies wholly below ``THR``, so the gain is first driven the wrong way (to
  about 3,630 by line 30). The clamp follows the back-porch windows and lifts
  blanking back above ``THR``, the edges return to the sync pulses, and the
  gain comes back down at the recommended shifts in about 80 lines. Release
  2.2 took about 130, because its tip window read that tip, which lies below
  code 0, as 0.
* When one sync pulse is missing, the next accepted edge comes about a line
  later and updates from the windows of the line before the gap.
* A change of standard restarts nothing, because the windows are the same in
  both standards. The line in progress may be measured partly through either
  coefficient set, and both have a DC gain of 1.
* A write of ``AGC_CTRL`` or ``AGC_CLAMP`` while the loop runs costs the line
  in progress, as described above. The loop goes on from the written value
  at the second accepted edge after the write.

The colour burst, which the model's signals do not carry, covers about the
first 20 samples of the back-porch window in both standards. After the VSB
filter it stands 10 to 12 dB down, and its share of the window mean changes
sign from line to line with the subcarrier phase, so we expect it to move the
level by a few codes from line to line rather than offset it. This is not
verified.

Sync
^^^^

``N`` is 1,716 (525) or 1,728 (625). ``THR`` = 512, halfway between sync tip
and blanking. State: ``gap`` (13 bits, reset 8191), ``seen`` (reset 0),
``run`` (12 bits, reset 0), ``fall_gap`` (13 bits), ``vhold`` (14 bits, reset
0), ``lost`` (reset 0), ``field`` (reset 0), ``fc`` (3 bits, reset 0),
``line`` (10 bits, reset 0). ``y[-1]`` is 0.

.. code-block:: text

   gap   = min(gap + 1, 8191)
   cand  = y[n-1] >= THR and y[n] < THR
   hedge[n] = cand and (not seen or gap >= N - N/8)
   if hedge[n]:
       hfrac[n] = fraction below
       gap = 0; seen = 1; lost = 0
       line = min(line + 1, 1023)
   sync_lost[n] = seen and not lost and gap == N + N/2
   if sync_lost[n]: lost = 1
   if y[n] < THR:
       run = min(run + 1, 4095)
       if run == 1: fall_gap = gap
   else:
       run = 0
   vsync[n] = run == N/4 and vhold == 0      (N/4 is 429 or 432)
   if vsync[n]:
       field = 1 if N/4 <= fall_gap < 3N/4 else 0
       fc = (fc + 1) mod 8
       line = 0
       vhold = 4N
   else:
       vhold = max(vhold - 1, 0)

Integer divisions round down. ``field``, ``fc`` and ``line`` are the values
after the sample's own update. The edge's sub-sample position uses a
reciprocal table instead of a divider:

.. code-block:: text

   num = y[n-1] - THR          d = y[n-1] - y[n]          (0 <= num < d <= 4095)
   s   = leading zeros of d in 12 bits
   dn  = d << s                nn = num << s
   R   = RECIP[(dn >> 5) & 63], RECIP[i] = floor(2^18 / (2048 + 32 i + 16))
   hfrac[n] = min((nn * R) >> 8, 1023)

The edge lies at (n - 1) + hfrac / 1024 input samples.

Line loop and resampler
^^^^^^^^^^^^^^^^^^^^^^^

The resampler takes the samples y with their flags from a 16-entry FIFO and
writes 0, 1 or 2 outputs for each. It interpolates between the window's
samples w1 and w2 at the fractional position ``mu``. State: ``mu`` (23 bits,
1.0 = 2^22, reset 0), ``step`` (reset ``STEP_NOM`` = 2^22), ``integ`` (32 bits
signed, reset 0), ``res`` (15 bits signed, reset 0), ``lc`` (11 bits, reset
0), ``acquired`` (reset 0), one pending update, and the window w0 .. w3 =
y[n-3] .. y[n] (reset 0).

.. code-block:: text

   for each input sample n, in order:
       if a pending update is due at n: apply it (below)
       if hedge[n] and LINE_LOOP.enable:
           e = ((lc + 1) << 10) + hfrac[n] - (mu >> 12)
           e = ((e + (N << 9)) mod (N << 10)) - (N << 9)        (e in 1/1024 samples)
           d = e - res                                          (rate error of the line)
           if not acquired:
               update = jump: lc = (lc - (e >> 10)) mod N
               acquired = 1
               res = e mod 1024
           elif |e| >= 8 << 10:
               if |d| <= N << 8:
                   f = ((4096 << min(ki, 10)) / N) << max(ki - 10, 0)
                   integ = clip(integ + d * f, -2^24, 2^24 - 1)
               update = jump: lc = (lc - (e >> 10)) mod N
                              step = clip(STEP_NOM + (integ >> ki), STEP_NOM - 2^18, STEP_NOM + 2^18)
               res = e mod 1024
           else:
               integ = clip(integ + e, -2^24, 2^24 - 1)
               update = track: step = clip(STEP_NOM + (integ >> ki), STEP_NOM - 2^18, STEP_NOM + 2^18)
                               mu' = clip(mu + ((e << 12) >> kp), 0, 2^23 - 1)
                               res = e - ((mu' - mu) >> 12)
                               mu = mu'
           the update is due at sample n + 2
       while mu < 2^22:
           emit farrow(w0, w1, w2, w3, mu >> 10) with line counter lc
           lc = (lc + 1) mod N
           mu = mu + step
       mu = mu - 2^22

   farrow(w0, w1, w2, w3, t):
       c1 = w2 - w0
       c2 = 2 w0 - 5 w1 + 4 w2 - w3
       c3 = w3 - w0 + 3 (w1 - w2)
       u  = (c3 * t) >> 12
       u  = ((u + c2) * t) >> 12
       u  = ((u + c1) * t) >> 12
       return usat(w1 + (u >> 1), 12)

This is the Catmull-Rom cubic times two, so the last shift halves it. ``e``
is the line counter's position at the edge, the target is 0, and ``e`` is also
recorded in ``LINE_STATE``. An update is applied to the state at its due
sample: a jump subtracts from ``lc`` as it is then, and a track adds to
``mu``. The first edge after reset always jumps and only sets the phase, since
it says nothing of the line rate.

``res`` is what the last update left of the phase error: the fraction below
one sample after a jump, and after a track the error less the phase step
that ``mu`` took. The clip often cuts a track's step short, because ``mu`` is
below one sample when the update is applied. The phase error at the next
edge is that residual plus what the line rate added over the line, so ``d``
is the rate error alone. A later jump moves the step by that whole rate
error, ``f`` being the step change per unit of error, so a line up to 6.25%
off nominal locks within two lines. The integrator reaches that range only
with ki at most 6, and above ki = 10 the factor of ki = 10 is doubled for
each step of ki.

A line within the loop's range against a step at the other end of the range
gives a rate error of at most an eighth of a line, so one of more than a
quarter cannot come from the line rate. It comes from a wrong edge, such as
the first line-start edge after a run of mid-line equalizing or broad pulses
taken in the vertical interval, so that jump sets the phase and leaves the
integrator as it is. A wrong edge that gives a smaller error moves the step
for one line, and the next line measures the rate again from a correct
phase. Taking the whole phase error as the rate error would make every jump
after a wrong edge or after tracking overshoot, and a start inside the
vertical interval would never lock.

The update is due two samples after the edge sample, which leaves the RTL 8 cycles
at the fastest pacing for the loop: edge compare, reciprocal lookup, two
multiply stages, phase error, loop filter and phase update, one register each.
Every output carries ``hsync = (lc == 0)``, the ``field``, ``fc`` and ``line``
of its input sample, and ``vsync`` when it is the first output at or after an
input sample with ``vsync`` set.

Resampler input FIFO
^^^^^^^^^^^^^^^^^^^^

The resampler writes at most one output every four cycles, and a sample that
gives no output takes one cycle. At a nominal line and a sample every four
cycles, outputs match inputs and the FIFO stays nearly empty; an extra output
from a phase update is paid back by a skipped one. A line 5% short needs 1.05
outputs a sample, 4.2 cycles at 27 MS/s pacing against 4.81 available, so the
backlog drains by 0.6 cycles a sample. Sixteen entries hold more than the
largest burst of the channelizer's pacing. When the FIFO is full an arriving
sample is dropped, ``CH_STATUS`` bit 0 is set and the overflow event is sent.

At a sample every four cycles nothing drains, because the equalizer takes at
most one output every four cycles. Every extra output that the line loop makes
while it acquires, or while noise moves it, stays in the FIFO. From reset on a
clean signal the first edge only sets the phase and the backlog stays within a
few samples. A start in the middle of a frame made 31 extra outputs in the
front end's own runs, and a noisy input 259, both of which overflow at four
cycles and drain at 27 MS/s. A dropped sample is lost to the resampler,
equalizer and GCR capture, which do not count it; the mixer, VSB filter, AGC,
sync unit and audio have processed it.

An entry holds the luma word, the edge and vsync flags, the standard and a
change flag (16 bits). The line, frame count and field change only at an edge
or a vsync sample, and the FIFO never holds two edge samples, so they are not
stored in every entry. A pushed sample whose line, frame count or field differ
from those of the sample pushed before it sets the change flag and puts the
new values into a queue of two records beside the FIFO. When a flagged entry
starts, the record at the head of the queue becomes the output record's line,
frame count and field, and an unflagged entry keeps those of the sample
before it. An assertion checks that the queue never overflows.

Equalizer
^^^^^^^^^

``T`` = ``DENSE_TAPS``. The dense FIR works on the resampled samples centered
on blanking. The long-echo taps read past output codes from the delay line,
which keeps the last 1,536 outputs as three 10-bit codes per 32-bit word
(output m in word ``(m mod 1536) / 3``, bits ``10 (m mod 3)`` upward). The
dense taps before m = 0 hold 0.

.. code-block:: text

   x[m]  = r[m] - 960
   acc   = sum over k = 0..T-1 of EQ_COEF[k] * x[m-k]
   d_j   = clip(ECHO_DELAY[j], 8, 1535)
   fb    = sum over j = 0..3 of ECHO_GAIN[j] * (L[m - d_j] - 240)    if m >= 1536, else 0
   L[m]  = usat(((acc - 4 fb + 2048) >> 12) + 240, 10)

The feedback stays 0 until the delay line has been written once, because
unwritten SRAM words are unknown after reset and the recursion would keep
them. Each tap needs a new word every three outputs, so the four taps read six
words per three outputs with a one-word prefetch each. The shortest delay (8
outputs) covers the write packing (a word is written when its third code is
done) and the read pipeline. The dense FIR uses ceil(T / 4) multipliers, each
doing four taps per output through a four-way coefficient mux; the unused slots
of the last one hold zero coefficients.

``vid_luma`` is L[m], with the flags of output m.

Audio
^^^^^

Audio uses the mixer outputs mi and mq of every input sample. State: sound
phase (32 bits), the decimator sums, the pilot loop (as the carrier loop), the
filters and the rate accumulator, all reset to 0.

.. code-block:: text

   a  = sphase >> 22;  sphase = sphase + SOUND_FREQ
   si = sat((mi * COS[a] + mq * SIN[a]) >> 11, 12)
   sq = sat((mq * COS[a] - mi * SIN[a]) >> 11, 12)
   stage 1: sum si, sq over samples 8j .. 8j+7; d1 = sum >> 3
   stage 2: sum d1 over 8 consecutive d1; d2[k] = sum >> 3     (k-th, every 64 input samples)
   for each d2[k] (421.875 kHz):
       disc  = d2i[k-1] * d2q[k] - d2q[k-1] * d2i[k]           (d2[-1] = 0)
       mpx   = sat(disc >> FM_SHIFT, 16)
       b     = pphase >> 22
       pd    = (mpx * COS[b]) >> 11
       pilot loop: pint, pcorr[k] as the carrier loop with pd, pilot kp, ki, enable
       b2    = (pphase >> 21) mod 1024
       diff  = sat((mpx * COS[b2]) >> 10, 16)
       pphase for k+1 = pphase + PILOT_FREQ + pcorr[k-1]
       sum_f  = sum_f + (((mpx << 8) - sum_f) >> 5)               (24 bits)
       diff_f = diff_f + (((diff << 8) - diff_f) >> 5)
       racc = racc + 128
       if racc >= 1125:
           racc = racc - 1125
           emit left = sat((sum_f + diff_f) >> 8, 16), right = sat((sum_f - diff_f) >> 8, 16)

27 MS/s over 64 is 421.875 kHz, and 128/1,125 of that is exactly 48 kHz. The
pilot is multiplied by its own cosine as the phase detector, and the stereo
difference signal is demodulated at twice the pilot phase. The one-pole filters
(a coefficient of 1/32 at 421.875 kHz, a 75 us time constant) serve as
de-emphasis and as the anti-alias filter ahead of the 48 kHz pick.

GCR capture
^^^^^^^^^^^

A capture sums 1,024 consecutive resampled samples of one line over 1 to 8
fields with a programmed add/subtract pattern, in step with a free-running
field counter ``fc`` (mod 8, counted at every vertical sync). Firmware finds
the broadcast's 8-field phase once by trial captures, then starts each capture
at that count. Sums i are kept even in one SRAM and odd in the other, at
address i >> 1.

.. code-block:: text

   on arm (and not gcr_lock): state = armed, done = 0
   for each output m, in the state before the output:
       if state == capturing and vsync[m]:
           if count == 1024: fi = (fi + 1) mod 8
           else: state = armed
           count = 0
       if state == armed and vsync[m] and fc[m] == start: state = capturing, fi = 0, count = 0
       if state == capturing and line[m] == GCR_LINE.line and lc[m] - offset == count < 1024:
           i = count
           count = count + 1
           val = -r[m] if pattern bit fi else r[m]
           sum[i] = val if fi == 0 else sum[i] + val           (wrap)
           if i == 1023 and fi == fields - 1: state = done, done = 1, event

``count`` (11 bits) is the next sum of the field. A field takes its sums in
order, so done means that every sum holds exactly one sample of each
programmed field. A field that ends at its vertical sync without all 1,024
sums sends the capture back to armed, and it starts again at the next start
field, 8 fields after the one at which it began, with the first field
writing. That happens when the
line loop moves ``lc`` inside the window, or when the sync unit takes a noise
dip late in the line for the next edge, so that the line number moves on
before the window is complete. An output of the window that repeats a sum
already taken, after a jump back, is left out. The field index thus never
passes the last field.

The first field writes instead of adding, because unwritten SRAM words are
unknown after reset. Firmware keeps offset + 1,023 at or below N - 16,
because the last outputs of a line can already carry the next line's number:
the output at the line counter's last positions is written while the sample
that completes the next edge is processed.

Correlator
^^^^^^^^^^

The correlator computes ``R(m) = sum over k of c(k) x(k + m)`` for m = 0 to
1,023, where c is the 1,024-point two-level reference (bit 0 is +1, bit 1 is
-1) and x is one channel's 1,024 GCR sums, read as zero past the capture. The
sums are 32-bit wrap. This is the two-level quantized-reference
cross-correlation of "Signal Processing Requirements for WiMAX (802.16e) Base
Station", section 2.3.1.

Lane j of batch b computes R(32b + j). Batch b runs n from 32b to 1,023 and
lane j adds or subtracts x(n) by c(n - 32b - j) while 0 <= n - 32b - j; a
valid bit shifted beside each reference bit gates the lane, since a two-level
bit has no neutral value. The 32 batches take 16,896 data cycles and their
32-result writes take 1,024 cycles.

The peak finder then reads the profile in lag order and keeps the eight
largest local maxima of ``|R|``. ``R(m)`` is a local maximum when
``|R(m)| >= |R(m-1)|`` and ``|R(m)| >= |R(m+1)|``, with ``R(-1) = R(1024) = 0``.
Let m* be the lag of the largest ``|R|`` (the lowest such lag on a tie). A
maximum at a lag m with ``0 < |m - m*| <= PEAK_GUARD`` is not listed,
because the main path's side lobes lie there. The table is sorted by
``|R|``, larger first, and an entry of equal
magnitude goes after those already in the table.
