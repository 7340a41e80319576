R031: the 140 MHz grade's RTL and flow steps
============================================

The path study (R030) planned a register on the VSB's product sum, the
boundary budget derived again, synthesis at high effort and the SRAM access
rule. This record keeps each step that decided something, the failed ones
too. Every layout figure is from the development build at 8 threads, on the
flow's extraction unless it says sign-off.

VSB product sum
---------------

The first form registered the four-product sum and let the accumulator and
``v`` follow a cycle later. Video then left the unit one cycle later, which
the interface allows, but the held channel bench's ``agc_write`` run failed:

.. code-block:: text

   FAIL   channel agc_write   ERROR at 1152769000: read of 0x008 12 edges after
          input word 40337: got 0e550bf4, model 0e540bf4 (mask ffffffff)

The run reads the AGC's state a fixed number of edges after an input word,
so the AGC must see each sample in its old cycle. The form that landed
(3423f2c) keeps every port cycle: the sum is registered, the accumulator
takes it a cycle later, and the last slot's sum goes from the adder straight
into ``v`` in the cycle in which ``v`` loaded before.

Against release 3.0's unit, the comparison harness agrees on 24,000 outputs
(14,365 at four cycles) and fails on a corrupted word, and the partition's
harness agrees on 89,909 video samples, 432 register answers and 6,510
correlator words, with random writes and with reads only. The unit's
equivalence check from a reset found a difference on ``v`` (24 frames), with
``scan_en`` free and with it held at 0. The check's inputs are free, so
samples may come closer than the four cycles that the unit asserts. Trial
runs of the harness with every gap forced agreed at three cycles and
disagreed at one (657 of 24,000 outputs) and two (4,885), where both units'
spacing assertions fire. The proof is recorded as not decided in the sense
that counts, and the harness stands.

The split moved the VSB out of the way only in part. Placement sized the
product sum less, and it ended the ECO stage at the routing margin again
(+0.254 ns, depth 27 against 32, 6.26 ns of cells).

SRAM read timing
----------------

The plan's reading asked how a GCR capture could write back two cycles
after a read whose data reaches the wrapper two cycles later. The answer was
a fault older than this grade: the wrappers load their capture register on
the first rising edge after the macro's read edge. A four-state simulation
of the single-port wrapper with the kit's model shows it:

.. code-block:: text

   50000: read asserted (cycle C)
   55000: E0 (macro samples the read)
   65000: E1+ rdata=deadbeef rvalid=1 dout=deadbeef

The constraints' two-cycle exception from the macro's clock pin to the
capture register was therefore false. Timed as one cycle on the flow's
extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 3.0 at 130 MHz (R029 layout)
     - Release 3.0 RTL at 140 MHz
   * - GCR bank 0, bank 1
     - -0.333, -0.081 ns
     - -1.067, -0.893 ns
   * - delay line
     - -0.113 ns
     - -1.053 ns
   * - profile 0, profile 1 (top)
     - -0.690, -1.081 ns
     - -1.694, -2.293 ns

The wrappers now clock their macros on the falling edge (360f659). A first
build without the exception read -4.03 ns: the timer took the first rising
edge after the falling one as the capture. With the exception counting two
rising edges, which the wrappers' rule (no read after a read) makes true,
the reads end with slack to spare and no unit changes a cycle. The inputs'
half-cycle paths into the macros came no nearer than +0.47 ns flat (the
equalizer's delay-line writes).

Tie cells
---------

Sharing the ties again at the end of the clock stage only moved the split to
the global-route stage (470 after placement, 893 after global routing). With
each shared tie and its net kept from later repair, the partition keeps 473
ties from placement to the routed database (R029: 361 and 777).

Flat floor at sign-off
----------------------

On the layout with the boundary budget at 5.3 ns, sign-off's slack check on
the partition read +0.385 ns (a register-bus input), but flat timing on
sign-off's parasitics read +0.169 ns at the slow corner, on the VSB's
product sum (``weight_set`` to ``product_sum_q[19]``), where the flow's
extraction read +0.255 ns. The partition's ECO stage now repairs to 0.35 ns
(ad2f943): the floor, the 0.086 ns difference and 0.06 ns. The routing
margin itself is held.

Area and outline
----------------

Synthesis at medium effort had placed release 3.0's RTL at 62.38%, and high
effort at 61.84% (R030). The grade's RTL placed 533,561 um2 (61.75%) with the
VSB register alone, and 536,752 um2 (62.12%) with the SRAM wrappers and the
5.3 ns budget too, outside the floorplan window. Synthesis at maximum effort
gave the same netlist, and four tries at high effort a smaller estimate but a
larger placement (538,632 um2, 62.34%); neither was kept. Three sites wider
the partition placed 537,262 um2 (62.02%). The outline was derived again at
six sites wider, 760.38 x 1,583 um (e53c0cc), where it places 536,449 um2 at
61.76%. The die stays 3,200 x 1,990 um and the channels narrow to 32.58 um.
The top's global route leaves 513 gcell edges over their adjusted capacity,
all with free tracks (R029: 429), and its congestion report lists 423 of
them, all but one in the north strip beside the profile SRAMs and none in
the channels (R029: 361). Detailed routing ends with no violations at both
levels.

Result of the steps
-------------------

.. list-table:: Development build of e53c0cc (RTL 360f659), against R029; sign-off figures from the command's slack check and the flat timing check on its parasitics
   :header-rows: 1

   * - Figure
     - R029 (130 MHz)
     - Here (140 MHz)
   * - Partition placed standard-cell area
     - 533,639 um2 (61.76%)
     - 536,449 um2 (61.76% of the wider outline)
   * - Partition routed standard-cell area
     - 561,212 um2
     - 561,889 um2
   * - Top placed standard-cell area
     - 413,438 um2
     - 407,473 um2
   * - Partition registers (placed)
     - 4,265
     - 4,290
   * - Partition tie cells, placed and routed
     - 361, 777
     - 473, 473
   * - Clock buffers, partition and top
     - 918, 1,418
     - 958, 1,247
   * - Sign-off slack, partition and top (slow)
     - +0.333, +0.748 ns
     - +0.397, +0.603 ns
   * - Flat setup, slow, on the flow's extraction
     - +0.282 ns
     - +0.374 ns
   * - Flat setup and hold on sign-off's parasitics (slow, fast)
     - +0.211, +0.123 ns
     - +0.314, +0.131 ns

Mutants
-------

.. list-table:: The command's mutant check on each RTL commit
   :header-rows: 1

   * - Commit
     - Partition (all, control)
     - Top (all, control)
   * - release 3.0 (39307aa, R029)
     - 27/30, 19/20
     - 27/30, 17/20
   * - a7a4d91 (single-port wrapper's assertion)
     - 27/30, 19/20
     - 27/30, 17/20
   * - 3423f2c (VSB)
     - 27/30, 19/20
     - 27/30, 18/20
   * - 360f659 (SRAM wrappers)
     - 27/30, 19/20
     - 27/30, 18/20

The partition's survivors are release 3.0's at every commit. At the top the
``ch_gcr`` ``capture_read`` survivor of release 3.0 is gone from 3423f2c on,
caught by the new run ``gcr_window`` (merged before it); the others are
release 3.0's. The assertion commit a7a4d91, which changes no logic, landed
before this study's record (R030); every fix of the study came after it.
