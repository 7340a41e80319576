R019: the top's own clock arrivals
==================================

In release 2.1 (R018) the top's own registers came 0.27 ns later than in
release 2.0 at the slow corner, which raised the top's own port skew from
94 to 289 ps and took flat hold at the fast corner from +0.126 to +0.070
ns. We rebuilt release 2.0 (commit ade25ac, both levels to GDS, top ECO
figures +0.709 and +0.129 ns as in R016) and release 2.1 (this branch
before the change, whose final DEFs came out the same as R018's byte for
byte), and read the arrivals at every clock pin of the top's registers with
the path up to the clock port. The top was timed alone, with the
partitions as their slow timing views, on the flow's placement estimates
after the clock stage and on its extraction after the ECO stage.

Cause
-----

The leaves, the gates and the root did not move. Below the root buffer,
release 2.1's tree hung the whole north strip and the clock pins of
``u_channel0`` and ``u_channel1`` on one level-one buffer in the north
strip (``clkbuf_1_0__f_clk_core``), where release 2.0 had two, and it
reached the partitions' pins about 0.3 ns earlier than before. That is the
builder balancing each pin against the partition's own latency in its
timing view, which the partition's gates and 100 um leaf clusters raised
from 1.08 to 1.35 ns (mean register latency, slow corner). To keep the
north registers at the same estimated latency (2.33 ns in both releases)
it delayed the north trunk with single-load buffers and long wires, the
longest of them round the profile SRAM ``u_corr.u_profile0``.

The estimates read those wires far too fast. The level-one net runs
4,150 um routed against 3,230 um of bounding box, down the channel between
``u_channel0`` and ``u_channel1`` on 1,755 um of Metal2 and along the north
margin, and the net of ``clkbuf_leaf_5_clk_core`` goes 1,508 um against
984 um round the SRAM. Their loads came 84 to 112 ps and 61 to 95 ps later
than estimated, with slower edges at the next buffers::

    clkbuf_1_0__f_clk_core -> clkbuf_2_0_0_clk_core    wire est  22 ps, extracted 106 ps
    clkbuf_leaf_5_clk_core -> clkbuf_5_0_0_clk_core    wire est  15 ps, extracted 110 ps

The global route already shows it: on its estimates the north registers
read 2.56 ns against 2.26 ns in release 2.0. Release 2.0's tree came out of
extraction 0.08 ns later than its estimates, release 2.1's 0.36 ns.

.. list-table:: North registers by part of the tree, slow corner (estimate after the clock stage / extraction after the ECO stage), ns
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
     - Fix
   * - root buffer output
     - 0.206 / 0.200
     - 0.217 / 0.208
     - 0.227 / 0.221
   * - level-one buffer input
     - 0.504 / 0.464
     - 0.316 / 0.353
     - 0.295 / 0.297
   * - trunk, level one to four buffers above the register
     - 1.180 / 1.257
     - 1.351 / 1.641
     - 1.000 / 1.254
   * - last four buffers and leaves
     - 0.659 / 0.701
     - 0.663 / 0.692
     - 0.647 / 0.701
   * - register clock pin
     - 2.343 / 2.422
     - 2.330 / 2.686
     - 1.942 / 2.252

.. list-table:: Mean arrival by register group, extraction after the ECO stage, slow corner, ns
   :header-rows: 1

   * - Group
     - Registers
     - Release 2.0
     - Release 2.1
     - Fix
   * - register port (``u_regport``)
     - 88
     - 2.400
     - 2.704
     - 2.266
   * - register bus (``u_regbus``)
     - 59
     - 2.420
     - 2.691
     - 2.244
   * - interrupts (``u_irq``)
     - 29
     - 2.427
     - 2.695
     - 2.261
   * - correlator (``u_corr``)
     - 3,135
     - 2.423
     - 2.685
     - 2.251
   * - south strip port registers (``u_io``)
     - 288
     - 2.416
     - 2.534
     - 2.210
   * - all of the top's own
     - 3,603
     - 2.422
     - 2.674
     - 2.248
   * - partitions' clock pins
     - 4
     - 1.19 to 1.30
     - 1.01 to 1.18
     - 0.75 to 0.78

Gated and ungated registers of a group lie within 30 ps of each other in
both releases, so the new gates at the top cost nothing here.

Fix
---

The clock stage of the top now takes the partitions' clock pins off the
builder's net before the tree, as it already did with the south strip.
The builder clocks only the top's own registers and gates, with no pin to
reach early. The stage then feeds each pin from a buf_16 root beside the
clock pin, along the south strip, through as many buf_2 stages as bring the
pin's arrival plus the partition's latency nearest the mean of the top's
own registers (3 stages each). It fits these chains once right after the
tree, so that the repairs see the partitions clocked, and again once the
cells are legal, in place of the old step that evened the pins out to the
latest one. The strip's sections follow as before
(``flow/mapocho_atvd/clock.tcl``). The builder's tree now has one
level-one buffer for the north strip and no clock wire over 200 um on
Metal2 or Metal3, and the north reads 1.94 ns after the clock stage, 2.01 ns on the
global route and 2.07 ns on the route stage's extraction. The ECO stage's
tree repair then resized the north trunk's buffers and made it 0.18 ns
later (2.25 ns).

Before and after
----------------

Release 2.1 is R018's sign-off and flat timing. The fix is this branch
built with ``make final abstract-atvd_channel THREADS=4``, the top's sign-off
timing checks alone (``signoff run signoff/mapocho_atvd.toml --only
parasitics,slack,clocks,electrical``, all passed) and ``make flat-timing``
on that output with R018's partition, whose final DEF this build repeats
byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R014)
     - Release 2.1 (R018)
     - Fix
   * - top alone: clock latency (sign-off)
     - 2.51 ns
     - 2.78 ns
     - 2.33 ns
   * - top alone: port-register skew (sign-off)
     - 94 ps
     - 289 ps
     - 169 ps
   * - top alone: setup, hold (sign-off, worst corner)
     - +0.581, +0.138 ns
     - +0.648, +0.152 ns
     - +0.374, +0.144 ns
   * - flat: worst port register from the mean, slow / typical / fast
     - 105 / 59 / 72 ps
     - 229 / 167 / 158 ps
     - 98 / 79 / 56 ps
   * - flat: setup at slow, hold at fast
     - +0.306, +0.126 ns
     - +0.386, +0.070 ns
     - +0.256, +0.131 ns
   * - flat: the top's own registers from the mean of all, slow
     - not run
     - +165 ps (2.779 against 2.614 ns)
     - +76 ps (2.335 against 2.259 ns)
   * - top's clock buffers, routed clock wire (flow)
     - 1,404, 135 mm
     - 1,465, 140 mm
     - 1,486, 135 mm
   * - top's setup / hold after the ECO stage (flow)
     - +0.709 / +0.129 ns
     - +0.525 / +0.122 ns
     - +0.679 / +0.113 ns

Flat hold at the fast corner is back to release 2.0's. Its worst path in
release 2.1, ``scan_in[8]`` into the late correlator register
``u_corr.u_reference.g_word[28].word_q[26]``, is no longer among the 500
worst, and the worst now lies inside the partitions (the delay line's
address, +0.131 ns in release 2.1 too). The flat port skew is lower at
every corner. Flat setup at the slow corner fell by 0.13 ns to
+0.256 ns, still above the design's floor of +0.20 ns. Its worst path stays
inside the correlator, from ``u_corr.index_q[2]`` to
``u_corr.sram_wdata_q[1]``, whose clocks lie 0.33 ns apart on sign-off's
extraction after the ECO stage's tree repair. That repair and the path's
weak ``nand4_1``, which drives 98 fF at a slew of 1.76 ns, were not
studied.

Not run: the whole sign-off at either level, power, IR drop, DRC and LVS
of the fix's GDS (the flow's router and antenna counts are 0), and any
build of the fix from another placement. The fix's figures come from this
one layout.
