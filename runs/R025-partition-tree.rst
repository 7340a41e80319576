R025: the partition's clock tree and the AGC's spare blocks
===========================================================

Release 2.2 (run R021, commit 13e889e) added spare cells to the partition,
and its clock tree came out with 136 buffers and 5.8 mm of routed clock wire
more than release 2.1's (run R018, commit d71622b). R021 put this down to the
two spare blocks beside the AGC, which were thought to have moved the AGC's
logic and the tree's leaf clusters with it. These builds looked at the trees
themselves, and at builds of the same netlist that differ only in the
placer's seed. All of them run the partition's flow at 4 threads, and the
tree figures are the tree builder's own at the slow corner unless a line
says otherwise.

Cause
-----

The tree grew almost everywhere, not at the AGC. Split into tiles of 130 x
143 um, 22 tiles gained 4 to 11 buffers and two lost 5 to 7, while the four
tiles under the blocks (261 x 286 um) held 87 buffers in R018 and 88 in
R021. Within 150 um of the blocks the leaves even fell from 74 to 65. The
blocks stood on the places of 36 registers of R018's placement, which 11
leaves served there and 15 in R021. So the blocks cost about four leaves
locally. The growth came from the leaves themselves:

.. code-block:: text

   R018  Created 1153 clock buffers. Fanout distribution = 1:8, 2:28, 3:62, 4:159, 5:167, 6:263, 7:134, 8:98
         Leaf buffers 949. Path depth 7 - 8. Latency 1377.1 - 1496.7 ps, skew 119.6 ps, largest slew at a register 125.1 ps, wire 132795 um
   R021  Created 1289 clock buffers. Fanout distribution = 1:21, 2:28, 3:107, 4:180, 5:289, 6:214, 7:102, 8:59
         Leaf buffers 1034. Path depth 8 - 9. Latency 1246.7 - 1416.3 ps, skew 169.6 ps, largest slew at a register 104.0 ps, wire 136999 um
   both  Where the rows have room, leaves of the tree aim at a slew of 103.6 ps at the registers
         (the libraries' pace and -load_ratio; -max_slew sets another) and drive 8 pin(s) at most

R018's tree had 272 ``buf_2`` leaves above the 103.6 ps aim (up to 135 ps),
which the builder's message puts down to rows without room for more leaf
buffers there, and those leaves held more sinks. R021's tree had 9 such leaves. Its leaves held 5.0
sinks on average against 5.5, so it needed 85 more leaf buffers, one more
level, and the buffers above them. The 12 spare flops ask for about two
leaves.

Whether the builder eases the aim depends on the placement, and that
changes with any change of the netlist or the spares. R021's sources rebuilt
gave the same tree again (1,289 buffers), without any spares R018's tree
(1,153), and without the two AGC blocks alone 1,177 buffers. On febb8eb
(DR-30 in the RTL) the spares made no steady difference:

.. list-table:: Tree buffers on febb8eb over the placer's seeds 1 to 5
   :header-rows: 1

   * - Spares
     - Seed 1
     - 2
     - 3
     - 4
     - 5
     - Mean
   * - none
     - 1,305
     - 1,254
     - 1,185
     - 1,067
     - 1,257
     - 1,214
   * - release 2.2's (grid and two 304-cell blocks)
     - 1,212
     - 1,262
     - 1,325
     - 1,288
     - 1,121
     - 1,242

The seed alone swings the tree by up to 240 buffers, with or without spares.
So R021's 136 buffers are the placement's draw, seen through a leaf aim that
the builder holds in some places and eases in others. Neither the blocks'
place nor their size is the cause.

Fix
---

The partition's tree now gives the leaves an aim of its own,
``-max_slew 0.125`` (0.125 ns at the slow corner), about what R018's eased
leaves had. Over the same five seeds (release 2.2's spares, tree buffers and
the tree's clock power estimate at the clock stage, typical corner, clock
activity):

.. list-table::
   :header-rows: 1

   * - Leaf aim
     - Tree buffers, mean (range)
     - Clock power estimate, mean
   * - libraries' (0.104 ns)
     - 1,242 (1,121 to 1,325)
     - 7.54 mW
   * - 0.115 ns
     - 1,166 (1,098 to 1,249)
     - 7.24 mW
   * - 0.125 ns
     - 1,159 (1,101 to 1,267)
     - 7.01 mW
   * - 0.140 ns
     - 1,143 (1,093 to 1,195)
     - 7.14 mW
   * - ``buf_4`` leaves (``-sink_clustering_buffer``)
     - 1,241 (1,196 to 1,272)
     - 7.84 mW

At 0.140 ns the estimate rises again although the tree has fewer buffers,
and ``buf_4`` leaves hold their clusters steadier but cost more, so the
leaves aim at 0.125 ns. The fanout limit of 8 and the 100 um cluster span
stay.

The AGC's two blocks shrink to 125 spares, 33 ``tielo`` and one ``tiehi``
each (1,423 um2, 38 x 38 um), about half of DR-30's fix by kind, since that
fix is now in the RTL. Both blocks together still hold a fix of its size.
The buffers (three of each drive) and the two flops a block stay, so the
scan chains keep their lengths (2,515 and 2,515). The spares fall from 792
cells and 7,337 um2 to 502 cells and 4,935 um2. With DR-30 in the RTL
synthesis gives 263 cells and 1,959 um2 more than release 2.2's, and with
release 2.2's spares two of the five seeds placed at 62.1% (624,008 and
624,032 um2), over the floorplan check's 62%. With the smaller blocks the five range from
61.6% to 61.9% (619,233 to 622,853 um2). Over the five seeds with both
changes the tree takes 1,102 to 1,206 buffers (mean 1,156) and its estimate
7.28 mW, against 1,133 to 1,289 (mean 1,227) and 7.70 mW with the smaller
blocks alone.

Before and after
----------------

Before is commit febb8eb, built by its flow. After is the flow of commit
37da9ad (both changes). Both ran to the final views with the default seed. Clock
and total power are the sign-off command's power check alone (``--only
power``) on the workload at the typical corner, split by
``scripts/power_breakdown.py``. Sign-off's setup, hold, clock slew and
latency come from ``--only slack,electrical,clocks``, which passed.

.. list-table:: ``atvd_channel``
   :header-rows: 1

   * - Figure
     - R018 (d71622b)
     - R021 (13e889e)
     - Before (febb8eb)
     - After (37da9ad)
   * - tree buffers, leaf buffers, levels
     - 1,153, 949, 8
     - 1,289, 1,034, 9
     - 1,212, 962, 9
     - 1,158, 940, 7
   * - clock wire, builder's estimate and routed
     - 132.8, 141.1 mm
     - 137.0, 146.9 mm
     - 132.7, 140.0 mm
     - 141.1, 150.4 mm
   * - builder's latency (slow), skew, slew at a register
     - 1.377 to 1.497 ns, 120 ps, 125 ps
     - 1.247 to 1.416 ns, 170 ps, 104 ps
     - 1.345 to 1.509 ns, 165 ps, 105 ps
     - 1.428 to 1.538 ns, 110 ps, 126 ps
   * - mean register latency, partition's timing view (slow)
     - 1.348 ns
     - 1.373 ns
     - 1.347 ns
     - 1.236 ns
   * - clock power on the workload (sign-off, typical)
     - 5.088 mW
     - 5.234 mW
     - 5.352 mW
     - 5.209 mW
   * - partition power on the workload
     - 26.241 mW
     - 26.609 mW
     - 26.537 mW
     - 26.453 mW
   * - tree's power estimate at the clock stage
     - 7.06 mW
     - 7.59 mW
     - 7.44 mW
     - 7.06 mW
   * - spares: cells, area
     - none
     - 792, 7,337 um2
     - 792, 7,337 um2
     - 502, 4,935 um2
   * - spares by kind
     -
     - nand2 148, nor2 92, o21ai 68, a21oi 68, inv 68, or2 34, xor2 36, xnor2 28, and2 20, mux2 20, buf 20, sdfrbpq 12, tielo 168, tiehi 10
     - as R021
     - nand2 84, nor2 54, o21ai 38, a21oi 42, inv 42, or2 22, xor2 26, xnor2 18, and2 14, mux2 14, buf 20, sdfrbpq 12, tielo 106, tiehi 10
   * - placed utilization (std cells)
     - 61.0% (613,042 um2)
     - 61.9% (622,597 um2)
     - 61.7% (619,893 um2)
     - 61.6% (619,233 um2)
   * - routed utilization
     - 63.5%
     - 64.5%
     - 64.5%
     - 64.6%
   * - setup WNS: place, cts, groute, route, eco (flow)
     - 0.498, 0.311, 0.272, 0.299, 0.299 ns
     - 0.601, 0.375, 0.354, 0.358, 0.351 ns
     - 0.488, 0.206, 0.276, 0.292, 0.266 ns
     - 0.610, 0.348, 0.308, 0.315, 0.320 ns
   * - hold WNS: cts, groute, route, eco (flow)
     - 0.100, 0.120, 0.115, 0.133 ns
     - 0.100, 0.120, 0.102, 0.134 ns
     - 0.100, 0.120, 0.105, 0.136 ns
     - 0.100, 0.120, 0.100, 0.132 ns
   * - sign-off setup, hold
     - +0.326, +0.144 ns
     - +0.332, +0.139 ns
     - +0.320, +0.142 ns
     - +0.313, +0.142 ns
   * - sign-off mean clock arrival (slow), skew, port skew, clock slew (typical)
     -
     -
     - 1.447 ns, 156 ps, 81 ps, 74 ps
     - 1.511 ns, 135 ps, 89 ps, 84 ps

R018's and R021's power and sign-off figures are their release runs'. The
floorplan check passes on the placed (61.6%) and the final DEF (64.6%
against 68%), and the correlation of extracted and estimated setup WNS
passes (0.315 against 0.283 ns, +32 ps). Its capacitance row stays open as
listed in tb/pending (54.0% of 3,274 nets within 10%).

.. code-block:: text

   PASS  utilization                  61.6% of 1.005 mm2 (target 62%)
   PASS  atvd_channel-correlation-wns       extracted setup WNS 0.315 ns against 0.283 ns estimated as after the tree, on the routed netlist (+32 ps); limit 150 ps below at most
   PASS  clocks       10 of 10 items passed, 114 s
   figures: period_ns=7.692 setup_slack_ns=0.31267 hold_slack_ns=0.14195

The default seed drew a placement with long wires after the change (a
placement HPWL of 1,357 mm against 1,269 mm before), so the routed clock
wire rose by 10.4 mm although the tree lost 54 buffers, and clock power fell
by 0.14 mW rather than the 0.4 mW that the seeds' mean promises. The
builder's wire estimate ranged from 126.9 to 141.1 mm over the five seeds
with both changes, and from 128.4 to 138.2 mm with neither. The partition's
timing view puts the mean register latency 0.11 ns earlier, while sign-off's
mean arrival came 64 ps later. The top's clock stage reads the view. Built
against the new partition with the top's flow unchanged, the top's ECO
stage ended at +0.700 ns setup and +0.123 ns hold (+0.406 and +0.123 ns on
febb8eb's build), with 1,334 tree buffers against 1,498.

What failed or went unchecked
-----------------------------

Leaves of ``buf_4`` alone, and aims of 0.115 and 0.140 ns, are in the table
above. The clock power figures are the power check's, and the tree's
estimates at the clock stage count the clock cells only. The flow's own
extracted clock-group figure at the ECO stage did not follow sign-off's (it
put R021 0.13 mW below R018) and is not used here. The five-seed figures
stop at the clock stage, so their routed wire and power are not known.

A whole sign-off run of the partition after the change passed 29 checks
and failed one:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 4840, recorded as 4838 (within 0.02)
   SIGNOFF FAIL atvd_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

febb8eb's build fails the record the same way (``--only
exceptions,record``, 4,840 against 4,838), so the two endpoints come with
DR-30's fold, not with this change. The record was not written again here.
The partition's gate-level scan shift and reset checks and its equivalence
check passed on their own as well. The top was built against the new
partition but not signed off, and flat timing across both levels was not
run.
