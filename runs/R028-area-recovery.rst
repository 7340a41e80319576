R028: release 3.0's area recovery and the new outline
=====================================================

Release 3.0 takes the savings of R027 into the RTL and the flow, and gives
the partition and the die a new outline. Every RTL change keeps its unit's
function against release 2.4's unit (taken from d379951 by ``git
archive``), shown in one of two ways: the equivalence check of the unit at
its ports from a reset (``make unit-equiv``), or a harness that runs the old
and the new unit side by side on one random stream at the closest spacing
that the unit can see, and compares their valid-qualified outputs in
content and order (``make compare-UNIT``, harnesses in tests/compare/).
Every harness was seen to fail on a corrupted output word
(``compare-check-UNIT``), and ``unit-equiv-check`` was seen to fail on a
changed gate for ch_sine_rom, ch_gcr, ch_sync and ch_agc.

RTL changes
-----------

The changes were built per group of units on branches and landed as one
commit a group; the commit messages list the steps. Synthesis figures are
the partition's at each commit (SRAMs in, so 310,090 um2 above the
standard-cell area).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Registers
     - Area (um2)
     - Shown by
   * - b821e92
     - release 2.4's RTL
     - 5,018
     - 830,695
     -
   * - 3d127b1
     - sine table: 64 coarse words and a 6-bit step
     - 5,018
     - 821,506
     - equivalence PASS (ch_sine_rom)
   * - f0f66de
     - port copies out (audio and video), one de-emphasis datapath
     - 4,972
     - 819,920
     - harnesses for ch_audio and the partition; the last step's
       equivalence PASS against the step before
   * - 3960843
     - equalizer: one accumulator, no operand copies, raw tap line
     - 4,819
     - 811,546
     - harness at 16, 18 and 72 taps; one step's equivalence PASS
       against the step before, the others undecided in 1,200 s
   * - eec48bd
     - line loop: error and tracking copies out
     - 4,771
     - 811,394
     - harness (6,000 edges at the closest spacing)
   * - cb8733f
     - sync and resampler: edge position and sample copies out, FIFO
       entries of 16 bits and a flag
     - 4,446
     - 789,492
     - harnesses for ch_sync and ch_resampler; the two proofs tried were
       undecided
   * - a99a54d
     - VSB filter: weights decoded, products summed as formed
     - 4,283
     - 776,527
     - harness; two proofs undecided in 1,200 s
   * - eb13740
     - mixer and AGC: one lookup a cycle, corr recomputed, loop stage
       registers out
     - 4,139
     - 763,010
     - harnesses for ch_mixer and ch_agc; one proof undecided

Of 13 equivalence proofs tried, three passed (the sine table against
release 2.4's, and two steps each against the step before it) and ten ran
out of their budget with no answer, most of them with "no relation between the registers
found" where registers without a reset stand. None of the ten counts as a
pass, and each of those changes is shown by its harness instead. The
changes that rest on the spacing of samples hold that spacing as an RTL
assertion (``sample_spacing`` in ch_sync, ch_resampler, ch_vsb, ch_mixer
and ch_agc, ``edge_spacing`` in ch_linepll), which every bench run checks.

Latency moves: the sound unit's own outputs leave one cycle later and the
partition's audio ports keep release 2.4's timing; the video ports leave one
cycle earlier; the resampled stream reaches the equalizer two cycles
earlier (one from ch_sync, one from ch_resampler). The interface leaves the
latency from input to output free ("MAPOCHO-ATVD interface", section
"Streams"), and the horizontal-sync loop counts its latency in
samples and keeps it. The held benches pass at every commit.

The whole partition beside release 2.4's
----------------------------------------

Each harness passed alone, but the partition's harness
(``compare-atvd_channel``) at eb13740 gave 62 of 89,658 video samples unlike
release 2.4's, from sample 17,250 on, with no other port unlike. By commit:
0 at f0f66de, 3960843 and eec48bd, 54 at cb8733f's sync step alone, 54 with
its resampler step alone (sync taken back), 62 with both. The harness writes
random registers while video flows, coefficients and echo gains among them.
With those writes turned into reads (``+reads_only``) all 89,658 samples
agree at eb13740. The resampled stream now reaches the equalizer two cycles
earlier, so a write lands one or two samples away from where it landed in
release 2.4, and the interface leaves that sample free ("MAPOCHO-ATVD
interface", section "Requests that meet on one resource": a coefficient write takes effect
between two output samples, which sample is not specified). The default
run stays in as a listed miss (doc/verification.rst); ``+reads_only`` is a
second run beside it.

Mutants at each commit
----------------------

The command's mutants were run at both levels on every RTL commit above
(``signoff run ... --only mutants``, three threads, four runs side by side).
Where a commit's tree is the same as that of a branch commit that was run
before the groups were joined (``git rev-parse COMMIT^{tree}`` shows it),
that run stands for it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Partition, all and control
     - Top, all and control
   * - b821e92 (release 2.4's RTL)
     - 29 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - 3d127b1
     - 29 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - f0f66de
     - 29 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - 3960843
     - 29 of 30, 18 of 20
     - 25 of 30, 18 of 20 (under the bar of 26)
   * - eec48bd
     - 29 of 30, 18 of 20
     - 25 of 30, 18 of 20 (under the bar of 26)
   * - cb8733f
     - 29 of 30, 19 of 20
     - 26 of 30, 17 of 20
   * - a99a54d
     - 29 of 30, 19 of 20
     - 26 of 30, 16 of 20
   * - eb13740
     - 27 of 30, 19 of 20
     - 26 of 30, 17 of 20

The new survivors and their answer:

* Top, from 3960843 on: ``ch_audio``'s pilot integrator steps with the loop
  disabled (bit 30 of the zero in ``pilot_loop_en ? acc_step : '0``). No run
  disabled the pilot loop while a pilot was present. The top bench's new run
  ``loops_off`` does, and a hand-applied copy of the mutant fails it alone
  of the top runs. From cb8733f release 2.4's survivor in ``ch_gcr``
  (``r_valid`` inverted) is caught, which brings the top back to 26.
* Partition, at eb13740: the mixer's upper output limit stuck at 0, and the
  AGC's full back-porch threshold ``pos[11:5] >= 7`` with a bit of the
  constant inverted. The channel bench holds the command's twelve runs, so
  no run can be added there. At the top, the ``limits`` and ``loops_off``
  runs both catch the mixer mutant when applied by hand. The AGC mutant
  changes no output: the loop updates only at an accepted edge, at least
  1,502 samples after the one before, when ``pos[11:5]`` is 46 or more, so
  any threshold from 3 to 39 acts alike.
* Top control, at eb13740: ``ch_gcr``'s ``capture_read`` inverted. The
  RTL's assertions catch it in every run, but the command reads the RTL
  without assertions.

Both levels stay at or above the command's bars at eb13740, so these
survivors are not pending items (the command refuses a pending row under
which nothing fails); they are listed in doc/verification.rst.

Equivalence of the level
------------------------

The project's own proof of the partition's routed netlist against its RTL
(``make equiv``, 600 s) ended with 23 points undecided: bits of
``u_vsb.accumulator``, ``u_linepll.rate_product`` and
``u_resampler.horner_a``, each behind a few thousand gates. With 2,700 s it
ended the same way, and with synthesis's inner stages as hints (2,400 s) 19
points stayed open. The stages were written to guide exactly the step from
the RTL to synthesis's netlist: that step alone, with them, passed in 13 s,
and synthesis's netlist against the final one in 1 s. ``make equiv`` now
proves each level in these two steps (commit 39307aa), and passes at both
levels; the partition's copy with one NAND turned into a NOR fails. At the
top the first such copy is proven equivalent (that gate's change reaches no
output) and the second finds no answer without a reset, so the top's
fault copy takes the third NAND, which fails, as do the fourth, sixth,
eleventh and 51st.

Flow and outline
----------------

Tie cells. ``repair_tie_fanout`` gives every tied input a cell of its own
(3,383), and repair merged them to 928 in release 2.4. Sharing them after
the first placement gave more cells at the end (1,141), since later repair
split them again; sharing them after placement repair, up to the fanout
limit of 8, gave 903 within 30 um and 578 within 60 um (462 of the flow's
own and 116 of the spares'), -3,382 um2 on release 2.4's netlist. The flow
takes 60 um.

Outline. At eb13740 the flow placed 533,600 um2 or so, and the placed area
moves with the outline itself:

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Placed standard cells (um2)
     - Floorplan check
   * - 757 x 1,587 (416 rows)
     - about 533,200
     - 61.55%
   * - 757 x 1,583 (415 rows)
     - 534,689
     - 61.94%
   * - 756.5 x 1,583
     - 532,269
     - 61.71%
   * - 757.5 x 1,583
     - 533,639
     - 61.76%
   * - 758 x 1,583
     - 533,441
     - 61.68%
   * - 758.5 x 1,583
     - 532,706
     - 61.54%
   * - 759 x 1,583
     - 534,306
     - 61.67%
   * - 760 x 1,583
     - 533,243
     - 61.44%

757.5 x 1,583 um sits at the mean of these. The die is 3,200 x 1,990 um
(6.368 mm2, ratio 1.608). Both levels routed with no violations at the
first build, and the placed and routed figures are the release run's.

The top's sign-off fed its grid at release 2.4's strap ends (x = 3,299 um,
up to y = 2,090 um). On a trial die of 3,300 x 2,057 um the drop check
stopped with ``power.sources: ['TopMetal2', 1.0, 2090.24] lies on no wire
of VDD``, so the feed points now follow the new die's straps (DR-60).
