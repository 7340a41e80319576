R018: release 2.1
=================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit d71622b, with an empty build folder, took 54 min 38 s on 15 cores
(4.8 GB at most). It built both levels from RTL to GDS and the hand-off
views, ran the sign-off command whole at both levels, the partition first,
then the project's own checks, the power breakdown (``make
power-breakdown``) and the power estimates of the paced and workload bench
runs. ``make layout-faults``, ``make integration-figures RUN=R018
COMMIT=d71622b`` and ``make runs/layout.png`` followed in the same checkout.

::

    SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels then ran again in the development checkout, on a copy of that
build folder (the same final DEFs, byte for byte), without ``--record``, so
that the record that the release run wrote and the locked set, the held
bench among it, were compared::

    SIGNOFF PASS atvd_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mapocho_atvd: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed but the two correlation rows, which tb/pending lists
(55.1% and 50.1% of the nets over 100 um within 10%, against 90%). The
layout-faults run caught all 14 of its faults. The power goals passed at
both levels (26.24 mW against 31.2 mW, 114.42 mW against 134.2 mW).

Before and after
----------------

Release 2.0's figures are R014's. Power is the sign-off command's, on the
workload at the typical corner, from a zero-delay run, so glitch power is
not counted; the breakdown by unit and class is ``make power-breakdown`` on
its power table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition R014
     - Partition R018
     - Top R014
     - Top R018
   * - power on the workload
     - 36.73 mW
     - 26.24 mW (-28.6%)
     - 158.00 mW
     - 114.42 mW (-27.6%)
   * - top's own cells
     -
     -
     - 11.06 mW
     - 9.46 mW (-14.5%)
   * - clock network
     - 7.64 mW
     - 5.09 mW
     - 4.28 mW
     - 3.65 mW
   * - registers
     - 21.71 mW
     - 13.72 mW
     - 5.79 mW
     - 4.75 mW
   * - logic
     - 6.80 mW
     - 6.85 mW
     - 0.96 mW
     - 1.02 mW
   * - SRAMs
     - 0.58 mW
     - 0.58 mW
     - 0.03 mW
     - 0.03 mW
   * - leakage
     - 0.009 mW
     - 0.009 mW
     - 0.006 mW
     - 0.007 mW
   * - paced run, own estimate
     - 35.14 mW
     - 24.42 mW
     - 141.54 mW
     - 96.62 mW
   * - synthesized cells
     - 35,364
     - 34,122
     - 19,169
     - 19,118
   * - placed cells, cell area
     - 41,021, 649,045 um2
     - 39,643, 639,576 um2
     - 26,830, 452,676 um2
     - 27,954, 469,099 um2
   * - clock gates, tree buffers
     - 64, 1,362
     - 115, 1,153
     - 65, 1,404
     - 74, 1,465
   * - clock wire (routed)
     - 117 mm
     - 141 mm
     - 135 mm
     - 140 mm
   * - worst gate-enable slack (slow, flow)
     - +2.381 ns
     - +1.845 ns
     - +2.535 ns
     - +1.732 ns
   * - setup, worst corner
     - +0.329 ns
     - +0.326 ns
     - +0.581 ns
     - +0.648 ns
   * - hold, worst corner
     - +0.149 ns
     - +0.144 ns
     - +0.138 ns
     - +0.152 ns
   * - port-register skew (the level alone, slow)
     - 57 ps
     - 71 ps
     - 94 ps
     - 289 ps
   * - IR drop
     - 0.06%
     - 0.05%
     - 0.42%
     - 0.30%

Across both levels, flat timing on sign-off's netlists and extraction gave
+0.386 ns setup (slow) and +0.070 ns hold (fast), against +0.306 and +0.126
ns in R014 and the design's floors of +0.20 and +0.05 ns. The worst port
register lies 229 ps from the mean of all registers at the slow corner (105
ps in R014; aim 400 ps), 167 ps at typical and 158 ps at fast. Both levels'
drops add to 4.1 mV on VDD and 4.2 mV on VSS (5.8 and 5.5 mV in R014).

By unit, the partition's power went as the plan's table foresaw:

.. list-table:: ``atvd_channel`` by unit, mW (R015 from R014, and R018)
   :header-rows: 1

   * - Unit
     - R014
     - R018
   * - equalizer
     - 7.79
     - 6.93
   * - VSB filter
     - 7.92
     - 6.38
   * - resampler
     - 6.84
     - 3.35
   * - audio
     - 3.19
     - 3.13
   * - mixer
     - 3.42
     - 2.62
   * - port registers
     - 1.52
     - 1.55
   * - sync
     - 1.69
     - 0.96
   * - AGC and clamp
     - 1.49
     - 0.57
   * - register file
     - 0.40
     - 0.38
   * - GCR capture
     - 0.71
     - 0.26
   * - line loop
     - 1.76
     - 0.11

The top's units: correlator 6.05 to 5.69 mW, stream ports 3.18 to 2.74 mW
(the strip's smaller stage and leaf buffers), register port 0.85 to 0.12
mW, register bus 0.44 to 0.43 mW, interrupts 0.22 to 0.14 mW.

What the figures show
---------------------

The partition saved 10.5 mW, a little more than the plan's table (about 10
mW), since the FIFO entries lost their hold muxes too. Its registers drew
8.0 mW less and its clock network 2.5 mW less. 3,553 of its 5,017 flops now
sit behind a gate. Of the rest, 751 load more than once a sample on the
workload (the time-shared datapath) and draw 6.9 mW.

The top's own cells saved 1.61 mW, 14.5% of 11.06 mW, just short of the
15% (1.66 mW) that the plan expected of them alone (design review DR-34).
Its goal on the total, 134.2 mW, is met through the partitions.

The top's own registers now sit 0.27 ns later than in R014 at the slow
corner (mean 2.78 ns, against 2.51 ns), while the strip's sections still
aim at the mean of all registers of both levels. The top's own port-skew
figure, which counts from the top's registers alone, therefore rose from 94
to 289 ps (limit 500 ps), and flat hold at the fast corner fell from +0.126
to +0.070 ns. Across both levels the worst port register lies 229 ps from
the mean. The cause of the top's later mean was not studied in this
release.

Not run or not measured here: the whole-chip power (the paced estimate of
the top is its own cells plus each partition from its own scope of one flat
run), and power at any corner but the typical one.
