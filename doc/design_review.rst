Design review
=============

The architecture plan was reviewed against the requirements before design
work started, by readers who had no part in it. Each row below is a fault that
was shown with a concrete case. The plan and this project's specification
carry the fix, and the last column names the test or run that covers it. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Correlator batches of 1,055 cycles, each writing 32 results into one single-port profile SRAM with about 7 cycles of read latency, came to about 35,000 cycles a channel, over the 34,000 limit.
     - serious
     - Batch b runs only n = 32b to 1,023, since x is zero past the capture, and then writes its 32 results. About 18,200 cycles, plus the peak pass.
     - Top bench workload run, ``FIGURE correlator_cycles`` against the goal of 34,000.
   * - DR-2
     - A two-level reference bit has no neutral value, so lane j summed x(m0) to x(m0+j-1) with stale window bits and 31 of 32 lags were wrong.
     - serious
     - A valid bit travels beside each window bit and gates the lane.
     - Top bench: every profile word and the peak table against the model, with nonzero sums at the first samples.
   * - DR-3
     - Fed every four cycles, a line 1% short has 1,699 inputs but needs 1,716 outputs, so the resampler FIFO grew by 17 samples a line and overflowed.
     - serious
     - The four-cycle rate is claimed for lines of nominal length or longer. Short lines (to 5%) rely on the 27 MS/s average, and the FIFO depth is derived for that.
     - Workload at four cycles with nominal lines, and a run paced at 27 MS/s with lines 5% short, both bit-exact with no overflow.
   * - DR-4
     - A core reset after the core acknowledged a register read cleared the read-data register while the acknowledge was crossing, so ``reg_ack`` came with zero or torn data.
     - serious
     - The core-side read-data register has no reset. The interface gives the outcome of each reset in each phase of a transfer.
     - Reset runs at minimum length in each cycle of a read and a write, each reset alone and both together, from a random start state.
   * - DR-5
     - The equalizer estimate of 11,000 cells could not hold 16 multipliers of about 650 cells each, and the partition came to about 33,500 cells, which pushed the die to about 7.5 mm2.
     - serious
     - Equalizer budgeted at 15,000 cells at 64 taps. ``DENSE_TAPS`` is set after the first synthesis so that the placed partition comes nearest 29,000 cells, and the outline is fixed from the measured area at RTL freeze.
     - First synthesis cell counts per unit in runs/, and the die-area goal at sign-off.
   * - DR-6
     - In shift mode the two clocks were timed together, so about 50 functional ``clk_reg`` to ``clk_core`` crossings got hold checks that the flow never repairs. Holding ``scan_en`` at 1 in shift and 0 in func would also keep one value in every mode.
     - moderate
     - Functional crossings keep their func bounds in shift, and only the scan step through the lockup latch is timed as synchronous. ``scan_en`` is free and timed in shift.
     - Sign-off timing and crossings in both modes, and the scan shift simulation through every chain.
   * - DR-7
     - Unwritten delay-line words are unknown after reset. Zero times unknown is still unknown in simulation and the recursion writes it back, so video never became defined. The first GCR field added onto unwritten words.
     - moderate
     - The long-echo products are forced to zero until the delay line has been written once, and the first GCR field writes instead of adding.
     - Four-state simulation in which no control output is unknown after reset (the gate-level reset check of both netlists), and the model, which refuses to read an unwritten word.
   * - DR-8
     - Building the FIR from ``DENSE_TAPS``/4 multipliers rejected 42 of the 57 accepted values (18, 50, 70 and so on).
     - moderate
     - ceil(``DENSE_TAPS``/4) multipliers, with zero coefficients in the unused slots.
     - Elaboration and a short bench run at 16, 18 and 72 taps.
   * - DR-9
     - Keeping the eight largest magnitudes filled the peak table with the main path's own neighbours (about 0.85 and 0.47 of the peak one and two lags away), so a -12 dB echo was never reported.
     - moderate
     - Only local maxima of the magnitude enter the table.
     - Top bench case with echoes at -10 dB and -12 dB against the model's peak list.
   * - DR-10
     - With the audio after the equalizer, at the line-locked rate, a line 5% short gave 50.4 kHz audio and moved the 4.5 MHz intercarrier.
     - moderate
     - The audio path branches off the mixer output at the fixed 27 MS/s and is placed beside the mixer and the audio port registers.
     - Paced run with short lines: audio count and values against the model.
   * - DR-11
     - The south I/O strip puts top cells (port registers, repeaters) outside the north strip that the requirements name for top logic.
     - moderate
     - Kept, because the interleaved pins have no other route and a registered crossing of up to 3 mm needs the registers at the pins. The strip holds only stream port registers and repeaters.
     - Floorplan check in CI (cell regions, pin sides, channels).
   * - DR-12
     - Scan outputs tied low in the RTL differ from the stitched netlist in equivalence.
     - none
     - No change. The scan ports are listed as inserted and left out of the comparison, with ``scan_en`` held at 0.
     - Equivalence in CI and sign-off.
   * - DR-13
     - The GCR capture had no start field within the 8-field sequence. A capture of + - + - - + - + started at field 3 cancels the GCR terms exactly (+F3 - F6 + F8 - F1 = 0), reports done and gives the correlator noise. The field flag cannot tell fields 1 and 3 apart.
     - serious
     - A free-running field counter (mod 8, readable in ``CH_STATE``) per channel, and a capture starts at a programmed count. Firmware finds the broadcast phase once by trial captures.
     - Bench run with the 8-field polarity sequence at all eight start offsets.
   * - DR-14
     - A register-port reset during a write, with the core about to sample the address and data held in ``clk_reg``, could clear those bits at slightly different times, so the core could write an address that nobody sent (0x0134 read as 0x0104, say). RTL simulation clears all bits at once and never shows it.
     - serious
     - Address, write data and direction are held in ``clk_reg`` registers without reset, loaded only when a new request starts. The core samples them only after it has seen the request.
     - Register-port reset swept over every cycle of a write and a read, with the outcome of the interface's table checked.
   * - DR-15
     - The line loop updated the phase 7 cycles after the edge sample. With a FIFO backlog the next sample started earlier than in the model and took the new phase one sample early, so the output depended on input pacing.
     - serious
     - Samples are numbered through the FIFO. The phase error uses the resampler's state at the edge sample, and the update is applied exactly at sample n + 2, in model and RTL.
     - Paced run with lines 5% short (a backlog forms), bit-exact against the model.
   * - DR-16
     - Each side lobe is itself a local maximum of magnitude. A GCR band-limited to 4.2 MHz correlates to a sin(x)/x shape with lobes of about 22, 13, 9 and 7% on both sides, which fill the table, so a real echo of -26 dB at +300 lags was not reported.
     - moderate
     - A programmable guard distance (``PEAK_GUARD``) around the strongest peak, inside which no other maximum is listed. Firmware reads the profile for echoes inside it.
     - Top bench case with a band-limited GCR and a -26 dB echo, against the model's peak list.

Work on the design found two more weaknesses, listed here with the rest.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-17
     - At a sample every four cycles the equalizer takes every output slot, so the extra outputs that the line loop makes while it acquires or under noise never drain. A start in mid-frame made 31 extra outputs and overflowed the 16-entry FIFO.
     - moderate
     - None in the design. The four-cycle claim is made for a locked loop on nominal lines, and a drop is counted and reported. At 27 MS/s the backlog drains.
     - Workload run at four cycles from reset (no overflow), paced run at 27 MS/s.
   * - DR-18
     - The 17-tap VSB filter leaves the sound carrier 7 dB (525) or 9 dB (625) below the passband. Sound at a usual -10 dB puts a 4.5 MHz ripple on the video that breaks the sync slicer.
     - moderate
     - New coefficient sets with a double zero at the sound carrier, on the same 17 taps and four multipliers. Within 150 kHz of the carrier the gain is 48 dB (525) and 42.5 dB (625) below the passband, and the DC gain is exactly 1. The -3 dB video bandwidth drops to 2.9 MHz (525) and 3.8 MHz (625) from about 4.0 and 4.9 MHz, with a passband peak of about 1.5 dB near 2 MHz.
     - ``python3 model/check_sound.py`` passes with sound at -10 dB and -26 dB in both standards (ripple on v 0.6% of the sync depth at -10 dB, edges within 0.04 sample) and fails with the earlier sets. The benches' stimulus at -10 dB in both standards, and one run at -26 dB.

   * - DR-19
     - A synchronized reset that is already low when simulation starts gives no falling edge, so the retiming registers behind it keep random start values until the first clock edge. Every unit's assertions fire on that edge, and registers behind a closed clock gate never take their reset values.
     - low (simulation only)
     - Each retiming register's output is its stage ANDed with its input (the library cell u_release_gate), and every clock gate is open in reset. The constraints time the input's path through the gate as an assertion only, and the synchronizer's assertion ``release_from_last_stage`` holds the reason in every bench run. The synchronizers of the raw reset pins keep the plain form, so that a raw reset reaches only their stages.
     - Top bench run reset_both from a random start state (seeds 1 to 40 pass); a synchronizer whose output follows its input fails the assertion in the partition's reset run.

   * - DR-20
     - The peak finder inserts the lag-1,023 candidate on the last clock edge before its clock gate closes after a run, with no cycle to spare. A shorter finish would lose that entry.
     - low
     - None: correct as built. Noted for any change to the correlator's finish.
     - Top bench runs workload and echoes (peak tables compared).
   * - DR-21
     - After reset the video flags and luma stay unknown while ``vid_valid`` is low, because the top reloads them from partition registers without reset. The interface does not say that the flags are defined only with valid.
     - low
     - The interface now states that luma and the video flags, and the audio words, are defined only in a cycle in which their valid is high, and that the valids are defined in every cycle (interface document, "Streams").
     - Gate-level reset check at both levels: every valid is checked for an unknown value at every edge after reset, and luma, the flags and the audio words only while their valid is high, the same rule as the interface.

The change of the VSB coefficients after freeze (DR-18) was read again by a
reader who had no part in it, against the requirements, the plan and the
change. It ran the model, the case generator, a simulation and a synthesis of
the filter alone. The RTL constants, word widths and saturation, the audio
branch (which takes the mixer's output), edge interpolation and jitter, the
vertical and field flags, the clamp and the synthesized size (5,254 to 5,226
cells for the filter) were found sound. It found the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-22
     - The bench cases committed with the new coefficients were still the earlier sets' outputs, so every bench run failed on that commit, and the generator could no longer build the partition's start run, whose length and sync phase were chosen for the earlier filter's edges.
     - high
     - The cases were generated again from the model with the stimulus at -10 dB, and the start run was given a length and sync phase that the new filter serves.
     - Both benches, every run (tests/README.rst).
   * - DR-23
     - The AGC takes the line minimum as the sync tip. With the narrower band that minimum is the filter's ringing about 95 codes below the flat tip, so the loop settles 11% (525) and 6% (625) low, and a white bar reads about 740 against 800.
     - moderate
     - Release 1.1 takes the tip as the mean of y over samples 64 to 95 after the accepted edge, used only when all 32 samples are below the slicer level, and moves the back-porch window to samples 192 to 223 (an ECO patch). Release 2.0 has it in the RTL and the model. The model then settles at 3,037 to 3,055 against 3,060, and a white bar reads 799.
     - The AGC settling check of the model (``model/check_agc.py``, in ``make model-checks`` and CI: both standards, sound at -10 and -26 dB, loop started 20% high and low, the workload's echo), which fails 14 of 16 cases on the release 1.0 model, and the channel and top benches on the release 2.0 RTL with cases from its model.
   * - DR-24
     - The narrower band takes the colour subcarrier down by 12.3 dB (3.58 MHz) and 9.9 dB (4.43 MHz), and the top of the GCR chirp by 33 dB (4.2 MHz) and 23 dB (5.0 MHz).
     - moderate
     - Accepted: the output is luma, and a sound trap that keeps the colour band needs more multipliers than a sample every four cycles allows with 17 taps. The processing definition states the response.
     - ``python3 model/vsb_design.py`` prints the response at these frequencies.
   * - DR-25
     - The correlation main peak is about 13% lower and its first side lobes move to 6 or 7 lags at about 43% of the peak, so with a guard of 5 they outrank real echoes in the peak table.
     - moderate
     - Firmware sets ``PEAK_GUARD`` to 8 or more (interface, correlator registers).
     - Top bench echoes run (peak tables against the model at the guard it sets).
   * - DR-26
     - In 625 with echoes of -10 dB at 230 and -12 dB at 400 samples, the serrations between the broad pulses peak below the slicer level, ``sync_lost`` fires in both fields and the line count slips. The earlier filter passed only because the sound ripple crossed the threshold; without sound it fails the same way.
     - moderate
     - None in this release. Echoes that strong in the vertical interval are outside what the line count holds; the interface states it.
     - Found with the model (no committed run).
   * - DR-27
     - The worst stop-band response above the sound band falls on the upper adjacent picture carrier: -16.7 dB at 5.94 MHz (525) and -15.4 dB at 6.97 MHz (625), against -20 and -21 dB before.
     - low
     - None: the channelizer ahead of the block rejects the adjacent channels. The plan states that assumption.
     - ``python3 model/vsb_design.py`` figures.

The readings also checked and found sound: the port budgets, the SRAM
clock-to-data at the slow corner and the two-cycle read rule against every
access pattern, the delay-line span and read slots, the 7-of-8-cycle sync
loop, the die stack (6.80 mm2 at 1.60:1), the SRAM column fit and rotation, pin
counts per edge, the crossing capacity of the south strip, the IR split and
the top cell count.

The AGC change of release 1.1 (DR-23) was read by a reader who had no part in
it, against the requirements, the plan and the patch. It ran the patched model
on cases of its own, and a simulation of the patched AGC and sync units fed
from the model, which matched the model bit for bit in every case it was given
except that of DR-32. The vertical interval of both fields in both standards,
lines 5% short and 5% long, a change of standard, writes of the gain and clamp
with no sample in flight, impulse noise, and the widths and reset values of
the new state were found sound. A colour burst added to the model's signals
moved the back-porch level by up to 12 codes from line to line and the settled
gain by 0.2%, as the plan expects. It found the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-28
     - Gain and clamp are preset for a sync tip of 1,200 input codes, and the tip at the input is 1,560 (2.3 dB more, from reset or as a step in mid-picture). Blanking then sits at y = 157, below the slicer level, and the sync unit accepts the fall between the 30 and 11 IRE bars, about 1,330 samples into the line. That edge's tip window is all below the slicer level (tip 477, level 375), so the plan's rule that an edge away from a sync pulse gives no update does not hold. Three updates raise the gain to 3,434 (the new level needs 2,354) and the clamp to 4,077. From about line 36 on every tip window holds samples of 509 to 525, and no line updates again in 300 lines of either standard (bars, sound at -26 dB). Tips of 1,800 and 1,920 lock up the same way, at gains of 3,394 to 4,095. Release 1.0 kept updating and came back to its own settled point (2,095). The RTL does the same as the model.
     - serious
     - Fixed in the patch. A second valid bit, ``level_valid``, is set at an accepted edge and cleared by a gain or clamp load like ``tip_valid``. The clamp follows every full back-porch window under ``level_valid``, and the gain also needs ``tip_valid``. Blanking then rises above the slicer level and the edges return to the sync pulses. With a tip of 1,560 at the preset for 1,200 the gain first rises to 3,634 (525) and 3,636 (625), enters the band after 130 edges and ends at 2,350 and 2,351 against 2,354. A simulation of the AGC and sync units fed from the model matches it bit for bit in this case (no committed run). As a step at line 40 the gain is in the band again from line 179 (525) and 174 (625). Tips of 1,800 and 1,920 from reset first drive the gain to 4,095 and enter the band from lines 192 to 208, ending within 0.16% of 2,040 and 1,912 (model, 300 lines).
     - AGC settling check, case "tip 1560" in both standards (in band within 160 edges and to the end of 260 lines), in CI since release 2.0.
   * - DR-29
     - Echoes of about 65 to 230 samples put the delayed sync pulse into the back-porch window, and beyond about 100 samples the tip window holds the delayed front porch or picture, so both windows lose depth. We compare the mean gain from the 100th accepted edge, with sound at -26 dB and started 20% high and low, with the preset for the echo (3,545 at -16 dB, where the gain without echo is 3,060). With one echo at -16 dB the loop ends 9.7% to 10.5% below that preset at 70 samples (3.7% to 4.7% above the gain without echo), runs to the gain limit of 4,095 (15.5% above) at 100 and 150 samples, and ends 7.2% to 8.0% above it at 215 samples (AGC settling check, ``make model-checks``). With no committed run, 90 samples ended 26.3% to 27.4% above the gain without echo, 200 samples at the gain limit and 230 samples 2.2% to 3.0% above the preset, and at -26 dB the loop ended 4.2% to 6.2% above its preset of 3,213 from 100 to 200 samples. The two standards agree within 0.3%. Release 1.0, whose tip was the line minimum, settled at 3,156 to 3,587 for 100 to 200 samples at -16 dB. The plan (AGC and clamp) names only 55 to 98 samples and says that the preset serves longer echoes.
     - moderate
     - No window placement avoids it, because a delayed sync pulse passes through any window after the sync pulse. The plan should give the range of delays with these figures. Firmware, which reads the echoes from the correlator, holds the loop and sets the gain itself while an echo of 65 to 230 samples stands at 1/128 of the main path or more (-42.1 dB). The threshold was 1/64 (-36.1 dB), but just under it, at -36.2 dB, the mean gain lies from 1.78% below (70 samples, started low) to 1.77% above (150 samples, started high) the preset, outside the band of 1.49% (the settling check with its weak echoes set to -36.2 dB). Under 1/80 (-38.2 dB) the 70-sample echo started low still ends 1.56% below, and at -32 dB the error reaches 3.0% (no committed run). At -42.2 dB the mean stays within 1.30% of the preset. Note that the correlation of a GCR without any echo already lists side lobes inside that range and above either threshold: 3.2% of the main peak at lag 69 in the second example of Reference model, "Running a case", run without its echo and with ``--guard 8``, and 2.9% and 3.3% at lags 72 and 179 with the same capture in 525. Firmware therefore cannot yet tell a weak echo from the GCR's own side lobes, and that part is open.
     - AGC settling check, 32 echo cases in ``make model-checks`` and CI: echoes of 70, 100, 150 and 215 samples at -42.2 and -16 dB, both standards, started 20% high and low (at -16 dB the high start is the gain limit), with the mean gain from the 100th accepted edge against the preset for the echo. At -42.2 dB the mean must lie within 1.35% of the preset and the gain in the band from the 100th edge (-1.30% to +0.83%). At -16 dB the mean must lie from -11% to -9% at 70 samples, +15% to +16% at 100 and 150, and +7% to +9% at 215. With the weak level set to -36.2 dB, 6 of the 16 weak cases fail, and a model copy with the tip window at samples 32 to 63 fails the four 70-sample cases at -16 dB.
   * - DR-30
     - The tip window sums y after its limit at 0, and the tip sits only 64 codes above that limit, so noise lifts the tip mean and the loop settles high. With Gaussian noise of 40 input codes rms in each component against a tip of 1,200 (about 35 dB carrier to noise in 4 MHz) the gain settles 2.0% high in both standards, outside the band of 1.49%. At 60 codes (31 dB) it settles 5.1% (525) and 5.6% (625) high. There the tip carries 119 codes rms of noise on y, 42% of the window reads 0, and the window mean is 67 where the mean before the limit is 28.
     - moderate
     - Sum the value before the limit (clamp - p, limited to -2,048 to 4,095, which makes ``tip_sum`` 18 bits signed) and keep the test against the slicer level on y. Fixed in release 2.3 as a metal-only ECO of spare cells (R022, R023), and in the RTL from release 2.4. In the model the mean gain then lies within 0.5% of the nominal at 40 and 60 codes rms in both standards. At 90 codes (28 dB) the means lie within 1.1%, but the gain wanders by -4.4% to +5.0% from line to line, so the first reading of 0.8% holds for the mean alone.
     - AGC settling check, eight noise cases (40 and 60 codes rms in each component, both standards, started 20% high and low, the mean gain from the 100th accepted edge in the band), in CI (make model-checks), where the means lie 0.12% to 0.47% low. The same check runs on the release 2.2 model taken from commit 13e889e, where the cases at 60 codes must fail (+4.05% to +5.09%), as do those at 40 codes started high (+1.70% and +1.76%), while those started low pass (+1.19% and +1.23%). Channel bench ``agc_write``, phases 8 and 9, in every bench run and in CI: noise of 60 codes rms from a gain 20% above the preset (three updates with negative tip sums) and a tip window held at -2,048 with gain shift 0, compared word for word with the model and with ``AGC_STATE`` read after each update. make agc-faults, in CI, runs it on release 2.2's unit and on copies with the tip zero-extended or unsigned, the tip sum wrapping at 17 bits, or a lower limit of -2,047, and each must fail (Testbench cases, "Tip sum cases").
   * - DR-31
     - A dropout of 10 lines (carrier off) ends 400 samples into the last broad pulse of a field. The sync unit accepts the fall at the return, but the run below the slicer level is then only 331 samples long, so no vertical sync is found and ``vquiet`` stays high. Both windows of that edge lie in the broad pulse, and the next edge updates from a depth of about 0. The gain steps from 3,058 to 3,170 and the clamp from 3,643 to 3,866, which puts blanking at 1,085. The gain is back in its band after 24 lines and the clamp after 56 (within 8 codes), in both standards. Any return from 303 to 507 samples into that pulse does the same. Release 1.0 took the same step, but the plan (AGC and clamp, special cases) now states that the vertical sync keeps the loop out of the broad pulses.
     - moderate
     - Fixed in the patch. ``ch_agc`` takes the sync unit's ``sync_lost`` pulse and holds ``sync_missing``, which reset and that pulse set and an accepted edge clears. The edge that clears it leaves ``tip_valid`` and ``level_valid`` at 0, so the windows of the first edge after reset and of the edge that ends a loss are not used. The first update after reset comes one line later. In the dropout case the gain stays within 0.2% of 3,060 and the clamp within 9 codes of 3,648 in both standards, and the simulation of the AGC and sync units matches the model bit for bit (no committed run). ``ch_sync`` is unchanged.
     - AGC settling check, case "dropout" in both standards (gain in band at every sample of 120 lines), in CI since release 2.0.
   * - DR-32
     - The loop enable and the two shifts of ``AGC_CTRL`` act from the register write, while the gain load and the clearing of ``tip_valid`` wait for the update of the sample in flight, several cycles later. A write that turns the loop on, issued from two cycles before to three cycles after the AGC receives a sample with ``hedge_known``, therefore updates from the line measured before the write. In a 525 case with the loop off and the clamp preset 40 codes high, such a write at sample 34,331 moves the clamp from 3,688 to 3,675 in the simulation of the AGC and sync units. The model keeps 3,688 with the write before or after that sample. The plan (AGC and clamp) says that a write lands between two samples. The benches write only while no sample is in flight, so they cannot see it.
     - minor
     - Fixed in the RTL. ``ch_agc`` takes the loop enable and both shifts into registers of its own, reset to the values of ``AGC_CTRL``, in the cycle in which the gain load lands after the update of the sample in flight. Every field of ``AGC_CTRL`` then changes between the same two samples, and the plan (AGC and clamp, register writes) gives the cycle. A simulation of ``ch_agc`` alone, with the write that turns the loop on in each cycle from nine before to seven after the sample, moved the clamp in the six cycles before the fix and in none after it (no committed run). Synthesis counts 9 registers and 6 cells more. The model is unchanged.
     - Channel bench test ``agc_write``: six runs a core reset apart, the write's request 12 to 17 edges after the partition samples word 34,331 of a 525 run with the clamp 40 codes high, and a change of both shifts three lines later, compared word for word with the model. It failed on the RTL before the fix at all six edges (clamp 3,677 where the model keeps 3,688) and passes on release 2.0 (run R014).
   * - DR-33
     - Release 2.1's clock gating, AGC row. Firmware writes ``AGC_CTRL`` with no input stream (the boot case). The gain load reaches ``ch_agc`` at W+2 and lands at W+3, the first cycle with no sample in flight. A gate opened only on ``v_valid`` and the AGC's stages is closed then, so the load is lost (the request clears ungated) or lands a sample late, and ``AGC_STATE`` keeps 1,024. ``AGC_CLAMP`` fails the same way, and a top read-data register opened on the request instead of the data's arrival would return stale data.
     - serious
     - The plan (Clock gating) now makes each enable the OR of every term that changes its registers, write loads, pending loads and clears included, and opens a read-data register in the cycle in which its data arrives.
     - Channel bench runs ``agc_write`` (six write offsets around a sample, word for word with the model) and ``regmap``, top bench ``regmap``, on the release 2.1 RTL and netlists. Since release 2.1 the channel bench's ``regmap`` also writes ``AGC_CTRL`` and ``AGC_CLAMP`` before any sample and reads ``AGC_STATE`` after each write, against the model. A trial copy of the RTL with the gain load left out of the loop gate's enable fails there (``AGC_STATE`` keeps gain 1,024 where the model has 2,748).
   * - DR-34
     - The top's rows add up to 1.5 mW (0.4 + 0.2 + 0.9), short of the 1.65 mW that 15% of its own 11.0 mW asks. The register port's row follows the section's formula only if most of its flops run on ``clk_reg`` at 25 MHz, and the correlator's row only if the workload seldom runs the correlator.
     - moderate
     - The plan states the split by clock and the correlator's assumption, and that the top's goal on its total power (134.2 mW) is met through the partitions. The top's own figure is recorded against 9.35 mW in the release record.
     - Release run's power breakdown (make power-breakdown) against R015, by unit and class.
   * - DR-35
     - The delay line's SRAM wrapper reads twice in every 4 cycles, so its capture gate saves half, not three quarters (0.48 mW for the partition's row, not 0.55). At a sample every 4 cycles an AGC sample is in flight from T to T+3 and the next ``v_valid`` comes at T+4, so one gate opened on ``v_valid`` or any stage would be open in every cycle and save nothing.
     - minor
     - Row corrected. The plan requires a gate for each stage strobe in the mixer, sync, AGC and line loop.
     - Release run's power breakdown, by register group.
   * - DR-36
     - The requirements' don't-use list covers lowest-drive cells in clock trees, and every gate is sg13g2_slgcp_1, the kit's only clock gate with a test enable, with about 50 more a partition in release 2.1.
     - minor
     - The plan gives the reason: no other drive exists, the RTL instantiates it, the tree builder's own list leaves it out, and each gate drives one net that the tree builder buffers close by. Its pins are in the sign-off command's clock slew check like every other clock pin.
     - Sign-off run's clock slew and timing checks at both levels (release run).
   * - DR-37
     - Release 2.1 RTL, partition mutant 104 (control draw): ``clamp_load_now`` stuck at 0 in the enable of the AGC's window gate survives. A clamp-only ``AGC_CLAMP`` load that lands between two samples would then leave ``tip_valid`` and ``level_valid`` set, and the next accepted edge would update from windows measured before the load. No held bench run lands a clamp-only load in such a gap before a full back-porch window, and the same term in ``loads_now`` has the same gap.
     - minor
     - None in release 2.1: the testbench and its cases are held, and the gate's enable is as the plan asks (the OR of every load term). A weakness of the held bench, listed for the release after 2.1: a channel bench run with an ``AGC_CLAMP`` write alone between two samples, compared with the model.
     - Channel bench ``agc_write``, eighth run: with the loop on, the stream stops between the tip and back-porch windows of a line, ``AGC_CLAMP`` alone is written 40 codes high, and the video is compared with the model word for word, with ``AGC_STATE`` read after the next edge. Mutant 104 now fails there (partition control draw 18 of 20 caught, 17 with the held bench).
   * - DR-38
     - Release 2.1 RTL, top mutants 31 (``ch_audio`` ``previous_q`` never reset) and 110 (``ch_gcr`` bank 1 ``capture_read`` inverted) survive. Both are in code that release 2.1 leaves unchanged, and neither was drawn in release 2.0. They were drawn because two new mutants on the gates' test enables were proved equivalent and replaced, which moved the draw on.
     - minor
     - None in release 2.1 (held bench). Listed for the release after 2.1: a top bench run that reads bank 1 of a channel's GCR capture through the correlator and compares it with the model, and a reason or a run for the audio path's unreset ``previous_q``.
     - Neither mutant changes the ports in functional operation, so no run catches it (Testbench cases, "Surviving mutants"). In a trial copy, mutant 31 passes every run of both benches and fails only after a core reset of 2 cycles, below the minimum of 16, because the gate of ``previous_q`` opens during reset and loads the zero that the audio path holds then. Mutant 110 only reads bank 1 in cycles whose data no output uses, and a trial copy passes every run, among them ``echoes`` (two-field captures correlated) and the channel bench's ``gcr_a`` and ``gcr_b`` (every sum of eight-field captures read through the correlator port). Its back-to-back reads break the SRAM wrapper's access rule, which the wrapper's assertion reports in simulation.
   * - DR-39
     - The FIFO entries without a hold mux (the exception in the plan's Clock gating). If an entry's gate opened on an arriving sample rather than an accepted write, a sample arriving with the FIFO full and no pop would overwrite the oldest unread word, and the resampler would take the new sample 15 places early, where the model drops it.
     - moderate
     - The plan defines the push as the accepted write that advances the write pointer (full drops the sample unless a pop frees its place in the same cycle), and the RTL's ``push`` is that term.
     - Channel bench ``regmap``: lines 5% short are fed every 4 cycles until the first overflow event, so that the FIFO drops exactly one sample, and the video is compared word for word with the model's for each sample that the FIFO may drop first (Testbench cases). A trial copy of the RTL whose entry gates open on an arriving sample fails there (luma 0x12C where the model gives 0x124), and passed the held bench. The top bench's ``regmap`` checks the overflow on channel 3 by its status and interrupt bits only.
   * - DR-40
     - The plan's totals did not add up: the partition's rows come to about 10 mW, not 9, and the top's to 1.3 mW (0.4 + 0.9), not 1.5, with correlator rows that the table no longer has.
     - minor
     - Totals corrected in the plan.
     - Release run's power breakdown against R015.

The spare cells of release 2.2 (the plan, Spare cells) were read by a reader
who had no part in them and got only the requirements and the plan. It timed
a clamp-minus-product subtraction and an 18-bit sum built by synthesis from
the spare kinds alone (228 cells, slow corner, 5% derate, 0.23 ns
uncertainty, ideal clock) with a wire load added to every net, and it
recomputed the plan's areas, ties and counts. The plan now carries the fix of
each row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-41
     - The plan said a 150 um hop costs under 1 ps, which is the wire's own delay. A spare of the smallest drive charging that wire (about 26 fF) is much slower: the reader's sum met the cycle by +2.48 ns with no wire, +0.48 ns at 6 fF a net, -0.22 ns at 8 fF (about 46 um) and -6.47 ns at 26 fF. With one ``xor2_1`` and one ``xnor2_1`` a cluster, the fix's 18 would come from clusters up to 300 um apart.
     - serious
     - The AGC's spares stand in two dense blocks of about 52 x 52 um, each holding the whole fix by kind with some margin, and ``buf_2`` spares drive the few longer nets.
     - The release 2.3 ECO's route and extraction, timed at the slow corner by the ECO stage and by the sign-off command.
   * - DR-42
     - Spares stand in the north strip alone at the top, so a fix of a south-strip port register needs wires of about 1.8 mm (about 1.5 ns and 1.9 ns of slew from an ``inv_1`` at 300 fF), and no spare flop is on ``clk_reg``.
     - moderate
     - Accepted and stated in the plan: such fixes are outside what the spares of release 2.2 serve, because the floorplan check admits only port registers, repeaters and physical cells in the south strip.
     - The plan (Spare cells, Density and places).
   * - DR-43
     - Spares that a fix uses keep their names, so a query on ``spare_*`` alone would offer them to the next fix.
     - moderate
     - An ECO takes only free spares, whose inputs are all on a tie cell's net and whose output is open.
     - The ECO's mapping step (``eco/spare_map.py``), which counts the free spares by kind before it maps.
   * - DR-44
     - Nothing said what happens to the old logic that a fix no longer reads (the adder that summed y). Left connected it switches with its inputs, and cut loose its inputs would float.
     - moderate
     - The plan states that such cells stay connected with their outputs unloaded, and the ECO's power figure counts them.
     - The release 2.3 ECO's power figure in its sign-off run.
   * - DR-45
     - The cluster beside the AGC had 59 tied inputs and seven ``tielo`` cells, so one tie cell would drive 9 inputs against the fanout limit of 8, and the plan's counts and areas were short.
     - moderate
     - Tie cells are counted per block and cluster from their inputs (64 a block, 5 a grid cluster), and the areas and utilization recomputed.
     - The sign-off command's electrical check (fanout) at both levels, and the place stage's spare figures.
   * - DR-46
     - No antenna diode can be added in a metal-only ECO, and the plan named no frozen layers.
     - minor
     - The plan states that new wires must pass the antenna rule by their routing, and that TopVia1 and TopMetal1 are the ECO's frozen layers.
     - The ECO's antenna and frozen checks in its sign-off run.
   * - DR-47
     - "Two spares in parallel" for more drive joins two outputs on one net.
     - minor
     - Removed. ``buf_2`` spares give more drive.
     - The plan (Spare cells, Mix).
   * - DR-48
     - The clusters beside the AGC had no rule that keeps them off the SRAMs' halo, and the logic beside the column is only about 563 um wide.
     - minor
     - Every block and cluster stays outside the SRAM column and its halo.
     - The floorplan check (keep-outs) and the place stage's legality check.
   * - DR-49
     - The leakage and clock power were given for one partition, not for the block with its four partitions.
     - minor
     - The plan gives both (0.4 uW of leakage and 0.36 mW of clock power for the whole block).
     - The release 2.2 run's power figures.

The reader also checked and found sound: the fix's total of 213 cells and the
cover of twice that count by kind in the first draft, the grid cluster's
area, the room under the 62% bound (10,058 um2 against 1.005 mm2, which also
corrected the plan's 1.007 mm2), that a spare flop with D low and RESET_B
high shifts in scan and adds no unknown after reset, the spare flops' clock
power, and that keeping spares out of the south strip and the channels agrees
with the floorplan rules.

The patch of release 2.3 (DR-30's fix in the AGC and the model, with its
two-cycle exception) was read by a reader who had no part in it, against the
requirements, the plan, the unit and model before the change, the patch and
the exception. It simulated ``ch_agc`` against the patched model (54 runs of
60,000 samples at sample spacings of 3 to 7 cycles with random register
writes, ``sync_lost`` pulses and values at both limits, no mismatch), proved
with a solver that the new assertion holds for samples at least two cycles
apart and fails for back-to-back samples, and linted and synthesized the
unit. It found the widths, the signed floor of a negative mean, the 18-bit
sum at both limits (-65,536 and 131,040), the gain error with a tip of
-2,048, the exception's object lists and the assertion's strength sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-50
     - Nothing checked the RTL side of the change: DR-30's check runs on the model alone, and at the nominal preset the pre-limit tip is about +64, so it seldom goes negative. Four faults of the new datapath (the tip zero-extended in the gain error, an unsigned tip, a sum that wraps at 17 bits, a lower limit of -2,047) passed every check that DR-30 named.
     - moderate
     - Channel bench cases in the patch that drive the pre-limit tip negative, compared word for word with the patched model, which must fail on the release 2.2 RTL.
     - The channel bench's tip sum cases (Testbench cases, "Tip sum cases"), in every bench run, and make agc-faults in CI, which runs them on the four faults.
   * - DR-51
     - The new assertion stood in a block without the asynchronous reset and tested ``rst_n`` there, so lint flagged ``rst_n`` as both synchronous and asynchronous.
     - minor
     - The assertion moved into the block with the asynchronous reset.
     - Lint of the patched unit; every bench run of the ECO configurations.
   * - DR-52
     - One line of the patched header comment was not wrapped.
     - minor
     - Rewrapped.
     - None needed.

The spare plan of release 2.4 (the AGC's blocks halved once DR-30's fix was
in the RTL, and the partition's leaf slew aim) was read by a reader who had
only the requirements and the plan, in the version that placed the two
blocks 100 um apart with three buffers of each drive. The reader worked the
blocks' cell, tie and area counts from the kit's LEF, the delay of a 28-stage
chain of the smallest spares from the kit's slow Liberty, scaled to DR-41's
figures, and the keep-outs against the floorplan. It found sound: every
per-kind row and total, 260 tied-low inputs on 33 ``tielo`` and two resets
on one ``tiehi`` (fanout 8 at most, DR-45), the block's area and its fit in
10 rows, the distance from the SRAM column's halo (DR-48), DR-41's figures,
the mean net inside one block (25 um, 4.4 fF), and the utilization
arithmetic. The plan was then changed as the table says, before the
release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-53
     - A fix of DR-30's size across two blocks 100 um apart cannot keep every deep chain in one block and buffer the few nets between them. Split by function, all 13 clipped bits cross and need 13 ``buf_2`` against 6. Split by bit, the critical path crosses three times at 61 to 177 um (10.6 to 30.7 fF, 19.6 fF on average, not the 17 fF stated): the cycle is then met by +0.03 ns at 17 fF, missed by 0.09 ns at 26 fF and by 0.16 ns at 31 fF, and by 0.39 ns with no buffer.
     - serious
     - The two blocks stand side by side, 44 um centre to centre, so that a fix of that size lies in one region of about 84 x 38 um, where a net between the blocks is about 7 fF on average and 21 fF corner to corner.
     - The place stage's spare figures and the block positions of release 2.4's layout (x 46 to 85 and 90 to 129 um). No fix was built in the blocks, so the timing of one rests on the plan's figures.
   * - DR-54
     - A block held three buffers of each drive, while the plan said a fix needs seven for fanout: a half-size fix could not be built in one block, and two would need 14 against 12. The margin over half of DR-30's fix is one cell or none by kind, not "a few cells".
     - moderate
     - Four ``buf_1`` and four ``buf_2`` a block (33 um2 more in all), and the margin stated by kind.
     - The place stage's spare figures (``spare_buf`` 24).
   * - DR-55
     - The worst of the five seeds with the halved blocks placed at 61.975% (622,853 um2), 247 um2 under the bound, which the plan rounded to 61.9%. The plan's spread of about 2,000 um2 from build to build is below its own seeds' 3,600 to 4,100 um2.
     - moderate
     - Five seeds of the final blocks were placed and are quoted with the flow's own: 618,467 to 621,944 um2 (61.5% to 61.9%), the worst 1,156 um2 under the bound.
     - The floorplan check's placed utilization (at most 62%) in CI and make signoff; the seeds in run R026.
   * - DR-56
     - The plan gave the clock pins' slew at the typical corner alone (about 85 ps). The kit's slow to typical transition ratio of about 1.5 puts the slow corner near 130 ps, above the leaves' aim of 125 ps.
     - moderate
     - Sign-off's clock-pin slew limit of 150 ps is at the typical corner, and at the slow corner each clock pin is held to the library's maximum transition by the electrical check. The plan now quotes the builder's largest slew at a register at the slow corner (127 ps), and the aim stays.
     - The command's clocks check (typical) and electrical check (every corner and mode).
   * - DR-57
     - The blocks stood at y 1,100 to 1,138 um, above the middle of the partition, while the floorplan puts the front end, the AGC among it, in the south part. The rule "50 um east and west of the centre" had no bound, and the west block stood 18 um from the core's edge.
     - minor
     - The plan says where the placer puts the AGC and that the blocks follow it, and that a block is placed only where its rows lie inside the core and clear of fixed cells, blockages and regions, the stage stopping if none fits.
     - The place stage (it stops when a block finds no room) and its legality check.
   * - DR-58
     - The grid's area read 2,088 um2 where eight clusters of 261.3 um2 give 2,090, the total was off by one, release 2.2's spares were near 7,500 um2 in one section and 7,300 in another (7,337 measured), and the spares' leakage was release 2.2's.
     - minor
     - Corrected.
     - None needed.
   * - DR-59
     - The plan said that the scan chains and the tree stay those of release 2.2, but the folded fix adds a register to a chain and the tree is rebuilt at the new leaf aim.
     - minor
     - The plan now says that the partition keeps 12 spare flops on its chains and tree.
     - The floorplan check's scan figures and the scan shift check.
   * - DR-60
     - The TopMetal2 straps' drop of 7.7 mV assumed both ends fed, while the sign-off configuration's feed points were release 2.4's (x = 1 and 3,299 um, up to y = 2,090 um), which lie off the new 3,200 x 1,990 um die at the east and north. Fed at the west alone a strap drops I R / 2, 31 mV, over the 18 mV share, and the drop check cannot run with feed points off the straps.
     - serious
     - The top's sign-off configuration feeds both ends of every strap of the new die (x = 1 and 3,199 um, VDD 90 to 1,890 um, VSS 40 to 1,940 um), and the plan states that the chip's grid must do the same and gives the one-end figure.
     - The sign-off command's ir check at the top, in make signoff.
   * - DR-61
     - The plan's list of what may stand in the south strip (port registers, repeaters, physical cells) left out the reset synchronizer, the retiming register and the clock stages that other sections put there.
     - moderate
     - One list, as the floorplan check holds it: the cells of u_io, u_io_reset and u_core_reset, buffers and inverters, and physical cells.
     - The floorplan check's south strip item, in CI.
   * - DR-62
     - The north strip's 63 rows were kept without the top's area or utilization behind them, and its area loss was given as 3% with the profile SRAMs counted as cell area (3.9% without them).
     - moderate
     - The plan gives the top's placed area (413,438 um2), the strip's area beside the SRAMs and its loss (3.9%), the routing result, and what 62 rows would give.
     - Run R028; the top's flow stages and the floorplan check.
   * - DR-63
     - The outline's utilization was quoted as 61.76% while the plan's own numbers give 61.72%, and one placement was quoted as if it were the mean, 1,939 um2 above the floor.
     - moderate
     - The figure is the floorplan check's (its core spans the rows as placed, tie cells in). The plan quotes the spread of placements of nearby outlines (532,300 to 534,700 um2, 61.44% to 61.94%) and centres the outline on their mean.
     - The floorplan check's placed utilization window in CI and make signoff; the outline trials in run R028.
   * - DR-64
     - Only the TopMetal2 straps' drop was estimated, without a sheet resistance or the partition's own drop.
     - moderate
     - The plan gives the sheet resistance (0.0146 ohm a square, 4.7 ohm a strap) and release 2.4's measured partition drop (0.5 mV) with the same grid pitches.
     - The sign-off command's ir check at the partition; the top's is open (DR-60).
   * - DR-65
     - The AGC's place (y about 960 um) read as a release 2.4 figure, and the units' places were not derived again for the new outline.
     - moderate
     - No unit is fenced: the placer puts each by its connections, and the plan now says so and quotes the AGC's place in the release 3.0 placement (run R028).
     - The place stage's spare block report (the blocks follow the AGC's cells).
   * - DR-66
     - An integrator could not find the partitions' origins, the channels' width or the pin groups' spans in the plan.
     - moderate
     - Added: partitions at x = 30.24, 822.72, 1,615.20 and 2,407.68 um, channels of 34.98 um, and the spans of the video, channelizer and audio groups.
     - The floorplan check (channels at most 35 um, pin order and groups) in CI.
   * - DR-67
     - The outline 757.5 x 1,583 um is on neither the 0.48 um track grid nor the 3.78 um row grid.
     - minor
     - The core is whole rows (415) and sites; the die's edges carry margins of 4.32, 7.56, 4.38 and 6.74 um at the west, south, east and north for the pins' keep-out and the rails' vias. Each partition's x at the top is rounded to the track pitch.
     - The floorplan check's outline item.
   * - DR-68
     - The south strip's 380 crossing tracks had no derivation.
     - minor
     - 378 tracks: 189 each on Metal3 and Metal5 at the 0.42 um pitch over 79.38 um.
     - None needed.
   * - DR-69
     - A fix of a south-strip port register was said to need 1.8 mm of wire to the north strip, release 2.4's distance.
     - minor
     - About 1.6 mm in the new die.
     - None needed.
   * - DR-70
     - The AGC blocks were said to keep one cell of margin in the larger kinds, but nand2_1 keeps three (34 against 31).
     - minor
     - Corrected in the text; the mix is release 2.4's (DR-54).
     - None needed.
   * - DR-71
     - The gap above the partitions was 'about 10 um', which the row grid does not give.
     - minor
     - 8.38 um, with the north strip on the core's top 63 rows.
     - None needed.
   * - SG-1
     - The period stood in more places than the constraints: the partition's sign-off configuration held its boundary budget at 5.9 ns, the flat timing script its reset bound at 15.384 ns and both design descriptions 7.692 ns, which the sign-off command gives every bench run. At 7.142 ns the old derivation's budget fails the command's sdc check against a 5.9 ns entry, and keeping 5.9 ns leaves 1.242 ns inside against the 1.58 ns the derivation needs.
     - serious
     - The period stands once, in the design description, and the constraints' shared clocks.tcl derives the reset and crossing bounds and the boundary budget from it; the inside share is derived again from measured paths (DR-76 gives its final form). The partition's configuration, the flat timing script, both descriptions, the benches and power runs follow, and make period-check holds the two descriptions equal.
     - The sign-off command's sdc and slack checks at both levels; the flat timing check; make period-check in CI.
   * - SG-2
     - The partition's mutants stood at 27 of 30 against a bar of 26 and its bench held the command's twelve runs, so an extra pipeline register with two new survivors would leave it under the bar with nowhere to add a test. The top's one free run was wanted for two answers.
     - moderate
     - A new test goes into an extra bench of the same top where no run is left; a partition RTL change is not frozen below the bar; the top's twelfth run (gcr_window) takes the release 3.0 survivor in ch_gcr.
     - Mutants at both levels on each RTL commit and in the release run.
   * - SG-3
     - The slowest two-port read at the slow corner is 6.864 ns, 7.21 ns with the late derate, over the 7.142 ns period, and the kit gives no cycle time; the plan let a write follow a read in the next cycle.
     - moderate
     - The plan gives the derated figure; no port is accessed in the cycle after its read, asserted by both wrappers. Consecutive profile writes rely on the kit's one-cycle access and are listed as not verified by its data (DR-74).
     - Every bench run (wrapper assertions); the plan's memory section.
   * - SG-4
     - The held four-state reset bench writes its clocks in (3.846 and 20 ns half periods) and takes no period, so it runs at the 130 MHz ratio.
     - moderate
     - It has no delays and counts cycles, so the ratio does not change what it checks. The release record names it as the one bench run at the 130 MHz ratio.
     - The four-state reset check in the release run.
   * - DR-72
     - The reading found that a GCR capture could not write back two cycles after a read whose data, as the plan stated, reaches its capture register two cycles after the read. Checked against the RTL, the wrappers capture one rising edge after the macro's own: the two-cycle exception from each macro's clock pin to its capture register, carried since release 1.0, was false. Timed as one cycle, release 3.0's RTL laid out at 140 MHz misses on these reads by 0.89 to 1.07 ns in the partition and up to 2.29 ns at the top on the flow's extraction, and release 3.0's own layout at 130 MHz by 0.08 to 0.33 ns in the partition and 0.69 to 1.08 ns at the top.
     - serious
     - Each wrapper clocks its macro on the falling edge through an inverter of its own: inputs set up in half a cycle, read data has a cycle and a half to the unchanged capture register, every unit keeps its cycles. The two-edge exception now counts the cycle and a half from the falling edge to the second rising edge, and holds because no read follows a read (asserted by the wrappers). A simulation of the wrapper shows where the capture falls.
     - The sign-off command's slack checks at both levels; the wrappers' access rules in every bench run; the partition's comparison harness against release 3.0.
   * - DR-73
     - A register read of a GCR sum granted in the cycle before a capture's read or write would break the single-port wrapper's access rule, and the plan did not say how other users are kept apart from a capture.
     - moderate
     - Register reads of the sums are refused while a capture is armed or running or the correlator holds the lock, and the correlator reads only under its lock; the plan says so.
     - The wrapper's and ch_gcr's one-user assertions in every bench run.
   * - DR-74
     - A correlator batch writes its 32 results into one profile SRAM in consecutive cycles, and the kit's data give no write cycle time either.
     - moderate
     - Listed as not verified by the kit's data in release 4.0. Closed in release 4.1: a batch writes its results one every other cycle, and the wrappers assert that no port is accessed in the cycle after any access.
     - Every bench run (the wrappers' assertions); the correlator's comparison harness against release 4.0; the top bench's ``correlator_cycles`` figure.
   * - DR-75
     - The two-port wrapper allowed a write of the word read in the cycle before, while that read is still in progress.
     - moderate
     - The wrapper asserts that the write port writes neither the word read in that cycle nor the one read in the cycle before. The read port's capacity (one read every other cycle) is release 3.0's.
     - Every bench run, the dense-tap runs among them.
   * - DR-76
     - The boundary budget's inside share (1.60 ns) and outside share (5.5 ns) left 0.042 ns of the 7.142 ns cycle, while release 3.0's split kept the flat floor of 0.20 ns.
     - moderate
     - The outside share is the period less the inside share and the flat floor, rounded down: 5.3 ns.
     - The sign-off command's sdc check at the partition; the flat timing check.
   * - DR-77
     - The routing margin (0.25 ns) is below the +0.27 ns that a deep path needs on the flow's extraction to meet the flat floor at sign-off, and the specification asks for margins released to sign-off values at routing.
     - moderate
     - None in the margins, which this grade holds: the routing margin is what the flow's nominal extraction reads short of sign-off's slow corner. The deep paths near it are fixed at their cause (DR-78).
     - The flat timing check in the release run.
   * - DR-78
     - The VSB split gave no delay for either part, and the centre product in cycle 2 seemed to need a multiplier while all four were busy.
     - moderate
     - The centre tap's weight is a constant of the standard (278 or 342), so its product is a shift-and-add. The plan and run R031 give the split's effect: the product sum ends the ECO stage at the routing margin again (27 cells, 6.26 ns), so the partition's ECO target (0.35 ns) takes it above the flat floor.
     - The flat timing check in the release run; the VSB's comparison harness.
   * - DR-79
     - Only the VSB path was said to need a change at 140 MHz; the plan did not report the other deep paths.
     - moderate
     - The plan's stage margins section and runs R030 and R031 list every group within 0.3 ns of its floor (equalizer, line loop, resampler, audio, AGC, mixer), each closed by sizing.
     - The path study (make path-study) on the release build.
   * - DR-80
     - "v_valid follows a cycle later" could be read as high in cycle 7 or cycle 8.
     - minor
     - The plan gives the edge: v loads at the end of cycle 5, v_valid is registered at the end of cycle 6 and high in cycle 7, as in release 3.0.
     - Every bench run; the VSB's comparison harness.
   * - DR-81
     - The stream budgets' inside figures left out the launch clock's derate and the strip registers' offset from the mean.
     - minor
     - The plan names both terms (0.10 to 0.14 ns and about 0.1 ns) and the audio outputs' remaining 2.5 ns.
     - The sign-off command's slack check on the top's ports.
   * - DR-82
     - The plan's opening still said 130 MHz, and the clock section gave no reset lengths.
     - minor
     - The opening names the 140 MHz grade; the clock section gives the interface's minimum reset lengths in cycles, which hold at both grades.
     - The reset runs of both benches.
   * - DR-83
     - The floorplan's core box did not add up: 30 um margins and 3,140 um strips against a core 30.24 um in and 30.08 um from the east edge, and the last partition's gap to the core's east edge was given as 0.5 um for 0.42 um.
     - moderate
     - The plan gives the core as one box from the rows (30.24 to 3,169.92 um by 30.24 to 1,958.04 um), strips 3,139.68 um wide, the partitions' y (128.52 um) and the 0.42 um gap.
     - The floorplan check's outline and channel items.
   * - DR-84
     - The utilization figures could not be reproduced from the core less the SRAMs (536,449 over 869,070 um2 is 61.73%, not 61.76%).
     - moderate
     - The figures are the floorplan check's, which counts the placed cells as placed against the rows less the SRAMs' footprints and halos; the plan now says so.
     - The floorplan check in CI.
   * - DR-85
     - Four partitions grow by 11.52 um and three channels give back only 7.02 um.
     - minor
     - The plan says that the other 4.50 um comes from the room at the core's east end, and gives the step (792.96 um, 1,652 tracks).
     - The floorplan check's outline item.
   * - DR-86
     - The south strip's track count used a 0.42 um pitch where the plan gives 0.48 um elsewhere.
     - minor
     - Both stand: horizontal tracks are 0.42 um apart, vertical ones 0.48 um. The plan says which is which.
     - The top's global route at the centre cut.
   * - DR-87
     - The north strip's loss at 62 rows (9,300 um2) did not reproduce, and the top's routing at 140 MHz was given without overflow or slack.
     - minor
     - About 8,700 um2 beside the SRAMs; the plan quotes run R031's congestion (513 gcell edges over their adjusted capacity, all with free tracks, all but one in the north strip and none in the channels), the routed result and the top's sign-off slack.
     - The top's global route and sign-off slack in the release run.
   * - DR-88
     - The plan did not say how the top's strip cells reach the TopMetal2 straps, the IR share's voltage basis, or the straps' current against the kit's electromigration limit.
     - minor
     - None in this change: the top's grid is release 3.0's, and the sign-off command's grid and IR checks measure both levels at the slow corner.
     - The sign-off command's grid and ir checks at both levels.
   * - DC-1
     - The layout check's new clock-path item was first drawn to fail on every cell of the tree builder's barred list found on a clock path. That list holds ``sg13g2_slgcp_1``, the kit's only clock gate with a test enable, which every ``clock_gate`` places on a clock path, so the item would fail at every gated branch.
     - serious
     - The item holds buffers and inverters on clock paths to the clock buffer and clock inverter lists and fails on delay cells. The clock gate, the lockup latch and the antenna diode are named in the technology setup as allowed clock cells, each with its reason, and any other cell that is not a sink fails.
     - The layout check's clock-path item, seen failing on release 4.0's routed netlists (the SRAM wrappers' ``sg13g2_inv_1``) and on a partition netlist with one tree buffer made ``sg13g2_buf_1`` (make layout-faults).
   * - DC-2
     - After a capture's last write-back (sum 1,023, bank 1) in cycle X, ``ch_gcr`` shows done and accepted a register read of a sum in X+1, so a firmware retry of a refused read could make a write and then a read of one single-port macro in consecutive cycles. No existing case reaches that cycle.
     - moderate
     - The GCR refuses a sum read in the first cycle of done and accepts one from the second. A new partition run reads a sum in the first cycle after a capture finishes, and again once that read is answered.
     - The wrappers' access assertion in every bench run; the partition's ``gcr_first_read`` run, which fails on release 4.0's RTL.
   * - DC-3
     - Spaced profile writes move a correlator run from 20,199 cycles to about 21,200, so a harness that compared register answers with release 4.0's unit cycle for cycle would fail on ``CORR_CYCLES`` by construction, and a read paced by release 4.0's done would find the new unit still busy.
     - moderate
     - The correlator's harness compares the profile, the peak table, the peak count and the window answers, each read after that unit's own done, and holds ``CORR_CYCLES`` to the new count and to 34,000.
     - The correlator's comparison harness against release 4.0's unit; the top bench's ``correlator_cycles`` figure against its goal.
   * - DC-4
     - The synthesis script set its setup uncertainty with its margin on all clocks after reading the constraints. An edge-to-edge uncertainty in the constraints (0.587 ns) replaces a clock's own, so the delay line's input paths, the nearest to the floor with the allowance in, would have been synthesized with 0.587 ns instead of 0.987 ns.
     - moderate
     - The synthesis script sets the edge-to-edge figure itself, 0.23 ns plus the allowance plus its margin, from the shared clock figures. Its report shows the worst macro-enable path with that figure and with the like-edge one (required times 0.357 ns apart).
     - The synthesis stage's macro path report; flat timing in the release run.
   * - DC-5
     - A later jump of the line loop took its whole phase error as a rate error. After a first edge taken at a mid-line pulse of the vertical interval, or after tracking left some phase, every jump overshot, and more than half of the starts inside either field's vertical interval ended in a cycle of lines of 1,716, 1,716, 1,724 and 3,423 outputs, so every fifth line had no hsync.
     - serious
     - A jump's rate error is its phase error less what the last update left: the fraction below one sample after a jump, and after a track the error less the phase step that the resampler took after its clip, which it returns to the loop. The integrator takes it only within a quarter of a line. The loop's latency is unchanged.
     - The partition runs ``vi_start_525`` and ``vi_start_625`` (ten starts in both fields' vertical intervals, hsync every N outputs from the 11th on), which fail on release 4.1's RTL; ``update_wait``; the model's grids of 61 starts over each field's vertical interval in both standards.
   * - DC-6
     - A GCR capture declared done at sum 1,023 of its last field without checking that every field gave every sum. A noise dip late in the captured line, taken as the next edge, cut the line at about sum 930, and the capture showed done with sums that mixed fields or held stale SRAM data. A one-field capture cut that way never completed its field, and the 3-bit field index wrapped.
     - serious
     - Each field takes its sums in index order, and a field that ends at its vertical sync without all 1,024 sends the capture back to armed, so it starts again at the next start field. Done therefore means every sum holds exactly one sample of each programmed field, and the field index never passes the last field.
     - The partition run ``gcr_cut`` (a two-field and a one-field capture with the dip), which fails on release 4.1's RTL.
