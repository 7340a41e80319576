R027: where release 2.4's area goes, and the goal of release 3.0
=================================================================

Release 2.4 (commit d379951, run R026) is signed off at both levels, and the
die of 3,300 x 2,121 um is set by four partitions of 783 x 1,714 um at 62%
placed utilization. Release 3.0 is the same function in a smaller die, so we
first broke the partition's standard-cell area down by unit and by kind at
synthesis, placement and routing, and sized what each group can give.

The figures come from R026's own netlists (``synth.v``, ``place.v`` and
``final.v`` of both levels), read by ``scripts/area_breakdown.py``
(``make area-breakdown`` on a build). The tables in ``R027-area-breakdown/``
were generated that way and are committed with the script. Areas are the
kit's cell areas from the LEF, without the SRAMs and partitions. Fill is
left out, as the utilization leaves it out. A register belongs to the unit
that its name starts with. A cell without such a name (logic that synthesis
numbers, repair and hold cells) belongs to the unit that most of its loads
belong to, so logic counts with the registers that it feeds.

Partition by kind
-----------------

.. list-table:: atvd_channel, R026 (um2)
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Routing
   * - Flops (scan flops from placement on)
     - 246,105 (5,018)
     - 318,734 (5,018)
     - 318,723
   * - Clock gates
     - 3,547 (115)
     - 3,547
     - 3,547
   * - Arithmetic (XOR and XNOR)
     - 40,962
     - 40,976
     - 40,976
   * - Multiplexers (AND-OR and mux2)
     - 56,631
     - 57,059
     - 57,081
   * - Other logic
     - 162,258
     - 159,205
     - 159,161
   * - Buffers of synthesis
     - 11,262
     - 24
     - 24
   * - Repair buffers and inverters
     - 0
     - 25,868 (3,629)
     - 26,652
   * - Port buffers
     - 0
     - 1,863
     - 782
   * - Hold delay cells
     - 0
     - 0
     - 11,235 (1,298)
   * - Clock tree
     - 0
     - 0
     - 17,698 (1,225)
   * - Antenna diodes
     - 0
     - 0
     - 191
   * - Spares
     - 0
     - 4,968 (506)
     - 4,968
   * - Ties
     - 15
     - 6,735 (928)
     - 6,735
   * - Total
     - 520,780
     - 618,979
     - 647,772

Flops are half of the placed area. The scan swap alone takes each flop
from 49.0 to 63.5 um2, which is 72,600 um2 of the 98,200 um2 that placement
adds. The flow removes synthesis's 1,262 buffers and builds 3,629 of its
own, most of them for the library's fanout limit of 8: 927 on ``scan_en``
(5,030 loads) and 362 on the partition's reset (4,600 loads) in the flow's
placement of R026's netlist. Ties are 928 cells: a tie cell for every
tied-high reset pin of a flop without a reset, and for every test pin of
the three SRAMs that the wrappers hold constant.

Partition by unit
-----------------

.. list-table:: atvd_channel, R026 (um2; flops at placement)
   :header-rows: 1

   * - Unit
     - Synthesis
     - Placement
     - Routing
     - Flops
     - What needs them
   * - ``u_equalizer``
     - 108,862
     - 128,547
     - 131,994
     - 1,058
     - the 16 dense taps' line and products, four echo taps' state, SRAM reload
   * - ``u_resampler``
     - 82,971
     - 97,892
     - 100,333
     - 869
     - the 16-entry input FIFO (464 bits), the Farrow window and Horner sums
   * - ``u_vsb``
     - 76,437
     - 87,458
     - 88,111
     - 674
     - the 17-tap I and Q lines (408 bits) and four products a cycle
   * - ``u_audio``
     - 69,038
     - 80,594
     - 81,739
     - 648
     - sound and pilot NCOs, CIC decimation, discriminator, stereo matrix
   * - ``u_mixer``
     - 45,698
     - 50,444
     - 50,908
     - 292
     - the picture-carrier NCO and loop, the complex product
   * - ``u_linepll``
     - 34,093
     - 38,104
     - 38,286
     - 253
     - line-loop error, integrators, the rate product
   * - ``u_regs``
     - 25,919
     - 34,974
     - 35,695
     - 495
     - the register map (coefficients 192 bits, echo gains and delays)
   * - ``u_agc``
     - 26,969
     - 30,275
     - 30,573
     - 201
     - tip and porch sums, gain and clamp loops
   * - ``u_sync``
     - 21,927
     - 25,440
     - 25,628
     - 215
     - slicer, edge position division, vertical sync
   * - partition ports
     - 17,500
     - 23,021
     - 23,941
     - 200
     - the registers at the partition's own ports
   * - ``u_gcr``
     - 11,300
     - 15,294
     - 16,785
     - 112
     - capture control and SRAM read registers
   * - clock tree, spares, port buffers, reset
     - 67
     - 6,922
     - 23,640
     - 1
     -

The registers of every unit, with their widths at each stage, are in
``R027-area-breakdown/atvd_channel_registers.csv``.

The top
-------

The top places 414,240 um2, of which the correlator is 360,242 um2 and its
scan flops 234,918 um2 of the level's. Its own area has no goal, and
release 3.0 leaves its RTL alone.

What can be saved
-----------------

We went through each large group for what the function needs and what it
does not. Each saving below was sized on a trial build of its unit (a
branch per group of units, against release 2.4's unit) before any of it
landed. Synthesis areas are the partition's, from a synthesis run of the
unit's changes alone on release 2.4's other sources.

.. list-table:: Argued savings
   :header-rows: 1

   * - Group
     - Why it can go
     - Synthesis (um2)
   * - ``u_vsb`` weights, products and centre tap
     - the weights are constants of the slot and standard, so 40 weight
       bits and the multipliers' variable operands go; the four products and
       the centre product need not be held apart, since only their sum is
       read; the accumulator can take them as they are formed
     - -16,000
   * - ``u_mixer`` sine table, ``corr``, ``mq_proportional``
     - one table lookup a cycle serves both factors within the four cycles
       of a sample; ``corr`` and the proportional term are recomputed in the
       next sample's phase step instead of being held (64 bits)
     - -9,200
   * - ``u_agc`` loop stage registers
     - the gain and clamp errors and candidates (55 bits) are only read in
       the update cycle, so they are formed there; the back-porch count
       follows from the position
     - -4,550
   * - ``u_sync`` edge position and sample copies
     - the division's operands, product and fraction (53 bits) and the
       sample output copies (52 bits) only delay values that stay put
       between samples four cycles apart
     - -6,900
   * - ``u_resampler`` FIFO entries and output record
     - line, field and standard change only at edge and vsync samples, so a
       FIFO entry carries 16 bits and a change flag instead of 29 (depth
       stays 16, as the interface's backlog rule asks); the output record
       (39 bits) is sent from the last product; ``c2`` is formed later
     - -14,600
   * - ``u_linepll`` error and tracking copies
     - ``error_raw`` and ``integ_track`` (47 bits) copy or widen values that
       can be formed where they are read
     - -3,400
   * - ``u_equalizer`` operand copies and second accumulator
     - the FIR and echo sums start and end in the same cycles, so one
       accumulator serves both; the coefficient, gain and tap operand
       registers (about 110 bits) copy values that hold for the cycle that
       reads them; the tap line need not hold the offset bit
     - -8,200
   * - sine table (``ch_sine_rom``, four lookups)
     - a quarter wave of 64 coarse words and a step a word in place of 256
       words
     - -9,200
   * - ``u_audio`` and the partition's port copies
     - ``aud_*`` and ``vid_*`` port registers copied registers that can
       drive the ports; the sum and difference de-emphasis filters never
       run in the same cycle, so one datapath serves both
     - -1,600
   * - Tie cells (the flow)
     - tied inputs can share a tie cell up to the fanout limit of 8; on
       R026's netlist the flow's 928 ties become 462
     - -3,382 placed

The groups overlap where two of them touch the same logic (the mixer's
table lookups and the sine table), so the sum of the rows (about 73,600
um2 at synthesis) overstates the whole. All of them together, on release
2.4's other sources and flow with the shared ties, gave:

.. code-block:: text

   synthesis   registers 5018 -> 4139   area 830,695 -> 763,010 um2 (SRAMs in)
   placement   std_area_um2 618,979 -> 534,228   registers 5148 -> 4265   wns_ns +0.544 -> +0.667

Groups that we judged and left: the resampler FIFO's depth (the interface
drops a sample beyond 16), the equalizer's echo prefetch words and reload
data (the delay-line SRAM can't be read in consecutive cycles), every
register of ``u_regs`` (all are read back through the register map), the
mixer's and audio path's multiplier operand registers (the multipliers are
the partition's slowest paths), and the scan flop's kind (the kit has no
scan flop without a reset, so flops without a reset keep the reset pin tied).

Goal
----

The goal is the placed standard-cell area, since the outline is sized from
it. The argued savings total 84,751 um2 placed, 13.7% of R026's 618,979
um2, against the 5% (31,000 um2) that release 3.0 aims at as a minimum.
Placement moves the total by up to about 2,000 um2 from one build to the
next (run R026's seeds), and the spares follow the new outline, so the goal
leaves 5,000 um2 of that:

* goal: placed standard-cell area at most 540,000 um2 (-12.8%)
* aim: 534,228 um2 (-13.7%), the trial build above

A cut beyond about 8% no longer fits the present partition width at a die
ratio of 1.65 or less, so the new outline narrows the partitions and the
die as well as lowering them.

Savings after placement are counted apart, against routed utilization:
hold delay cells (11,235 um2 in R026), the clock tree (17,698 um2) and
antenna diodes (191 um2) follow the new layout and are compared in the
release record.
