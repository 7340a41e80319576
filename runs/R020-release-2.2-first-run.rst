R020: release 2.2, first run from a clean checkout
==================================================

Commit 26fb052, one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout with an empty build folder: release 2.1's RTL with spare cells
in both levels' base layers (the plan, Spare cells), the top's clock fix of
R019 and the bench cases for DR-33, DR-37 and DR-39. It decided two changes
of the flow and the power scripts, and was not the release run.

The sign-off command passed both levels:

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Two of the project's own checks failed.

Flat timing in shift mode
-------------------------

.. code-block:: text

   FAIL  flat-shift-slow-setup  WNS -0.339 ns, TNS -1.942 ns; limit at least +0.200 ns

The path runs from ``scan_en`` through the top's buffers to a partition's
``scan_en`` pin and on through the partition's own tree to the test enable
of a resampler FIFO entry's clock gate. The shift mode gives the route 6 ns
outside the top and 10 ns outside the partition, so the top's share is about
4 ns, less the 0.9 ns by which that gate's clock comes before the top's mean
arrival. The top's route took 4.7 ns (13.0 ns at the pin), where release 2.1
also took 4.8 ns, but the partition's tree now took 8.2 ns of its 10 (3.5 ns
in release 2.1, with ``inv_8`` stages), since the partition's budget allows
it. Release 2.1 passed only because its partition was fast there.

The partitions' timing views carry no ``scan_en`` arc, because they are
written in the functional mode with ``scan_en`` held at 0, so nothing in the
top's flow bounded that route. The top's layout constraints now bound it at
6.4 ns from the mean clock arrival to the partitions' pins (1 ns outside and
3 ns of route, commit 5620d7e). In a trial build the route came to 2.4 ns and
flat shift-mode setup to +1.588 ns at the slow corner.

Power runs
----------

.. code-block:: text

   atvd_channel paced: ... pins from the run 144561, without activity 602
   FAIL 602 pins without activity from the run (at most 0)

The 602 pins (160 at the top) are the outputs of the logic spares, which are
left open and so have no net and no activity. The power scripts now count
outputs left open apart and still require every other pin to come from the
run (commit 7a92518): the trial gave 0 pins without activity and 602 open
outputs, 24.78 mW on the paced run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``atvd_channel``
     - ``mapocho_atvd``
   * - setup, hold (sign-off)
     - +0.332 ns, +0.139 ns
     - +0.649 ns, +0.133 ns
   * - power (workload, typical)
     - 26.61 mW
     - 115.74 mW
   * - flat setup, hold
     - func +0.376 ns (slow), +0.127 ns (fast); shift -0.339 ns (slow)
     -
   * - flat port skew (slow)
     - 127 ps from the mean
     -

The other own checks passed: the floorplan checks of both levels
(utilization 61.9% placed), scan shift through all ten chains, equivalence
of both levels, IR drop and the other layout targets. Correlation stays open
as listed.
