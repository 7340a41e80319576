MAPOCHO-ATVD verification beyond sign-off
=========================================

The sign-off command runs the benches, mutants, coverage, equivalence and
every layout check. The checks below cover what it does not measure, and
each one has been seen to fail on a faulty copy of its input.

Gate-level checks
-----------------

Two short simulations run on the netlists of both levels, in four states and
without timing. ``GATES_STAGE`` picks the stage (``final`` unless given), and
the top reads the partition's netlist of the same stage beside its own.
``make gates`` runs both, and ``make gates-check`` shows that each one fails
on a faulty copy of the netlist.

The scan shift holds ``test_mode`` and ``scan_en`` at 1, drives ``clk_core``
and ``clk_reg`` from one clock and shifts a different pseudo-random pattern
into every chain. Chain lengths come from the chain order that the layout
writes, which must name every scan flop of the netlist once. A bit shifted in
at clock edge t must appear at ``scan_out`` after edge t + length - 1, for at
least 256 bits of each chain. At the top, chains 0 to 7 run through the four
partition netlists and chain 9 passes the lockup latch.

The netlists run with a copy of the kit's cell models in which every flop and
latch output is delayed by 10 ps. Without timing, a flop behind more clock
buffers than its neighbour can otherwise see its edge after the neighbour's
output has moved, and a bit then skips a flop.

The reset check starts from unknown and holds each reset low for its minimum
length (16 ``clk_core`` and 4 ``clk_reg`` cycles). It then runs 400 idle
cycles and 3,000 samples every four cycles on each channel, with register
reads in mid-stream. From the release of reset on, no control output may be
unknown, and each data output must be known while its valid is high. This
covers review row DR-7 at gate level.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
   * - ``vid_valid``, ``aud_valid``, ``cfg_ack``, ``gcr_rd_valid``, ``gcr_done``, ``evt_*``; at the top ``vid<c>_valid``, ``aud<c>_valid``, ``reg_ack``, ``reg_irq``
     - at every edge
   * - ``vid_hsync``, ``vid_vsync``, ``vid_field``, ``vid_luma``
     - while ``vid_valid`` is high
   * - ``aud_left``, ``aud_right``
     - while ``aud_valid`` is high
   * - ``cfg_rdata``, ``gcr_rd_data``, ``reg_rdata``
     - while ``cfg_ack``, ``gcr_rd_valid`` or ``reg_ack`` is high
   * - ``scan_out``
     - not checked

After reset the video flags and luma, ``reg_rdata`` and ``scan_out`` stay
unknown until they are first written. Note that an output register without
a reset still becomes known during reset, because the clocks run. Only a
register that holds its value stays unknown, so the faults below are placed
on such registers.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault in the copy
     - Seen as
   * - scan, partition
     - scan input of the middle flop of chain 1 tied low
     - chain 1 fails, chain 0 passes
   * - scan, top
     - scan input of the middle flop of chain 9 tied low
     - chain 9 fails, the other nine pass
   * - reset, partition
     - reset of bit 0 of the resampler FIFO fill count tied high
     - ``vid_valid`` unknown
   * - reset, top
     - reset of the ``reg_ack`` register tied high
     - ``reg_ack`` unknown

A run fails on a missing netlist or chain list, an exit status other than 0,
a run longer than 120 s or a report line that does not parse. The runs check
neither hold nor the lockup latch's timing (timing analysis does), nor scan
capture.

Equivalence
-----------

``make equiv`` proves each level's final netlist equal to its RTL with the
equivalence checker (tools/), in two steps that must both pass: the RTL
against synthesis's netlist, guided by the inner stages that synthesis
writes beside it, and that netlist against the final one. In one step the
partition of release 3.0 stayed undecided (run R028). Scan outputs are taken off both sides and
``scan_en`` is held at 0, so the chains are left to the scan shift check.
Registers are matched freely rather than one to one, because synthesis
drops registers that only feed dead ones, and glitches on clocks and resets
are not looked for. The SRAMs are compared at their pins, and at the top so
are the four partitions, which are proved at their own level. Fill cells and
antenna diodes are dropped. ``make equiv-check`` must see the second step
fail on a copy of the final netlist with one NAND turned into a NOR. At the
top it takes the third NAND: the proof finds the copy with the first one
changed equivalent, and gives no answer on the second without a reset.

Units against release 2.4
-------------------------

Release 3.0 changed the RTL of eight units for area (run R028). Each change
keeps its unit's function against release 2.4's copy of the unit, taken
from commit d379951 by ``git archive``, in one of two ways:

``make unit-equiv UNIT=NAME``
  proves the unit of the work tree equal at its ports to the old one, from
  two cycles of reset, with registers free to move, merge or go. Only a
  pass counts: a proof that runs out of its budget (1,200 s) is recorded as
  undecided, and the change is then shown by its harness. ``make
  unit-equiv-check`` must see the proof fail on the new netlist with one
  gate changed.

``make compare-NAME``
  runs ``tests/compare/NAME_compare.sv``, which holds the new unit and the
  old one (every old module renamed with the suffix ``_old``), feeds both
  one random stream at the closest spacing the unit can see (a sample every
  four cycles in most gaps, longer ones between), writes its registers in
  random cycles, and compares the valid-qualified outputs in content and
  order through queues where the latency differs. It ends with ``COMPARE
  PASS``, and ``make compare-check-NAME`` must see it fail when ``+fault``
  corrupts one new output word.

.. list-table::
   :header-rows: 1

   * - Harness
     - Stream of one run (seed 1)
     - Result at the release
   * - ``ch_vsb``, ``ch_mixer``
     - 24,000 samples, both standards, loop settings written at random
     - pass
   * - ``ch_agc``
     - 250,000 samples, short lines, missed edges, lost sync
     - pass
   * - ``ch_sync``
     - about 103,000 samples, edges, vsyncs, lost sync
     - pass
   * - ``ch_resampler``
     - 24,000 samples, loop on and off, FIFO overflow, record queue full
     - pass
   * - ``ch_linepll``
     - 6,000 edges at the closest spacing, every ``kp`` and ``ki``
     - pass
   * - ``ch_equalizer``
     - 24,000 samples at 16, 18 and 72 taps, coefficient, gain and delay
       writes at any cycle
     - pass
   * - ``ch_audio``
     - 3,000 audio pairs from 1.69 million mixer samples
     - pass
   * - ``atvd_channel``
     - 400,000 cycles, about 89,000 video samples, random register writes
       and reads, correlator reads
     - listed miss: 62 video samples differ; with ``+reads_only``, pass

The partition's harness is the one listed miss. With release 3.0's RTL the
resampled stream reaches the equalizer two cycles earlier, so a random
write of a coefficient, an echo gain or a loop setting while video flows
lands one or two samples away from where it lands in release 2.4, and 62 of
89,658 video samples differ after such writes. The interface leaves that
sample free ("MAPOCHO-ATVD interface", section "Requests that meet on one resource"). With
the writes turned into reads (``make compare-atvd_channel
COMPARE_ARGS=+reads_only``) every sample and every port agree. Both runs
stay in.

Units against release 3.0
-------------------------

Release 4.0 changed two things in the RTL for the 140 MHz grade (run R031),
each shown against release 3.0 (commit 39307aa) with the same targets and
``COMPARE_BASE=39307aa`` or ``UNIT_BASE=39307aa``.

.. list-table::
   :header-rows: 1

   * - Change
     - Shown by
     - Result
   * - VSB filter: the four-product sum registered, the last sum straight
       into ``v`` (3423f2c)
     - ``compare-ch_vsb`` and ``compare-atvd_channel`` (with random writes,
       and with ``+reads_only``)
     - pass: 24,000 VSB outputs (14,365 at four cycles); 89,909 video
       samples, 432 register answers and 6,510 correlator words of the
       partition; ``compare-check-ch_vsb`` fails as it must
   * - VSB filter, by proof
     - ``unit-equiv UNIT=ch_vsb``, with and without ``scan_en`` held at 0
     - a difference on ``v``: the proof's inputs may come closer than the
       four cycles that the unit asserts. The harness with every gap forced
       agrees at three cycles and differs at one and two, where both units'
       assertions fire
   * - SRAM wrappers: macros on the falling edge, wider access rules
       (360f659)
     - ``compare-atvd_channel`` and every run of both benches
     - pass, with no difference in any cycle at the partition's ports

The wrappers' own timing was checked by a four-state simulation of the
single-port wrapper with the kit's model. It shows the read data in the
capture register on the first rising edge after the macro's edge, which is
why the macros now take the falling edge (design review, DR-72). The
command's mutant check ran at both levels on each of the two commits, with
release 3.0's survivors and no new one (R031).

Units against release 4.0
-------------------------

Release 4.1 changed three units, each shown against release 4.0 (commit
8e86598). Commit c5e9dcc keeps each equalizer tap's next word as a register
instead of adding one to its current word in front of the delay line's read
port. Commit 47c9b7f changed two units for the SRAM rule that no port is
accessed in the cycle after an access. The GCR refuses a sum read in the first cycle
of done, right after a capture's last write-back, and the correlator writes
each batch's 32 results one every other cycle, so a run takes 21,223 cycles
instead of 20,199.

``make compare-top_corr COMPARE_BASE=8e86598`` holds the new correlator and
release 4.0's. Each unit has its own model of the four partitions' read
ports, which answer a request 4 cycles later from the same random sums. A
run writes a random reference into both, sends a start on a channel whose
capture is not done (both must refuse it) and then starts both in the same
cycle. While they are busy each unit gets the same reference reads, reference
writes (which must be ignored) and peak-table reads. After its own ``done``
each unit reads back the whole profile, the peak table, the reference,
``peak_count`` and ``cycles``, paced by its own acknowledge, and the answers
are compared in order. The harness holds ``cycles`` to 21,223 (at most
34,000) for the new unit and 20,199 for the old one, and checks 28 profile
words of the last run against R(m) worked out from the sums. The three runs
of a seed use sums shaped by the reference at a random lag, small random
sums, and full-range words whose sums wrap.

.. list-table::
   :header-rows: 1

   * - Change
     - Shown by
     - Result
   * - equalizer keeps each tap's next word as a register
     - ``compare-ch_equalizer`` at seeds 1 to 3 with ``COMPARE_BASE=8e86598``
     - pass: 72,000 outputs a seed at 16, 18 and 72 taps, with 100 to 111
       echo-delay changes a seed
   * - all three, at the partition's ports
     - ``compare-atvd_channel`` with ``COMPARE_BASE=8e86598``
     - pass: 89,658 video samples, 426 register answers and 6,487
       correlator words, no difference
   * - correlator writes one result every other cycle
     - ``compare-top_corr`` at seeds 1 to 3, three runs each
     - pass: 3,244 to 3,251 answers a seed, 36 requests while busy, cycles
       21,223 and 20,199; ``compare-check-top_corr`` fails on the corrupted
       profile word as it must
   * - GCR refuses a sum read in the first cycle of done
     - the partition bench's ``gcr_first_read`` run
     - pass; on release 4.0's RTL the read is answered with the sum and
       ``CH_STATUS`` bit 3 stays clear, so the run fails

Units against release 4.1
-------------------------

Release 4.2 changes the line loop and the GCR capture (design review, DC-5
and DC-6). A later jump of the loop takes as its rate error the phase error
less what the last update left of it, and ``ch_resampler`` returns the phase
step that a track took after its clip so that ``ch_linepll`` can form that
residual. Each field of a capture takes its sums in index order, and a field
without all 1,024 sends the capture back to armed. Every case was
regenerated from the changed model, and every run of both benches passes.

.. list-table::
   :header-rows: 1

   * - Change
     - Shown by
     - Result
   * - jump's rate error from the residual, within a quarter of a line
     - the partition's ``vi_start_525`` and ``vi_start_625`` runs, five
       starts each in both fields' vertical intervals
     - pass; on release 4.1's RTL every start fails (first at output
       15,113 and 13,490 of start 1.2)
   * - an edge whose next sample gives no output, twice while the loop
       settles
     - the partition's ``update_wait`` run
     - pass
   * - rate factor at ki 9 and 12, and the 625 quarter-line window
     - the partition's ``loop_gains`` run
     - pass; fails with bit 3 of the factor table's index stuck at 0 and
       with the 525 window on a 625 signal, the two mutants that the
       command's draw left alive without it
   * - capture restarts after a field without all its sums
     - the partition's ``gcr_cut`` run, a two-field and a one-field
       capture with a dip that cuts line 15 at sum 930
     - pass; release 4.1's RTL shows done after the second field
       (``GCR_STATUS`` 0x11 for 0x2). The changed RTL with release 4.1's
       GCR matches every video word and fails on done, the done event,
       ``GCR_STATUS`` and the sums

Layout targets
--------------

``make signoff-checks`` runs after a whole sign-off run of both levels and
reads its outputs. Each line gives a figure, its limit and a verdict, and
anything that cannot be read fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - partition utilization (cells over the core less the SRAMs)
     - 62% placed (61.5% to 62.0%), 68% routed
   * - channels between partitions and to the top's SRAMs
     - at least 17.2 um (17.70 drawn)
   * - clock arrival at port registers across the four partitions and the
       top, flat
     - within 500 ps of the mean, as sign-off's rule at a level with macros,
       and the design's aim of 400 ps at the slow corner
   * - clock slew at every corner and mode
     - reported; the constraints set no limit
   * - TopMetal2 lines over 5 um wide (rule TM2.bR of the kit's layout rules)
     - 5 um to a neighbour beside them for over 50 um
   * - current density from sign-off's current files
     - the technology LEF's DC limits
   * - IR drop of the partition and of the top at the partition, added per
       rail
     - 3% of 1.2 V (36 mV)
   * - current that enters the top's grid at the strap ends, per rail
     - within 5% of the top's own cells plus every partition at its own
       run's power

The top's sign-off feeds each rail at the west and east ends of its
TopMetal2 straps, where the chip's grid joins the block (42 points a rail),
and gives each partition the power of the partition's own run. Its instance
table lists the partitions with no power, so the IR target does not rely on
it: it sums the current of the first and last segment of every strap in the
grid's solution and holds it to the load before it adds the drops.

``make flat-timing`` times the top netlist with the four partition netlists
and their extracted parasitics, one session for each mode and corner, and
fails on a setup slack under +0.20 ns or a hold slack under +0.05 ns that
tb/pending does not list (the design's own floors, kept above the
specification's zero for the boundary paths that only this check sees). ``make
correlation`` compares the global-route estimates of nets over 100 um with
their extraction per layer (within 10% for 90% of them) and writes the
record runs/correlation.rst with ``RECORD=1``. It also times the routed
netlist twice with sign-off's functional constraints and no margins, once on
the estimate that the tree stage uses and once on the extraction, and holds
the extracted setup WNS to no more than 150 ps below the estimate; the tree
stage's own netlist and figures are shown beside them. The attempts at the
estimates' figures are run records R006 to R008 and R012.

``make layout-checks`` also walks every clock path of both routed netlists,
from ``clk_core`` at the partition and from ``clk_core`` and ``clk_reg`` at
the top, through buffers, inverters and the clock gates' clock pins to the
flops, latches and the clock pins of the SRAMs and partitions. It fails on a
buffer or inverter outside the technology setup's clock lists, on a delay
cell, and on any other cell that is neither a sink nor in the setup's list of
allowed clock cells. A hand-instantiated cell is checked too, because the
tree builder's lists never see it.

``make layout-faults`` shows each of these checks failing on a faulty copy of its input (15 cases,
among them a setup slack of +0.1 ns, a port register 0.45 ns late and a
clock-tree buffer swapped for sg13g2_buf_1).

Hand-off views
--------------

Chip integration places each level as a hard block, and ``make views``
writes what it needs into build/views/LEVEL from the final database, the
ECO stage's. Each part runs in a router session of its own, and the check
below runs last.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - layout
     - ``LEVEL.gds``
     - a copy of final.gds, which has the standard cells, SRAMs and (at the
       top) partitions merged in
   * - abstract
     - ``LEVEL.lef``
     - written as the partition's abstract is: every layer in use is blocked
       over the die but the supply pin layer (TopMetal1 in the partition,
       TopMetal2 at the top), where only the straps stand
   * - netlists
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - without and with the ``VDD`` and ``VSS`` pins
   * - timing
     - ``LEVEL_CORNER.lib``
     - one session a corner, functional mode, from the SDC without driving
       cells; the top reads the SRAMs' and the partition's Liberty of the same
       corner, so its model holds the four partitions' timing
   * - parasitics
     - ``LEVEL_CORNER.spef``
     - one extraction with the kit's rules, scaled per corner
   * - constraints
     - ``LEVEL_MODE.sdc``
     - each mode's SDC as sign-off reads it (``::sdc_layout`` 0, driving
       cells in, clocks propagated), written out flat

The parasitics follow sign-off's RC corners. The level is extracted once
with the kit's extraction rules (IHP_rcx_patterns.rules), and the
capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast one
through the SPEF's ``C_UNIT``, with the resistance as extracted. Each file
says so in a header comment. The database keeps the via resistance that the
wire estimates were given, not the kit's, so the stage puts the technology
LEF's cut resistance back before it extracts. Note that the ECO stage's own
extraction, which times the partition's abstract, does not. For that reason
the top's Liberty reads the partition's hand-off Liberty rather than the
abstract it was built with.

The SDC is written with all three corners loaded, so that each port budget
counts from the register nearest the mean clock arrival at every corner. The
writer names the slow corner's library in ``set_driving_cell``, which the
other corners lack, so that option is dropped, as in the project's
constraints. Each written SDC is then read on the level's own ``LEVEL.v``
with the typical Liberty, in a session whose log the check reads.

``scripts/check_views.py`` holds the views of both levels to one another
and to the final DEF:

.. list-table::
   :header-rows: 1

   * - View
     - Held to
   * - LEF
     - the die size, and each pin's direction, use and layers in the DEF;
       the signal pins in the DEF's order (the writer puts the supply pins
       last, so they are compared apart)
   * - GDS
     - the level as its one top cell, and a layout that is not empty for
       every master that the DEF places, at the top also for those of the
       partition's DEF
   * - netlists
     - the LEF's signal pins as ports with the same directions, ``VDD`` and
       ``VSS`` as inout ports in ``LEVEL.pg.v`` alone, every net declared,
       the same instances in both
   * - Liberty
     - the LEF's signal pins and directions, ``VDD`` and ``VSS`` as primary
       power and ground, the library named ``LEVEL_CORNER``, and the
       corner's ``nom_voltage``, ``nom_temperature`` and ``VDD`` voltage
   * - SPEF
     - one a corner, with that corner's ``C_UNIT`` and a header comment
       naming it; the LEF's signal pins as ports, exactly the nets of
       ``LEVEL.v`` that have two pins or more, and no instance that
       ``LEVEL.v`` lacks
   * - SDC
     - one a mode, and a reading log that shows it read to the end, with no
       error anywhere and no warning while it is read

The LEF, Liberty, Verilog and SPEF are read whole, the DEF in its pins and
components. A missing file or log, a line that does not parse and a crash
all fail. ``make views-faults`` runs the check on a copy of the views with
one fault each, in which it must fail for that fault, and then on the views
themselves, which must pass.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Seen as
   * - pin ``iq_valid`` dropped from the partition's slow Liberty
     - the LEF pin missing from that Liberty
   * - a stray line in the top's typical Liberty
     - a line that does not parse
   * - the top's slow Liberty in place of the fast one
     - library name, voltage and temperature of another corner
   * - ``cfg_req`` renamed in the partition's LEF
     - a pin in the DEF and netlists that the LEF lacks
   * - the partition's first two LEF pins swapped
     - pin order against the DEF
   * - the top's first LEF pin moved to another layer
     - pin layers against the DEF
   * - ``reg_req`` an output in the top's netlist
     - port direction against the LEF
   * - ``VSS`` dropped from the partition's netlist with supply pins
     - a supply pin missing, and a net used undeclared
   * - the top's fast SPEF removed
     - a missing file
   * - a net renamed in the partition's typical SPEF
     - a net not in the netlist, and a net without parasitics
   * - ``C_UNIT`` 1 in the top's slow SPEF
     - the scale of another RC corner
   * - an error in the reading log of the top's functional SDC
     - the error
   * - the reading log of the partition's shift SDC removed
     - a missing log
   * - the dual-port SRAM emptied in the partition's GDS
     - an empty cell

The check compares names, directions, layers and corners, not timing. It
does not judge the Liberty's arcs, the extracted values or the SDC's content
beyond its reading, nor the GDS shapes against the LEF.

The reference model's checks
----------------------------

``make model-checks`` runs three checks of the reference model: the VSB
filter's coefficients against their design, demodulation with sound at -10
and -26 dB, and the AGC's settling (``model/check_agc.py``). The last runs
the model from gains 20% above and below the nominal one, with sound at -10
and -26 dB, the workload's echo, a tip 30% stronger than the preset's and a
dropout that ends inside a broad pulse, in both standards, and holds the
settled gain to 1.49% of the nominal one and its entry into that band to the
stated number of lines. It also adds Gaussian noise of 40 and 60 codes rms
in each input component, in both standards, started 20% above and below, and
holds the mean gain from the 100th accepted edge on to the same band,
because noise makes the gain wander round its mean.

Echoes of 70, 100, 150 and 215 samples are run at -42.2 and -16 dB, in both
standards and from both starts, and judged by the mean gain from the 100th
accepted edge against the preset for the echo. At -42.2 dB, just under the
level at which firmware holds the loop, the mean must lie within 1.35% of
that preset and the gain in the band. At -16 dB firmware holds the loop, and
the mean must lie in the range that design review row DR-29 gives for each
delay, so that the check fails when the loop no longer behaves as the
interface states. All 56 cases pass on this tree, in about 110 s with four
processes. The check then runs on release 2.2's model, taken from commit
13e889e by ``git archive``, where every 60-code case must fail (it settles
4.05% to 5.09% high) while its 32 echo cases pass, and on the release 1.0
model (062e23b), where it must fail: that model took the line minimum for the
sync tip, and 54 of the 56 cases fail there, every echo case among them.
With the echo cases the three runs of ``make model-check-agc`` take about 5.7
minutes.

The channel bench's ``agc_write`` run has two phases (8 and 9) that drive
the pre-limit tip below 0 with noise and with a deep tip. ``make
agc-faults`` runs it on four faulty copies of the AGC unit and on release
2.2's unit, and each must fail in those phases alone (Testbench cases, "Tip
sum cases").

Mutant trials on the top bench
------------------------------

The top bench's ``loops_off`` run (Testbench cases, "Runs") was added for
four survivors of the sign-off command's mutant draws. Each mutant was
applied by hand to a copy of the RTL, where it acts in every channel, and
all eleven top runs were built and run on it as ``make bench-top`` does.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
     - First failure of ``loops_off``
   * - ``ch_audio``: ``'0`` made ``32'h4000_0000`` in ``pint <= pilot_loop_en
       ? acc_step : '0``
     - ``loops_off``
     - ``aud0 phase 0: output 6 mismatch: got 0503015b, model 0322033b``
   * - ``ch_mixer``: ``sum_shifted > 14'sd2047`` stuck at 0
     - ``limits``, ``loops_off``
     - ``vid0 phase 0: output 3439 mismatch: got 038c, model 03c0``
   * - ``ch_agc``: ``pos[11:5] >= 7'd7`` made ``>= 7'd3``
     - none
     -
   * - ``ch_gcr``: bank 1 ``capture_read`` inverted
     - none with the assertions removed, every run with them
     -

The integrator mutant leaves ``pint`` at 2^30 while the pilot loop is off,
which no output shows until the loop is turned on. No earlier run turns the
loop on after running with it off. The mixer and AGC survivors were drawn at
the partition, whose bench keeps its twelve runs. At the top the ``limits``
run already reached the mixer's upper limit.

The AGC mutant cannot be caught at the ports. The loop updates only at an
accepted edge, and the sync unit accepts an edge 1,502 samples (625 lines:
1,512) or more after the one before, so ``pos[11:5]`` is 46 or more at every
update and every threshold from 3 to 39 gives the same result. The first
edge after reset or after sync is lost can come sooner, but its windows are
never used. A back porch with a step does not help, because the window
itself is not what the mutant changes.

The ``ch_gcr`` mutant reads bank 1 in cycles whose data no output uses. With
the SRAM wrapper's and ``ch_gcr``'s assertions in place, every run fails on
them (``sram_1p_512x32: access in the cycle after a read`` first, then
``ch_gcr: two users of a sum SRAM in one cycle``). The sign-off command reads
the RTL without assertions, and without them all eleven runs pass.

That mutant also takes each capture's read a cycle early, at the address of
the sample before, which gives the same word only while the capture runs
through consecutive indices. The twelfth top run, ``gcr_window``, starts a
capture at an odd index and moves a window in mid-capture, and it fails on
the mutant without assertions (Testbench cases, "Results").

Power figures
-------------

The sign-off command gives each level's power on the workload. Two scripts
of the project's own read beside it. ``make power-breakdown`` shares the
command's per-instance power table out by unit and class (clock network,
registers, logic, SRAMs, leakage) and by register group, with each group's
output toggles as a floor on its load rate (run R015 has release 2.0's). Its
classes must add up to the command's total to the microwatt, and it stops
when an instance of the netlist is missing from the table, as it did on a
truncated copy.

``make paced-power`` and ``make top-paced-power`` estimate the power of the
paced bench run (a sample at 27 MS/s) and of the workload from the routed
netlists, by the same method as the command: a zero-delay gate-level run of
the held testbench that writes its activity, and power at the typical
corner with the library and extraction that the command reads. On release
2.0's partition the workload estimate came within 0.04% of the command's
36.73 mW. The estimate stops on a missing file, a failed run, a pin left
without activity or a report it cannot parse (``make paced-power-check``
shows it on a netlist cut short). The top's estimate is the top's own cells
against the partitions' typical abstracts plus each partition from its own
scope of one flat run, so it is no whole-chip figure.

Continuous integration
----------------------

``make -k ci`` runs the sign-off command's lock, design, bench, mutants and
coverage checks at both levels, the model's checks, builds both levels to
GDS, runs the early checks on both placements, and then ``make
layout-checks``: the stage figures
(setup and hold slack, router and antenna violations) against
tb/pending, the floorplan and scan targets on the placed and final DEF,
the gate-level checks and the equivalence proofs. It also runs ``make
agc-faults``. ``make signoff`` rebuilds everything, runs the command whole
on both levels (the partition before the top) and then all the checks
above.

Release 2.3 was a metal-only ECO, with two sign-off configurations of its
own and checks that held the base layers and the top's layout (its tree at
commit d7b5ad5). Release 2.4 builds the same function from the RTL, so those
configurations and checks are not in this tree.
