R009: release 1.0
=================

Both levels were built and signed off by one ``make signoff`` from a clean
checkout of commit 062e23b, with an empty build folder, on 15 cores::

    git clone <repository> release && cd release
    make signoff THREADS=8 SIGNOFF_FLAGS=--record

A first call with ``SIGNOFF_FLAGS="--release --record"`` built both levels
to GDS and the views in 212 s and then stopped at the command, which
answered ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. The same checkout was then made again with
``--record`` alone: the layouts were up to date, and the sign-off runs and
the project's own checks took 2,246 s. The record is runs/signoff.csv.

The command's verdicts (runs/signoff-atvd_channel.txt and
runs/signoff-mapocho_atvd.txt have the check lines)::

    SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable because a clean checkout has no locked limits
beside it; the limits in signoff/ are copies of the locked ones.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - atvd_channel
     - mapocho_atvd
   * - setup and hold slack, worst mode and corner
     - +0.348 ns, +0.148 ns
     - +0.617 ns, +0.093 ns
   * - flat across both levels (own check)
     - setup +0.353 ns, hold +0.068 ns
     -
   * - cells synthesized, routed
     - 35,188, 40,716
     - 19,228, 27,795 (153,880 at all levels)
   * - standard-cell area
     - 644,489 um2, 61.5% placed and 64.0% routed of the core beside the SRAMs
     - 473,020 um2
   * - die
     - 783 x 1,714 um
     - 3,300 x 2,121 um, 6.9993 mm2
   * - power on the workload (typical corner)
     - 36.16 mW
     - 163.44 mW, of which 144.67 mW in the four partitions and the SRAMs
   * - static IR drop, worst rail
     - 0.64 mV (0.05%)
     - 5.92 mV (0.49%), fed at the 42 strap ends a rail
   * - IR drop of both levels added (own check)
     - VDD 5.7 mV, VSS 5.5 mV of 36 mV
     -
   * - clock latency and port skew (sign-off)
     - 1.27 ns, 0.079 ns
     - 2.73 ns, 0.326 ns
   * - mutants caught (all, control), lines, branches
     - 96.7%, 90%, 98.4%, 96.2%
     - 90%, 95%, 98.7%, 96.8%
   * - DRC, LVS, antennas, router violations
     - 0
     - 0

Own checks
----------

The same run then ran the project's own checks (runs/layout-checks.txt and
runs/own-checks.txt). All pass, and the two correlation rows stay open as
listed in signoff/pending:

- stage figures and floorplan, scan and layer targets of both levels;
- scan shift through all ten chains (2 x 2,501 flops in each partition,
  2 x 1,848 at the top) and the four-state reset check, on the final
  netlists;
- equivalence of both final netlists with the RTL (EQUIVALENT, exit 0);
- the hand-off views' check (views: PASS, 26 checks);
- flat timing at every mode and corner: setup +0.353 ns, hold +0.068 ns at
  the fast corner, inside the correlator (it was +0.001 ns on an output
  port at R005); no path between the levels or to a port is among the 60
  worst hold paths at the fast corner;
- port-register skew across both levels: 435, 316 and 264 ps from the mean
  at the slow, typical and fast corners (limit 500; 494, 397 and 322 at
  R005);
- IR drop of both levels per rail, with the 136.2 mA that enters the top's
  grid at the strap ends matching its own cells and four partitions;
- correlation: 34.8% (partition) and 30.5% (top) of the nets over 100 um
  within 10% (open); extracted setup WNS against the tree stage's estimate
  on the same routed netlist: +545 ps and +1,119 ps (pass).

The layout-faults check (each own check on a faulty copy of its input) is
not part of ``make signoff``. It was run afterwards in the same checkout on
the release layouts (``make layout-faults``) and caught all 13 cases, among
them the top's grid carrying only its own cells' current, a 40 mV drop in
the partition, a port register 1 ns late and an extraction 30% heavier. The CI command ran from a fresh clone of 062e23b with an
empty HOME and passed in 511 s.

What stays open
---------------

The south strip's own clock tree brought the top's port skew from 0.396 to
0.326 ns and the flat one from 494 to 435 ps, but the strip's spread still
moves between layouts: trial builds gave 0.18, 0.31 and 0.41 ns at the slow
corner, because the tree builder balances the strip's subtree, which it
builds like a clock gate's, more loosely than the main tree. A bound on that
subtree's skew is the next step.
