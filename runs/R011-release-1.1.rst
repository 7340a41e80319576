R011: release 1.1
=================

Release 1.1 was built and signed off by one ``make signoff`` from a clean
checkout of commit e20ef24, with an empty build folder, on 15 cores::

    git clone <repository> release && cd release
    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run built release 1.0 from RTL to GDS, then the ECO of the AGC on its
databases (eco/), the hand-off views of both pairs, ran the sign-off command
whole on the four configurations, release 1.0's first, and then every own
check. @@TIME@@ The record is runs/signoff.csv, now with rows for all four
configurations.

Release 1.0 came out the same: the final DEFs of both levels equal R009's
byte for byte, and both release configurations passed again. A second run of
both, without ``--record`` and so held to R009's record, passed as well
(``record`` and ``lock`` included, on the development machine where the
locked limits lie beside the project).

The command's verdicts (runs/signoff-*.txt have the check lines)::

@@VERDICTS@@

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
     - 525 (20 registers, 3 clock leaves, 8 buffers that give the enable and
       other trees room, the copied gates, ties and repair buffers)
     - at most 560
   * - cells removed
     - 419 (14 registers and 405 gates that only they read)
     - at most 460
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 1,380
     - at most 1,520

Before and after, sign-off's figures at the worst mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - atvd_channel, release 1.0
     - atvd_channel, ECO
   * - setup and hold slack
     - +0.348 ns, +0.148 ns
     - +0.160 ns, +0.138 ns
   * - cells placed, standard-cell area
     - 40,716, 644,489 um2
     - 40,822, 645,703 um2
   * - wire length
     - 1,553,135 um
     - 1,593,260 um
   * - power on the workload (typical corner)
     - 36.16 mW
     - 36.39 mW
   * - clock latency, port skew
     - 1.268 ns, 0.079 ns
     - 1.272 ns, 0.147 ns
   * - mutants caught, all and control
     - 96.7%, 90%
     - 93.3%, 90%

The worst setup path of the ECO is the new tip sum's carry chain, from the
position counter ``pos[7]`` through the window decode into ``tip_sum[15]``
(+0.160 ns).
It is met by the ECO's own cells: no cell of the release database was
resized or moved.

@@TOP@@

Own checks
----------

@@OWN@@

Unchecked
---------

The ECO's timing closure rests on sign-off's extraction of the whole
partition, the same as release 1.0's. The model's AGC settling check and the
review rows DR-28 to DR-32 cover the AGC's behaviour; DR-29, DR-30 and DR-32
stay open with their figures (doc/design_review.rst). A repeat of the ECO on
a second machine was not run.
