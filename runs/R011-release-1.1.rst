R011: release 1.1
=================

Release 1.1 was built and checked by one ``make signoff`` from a clean
checkout of commit 5ae11f6, with an empty build folder, on 15 cores::

    git clone <repository> release && cd release
    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run built release 1.0 from RTL to GDS, then the ECO of the AGC on its
databases (eco/), the hand-off views of both pairs, ran the sign-off command
whole on the four configurations, release 1.0's first, and then every own
check. It took 1 h 21 min (4,842 s) of wall clock and 7.9 h of CPU. The record is runs/signoff.csv, now with rows for all four
configurations.

A first such run, of commit e20ef24, passed both release 1.0 levels and the
ECO partition, and stopped at the ECO top: its goals on the ECO's size had
no figure, since they come from the ``frozen`` check, which the command
refuses on an unchanged top. The own checks, run by hand on that build,
passed but for flat timing: -0.084 ns at the slow corner from ``pos[7]`` to
``tip_sum[16]`` in every partition, with the new register on a clock leaf
0.3 ns earlier than the counter's. Commits ee83e60 (the goals as 'tool:'
rows in signoff/pending) and 5ae11f6 (new registers on leaves of their own
module's registers) followed, and the run above was made from scratch.

Release 1.0 came out the same: the final DEFs of both levels equal R009's
byte for byte, both release configurations passed again, and the record's
rows of release 1.0 did not change. Both release configurations were also
run without ``--record`` on the development machine's copy of the R009
build, with the ECO's files in place, and so held to R009's record and to
the locked limits: SIGNOFF PASS with 30 and 31 checks passed, ``record`` and
``lock`` among them.

The command's verdicts (runs/signoff-atvd_channel_agc.txt and
runs/signoff-mapocho_atvd_agc.txt have the ECO configurations' check lines;
those of release 1.0 were the same as R009's)::

    SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS atvd_channel_agc: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN mapocho_atvd_agc (not signed off): 28 passed; open: frozen, goals; not applicable: lock, rebuilt, faults, record

``lock`` is not applicable in a clean checkout, which has no locked limits
beside it, and ``record`` is not applicable in a run that writes the record.
The top ECO configuration's ``frozen`` check cannot run: the command refuses
a start whose content equals the final layout, which is what the top's
``[frozen]`` table asserts (its database is release 1.0's). That item stands
in signoff/pending with a reason that starts with 'tool:', and ``make
eco-top-frozen`` stands in for it: the ECO top's DEF and netlist equal the
release's byte for byte, and a copy with one component moved differs.

The ECO
-------

The ECO partition's sign-off run measured its size against the release
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells added
     - 533 (20 registers, 5 clock leaves, 8 buffers that give the enable and
       other trees room, the copied gates, ties and repair buffers)
     - at most 560
   * - cells removed
     - 419 (14 registers and 405 gates that only they read)
     - at most 460
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 1,385
     - at most 1,520

Before and after, sign-off's figures at the worst mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - atvd_channel, release 1.0
     - atvd_channel, ECO
   * - setup and hold slack
     - +0.348 ns, +0.148 ns
     - +0.196 ns, +0.095 ns
   * - cells placed, standard-cell area
     - 40,716, 644,489 um2
     - 40,830, 645,810 um2
   * - wire length
     - 1,553,135 um
     - 1,593,862 um
   * - power on the workload (typical corner)
     - 36.16 mW
     - 36.40 mW
   * - clock latency, port skew
     - 1.268 ns, 0.079 ns
     - 1.273 ns, 0.280 ns
   * - mutants caught, all and control
     - 96.7%, 90%
     - 93.3%, 90%

The worst setup path of the ECO is the new tip sum's carry chain, from
``tip_sum[1]`` to ``tip_sum[16]`` (+0.196 ns). It is met by the ECO's own
cells: no cell of the release database was resized or moved. Port skew in
the partition, as sign-off measures it, rose from 0.079 to 0.280 ns, within
its limit; which registers moved it was not looked into.

The top with the ECO partitions, against release 1.0's top (its own layout
the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - mapocho_atvd, release 1.0
     - mapocho_atvd with the ECO partitions
   * - setup and hold slack (the partitions by their timing views)
     - +0.617 ns, +0.093 ns
     - +0.617 ns, +0.093 ns
   * - cells at all levels (sign-off's count)
     - 153,880
     - 154,292
   * - power on the workload (typical corner)
     - 163.44 mW, 144.67 mW of it in the partitions and SRAMs
     - 164.43 mW, 145.65 mW of it in the partitions and SRAMs
   * - static IR drop, worst rail
     - 5.92 mV (0.49%)
     - 5.93 mV (0.49%)


Own checks
----------

``make eco-checks`` passed whole (runs/eco-checks.txt), as did the
release pair's ``layout-checks`` and ``signoff-checks``:

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 1.0 pair
     - ECO pair
   * - flat timing, worst setup and hold
     - +0.353 ns, +0.068 ns
     - +0.008 ns (``pos[7]`` to ``tip_sum[16]`` inside a partition), +0.068 ns
   * - port-register skew across both levels, slow, typical, fast
     - 435, 316, 264 ps
     - 431, 314, 263 ps
   * - IR drop of both levels added, VDD and VSS
     - 5.7 mV, 5.5 mV
     - 5.7 mV, 5.6 mV
   * - scan shift, ten chains
     - 2 x 2,501 a partition, 2 x 1,848 at the top
     - 2 x 2,504 a partition, 2 x 1,848 at the top
   * - four-state reset, equivalence, floorplan and scan targets, views
     - pass
     - pass, the top's merged GDS holding the ECO partition shape for shape
   * - model's AGC settling check
     - fails on the release 1.0 model (15 of 16 cases)
     - passes on the patched model (16 of 16)
   * - the top unchanged (stands in for sign-off's frozen check at the top)
     -
     - DEF and netlist equal release 1.0's; a copy with one component moved
       differs

Flat setup across both levels has only 8 ps left in the ECO pair: the
partition alone has +0.196 ns on that path, and the top's clock tree and its
derates take the rest. A smaller margin there is the main weakness of this
ECO.

Unchecked
---------

The ECO's timing closure rests on sign-off's extraction of the whole
partition, the same as release 1.0's. The model's AGC settling check and the
review rows DR-28 to DR-32 cover the AGC's behaviour; DR-29, DR-30 and DR-32
stay open with their figures (doc/design_review.rst). A repeat of the ECO on
a second machine was not run.
