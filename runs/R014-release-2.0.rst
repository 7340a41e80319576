R014: release 2.0
=================

Release 2.0 was built and checked by one ``make signoff`` from a clean
checkout of commit ade25ac, with an empty build folder, on 15 cores::

    git clone <repository> release && cd release
    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run built both levels from RTL to GDS and their hand-off views, ran the
sign-off command whole at both levels, the partition first, and then every
own check. It took 48 min (2,858 s) of wall clock and wrote the record,
runs/signoff.csv.

A first such run, of commit 5cf58ef, passed the partition and failed the
top on ``parasitics``, with ``gatesim``, ``equiv``, ``rtl``, ``structure``,
``crossings``, ``power`` and ``ir`` failing behind it::

    fail slow_1p08V_125C: 89 of 26698 loaded nets have no or partial parasitics (unrouted or open?): long_net_289, partition_clock_u_channel0_0, ...
    error run: yosys exited with 1: .../final.v:85663: ERROR: Cannot add cell `\long_net_289' because a signal with the same name was already created

The new clock and long-net scripts named each new net after its buffer. A
net and an instance of one name are legal in the DEF, but the sign-off
command's extraction and its netlist reader lose one of them. Commit
ade25ac names the nets apart, and a rebuild passed ``parasitics``,
``slack``, ``electrical`` and ``clocks`` before the run above was made from
scratch. The layouts are otherwise the same.

Verdicts
--------

The command's verdicts (runs/signoff-atvd_channel.txt and
runs/signoff-mapocho_atvd.txt have the check lines)::

    SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clean checkout, which has no locked limits
beside it, and ``record`` is not applicable in a run that writes the record.
Both levels were then run again without ``--record`` in the development
checkout, on a build of the same commit whose final DEFs equal the release
run's byte for byte, with the locked limits beside it and the new record in
runs/signoff.csv::

    SIGNOFF PASS atvd_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mapocho_atvd: 31 passed; not applicable: frozen, rebuilt, faults

with ``lock`` (2 of 2) and ``record`` (17 of 17 and 18 of 18) among the
checks passed.

Figures
-------

Timing is sign-off's, after extraction, at the worst mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``atvd_channel``
     - ``mapocho_atvd``
   * - setup and hold slack
     - +0.329 ns, +0.149 ns
     - +0.581 ns, +0.138 ns
   * - cells synthesized, routed
     - 35,364, 41,021
     - 19,169, 26,830 (154,393 at all levels)
   * - standard-cell area
     - 649,045 um2, 62.0% placed and 64.5% routed of the core beside the
       SRAMs
     - 452,676 um2
   * - power on the workload (typical corner)
     - 36.73 mW
     - 158.00 mW, of which 146.97 mW in the four partitions and the SRAMs
   * - static IR drop, worst rail
     - 0.77 mV (0.06%)
     - 5.04 mV (0.42%)
   * - clock latency and port skew (sign-off)
     - 1.29 ns, 57 ps
     - 2.51 ns, 94 ps
   * - mutants caught (all, control), lines, branches
     - 96.7%, 95%, 98.4%, 96.6%
     - 90%, 95%, 98.7%, 96.8%
   * - DRC, LVS, antennas, router violations
     - 0
     - 0

Own checks
----------

All pass but the two correlation rows, which stay open as listed in
signoff/pending (runs/own-checks.txt and runs/layout-checks.txt):

- stage figures and the floorplan, scan and layer targets of both levels;
- scan shift through all ten chains (2,509 and 2,508 flops in each
  partition, 2 x 1,848 at the top) and the four-state reset check, on the
  final netlists;
- equivalence of both final netlists with the RTL (EQUIVALENT, exit 0);
- the hand-off views' check (views: PASS, 27 checks);
- flat timing at every mode and corner: setup +0.306 ns at the slow corner
  and hold +0.126 ns at the fast corner, against the floors of +0.20 and
  +0.05 ns (release 1.0: +0.353 ns and +0.068 ns; release 1.1's ECO pair:
  +0.008 ns and +0.068 ns);
- port-register skew across both levels: 105, 59 and 72 ps from the mean at
  the slow, typical and fast corners (aim 400 ps at the slow corner, limit
  500; release 1.0: 435, 316 and 264 ps);
- IR drop of both levels per rail: VDD 5.8 mV, VSS 5.5 mV of 36 mV, with
  the 131.7 mA that enters the top's grid matching its own cells and four
  partitions;
- correlation: 52.4% (partition, 3,131 nets) and 51.7% (top, 3,483 nets)
  of the nets over 100 um within 10% (open, against 90%); extracted setup
  WNS against the post-CTS estimate on the routed netlist +238 ps and
  +372 ps (pass; release 1.0: +545 ps and +1,119 ps).

The south strip
---------------

The strip's sections, as the top's clock stage chose them, and the flat
figures of the port registers:

.. list-table:: Sections of the south strip (the clock stage's estimates, slow corner)
   :header-rows: 1

   * - Section
     - Registers
     - Tree buffers, levels
     - Stages
     - Mean from the aim
   * - at ``u_channel0``
     - 56
     - 10, 3
     - 8
     - -15 ps
   * - at ``u_channel1``
     - 30
     - 5, 2
     - 9
     - -22 ps
   * - at ``u_channel2``
     - 73
     - 14, 3
     - 8
     - -45 ps
   * - at ``u_channel3``
     - 132
     - 25, 4
     - 7
     - -47 ps

The aim was 0.20 ns after the estimated mean of all registers (2.489 ns).
The pins of ``u_channel0`` and ``u_channel1`` got one stage each, to
1.430 and 1.423 ns against 1.365 and 1.370 ns. Before these steps, the
tree builder reported a skew of 133.5 ps for its own tree and up to
132.6 ps more from routing, against the bound of 0.2 ns that the top asks,
and the timer put its registers 490 ps apart over all ways and edges. The
flow's ECO round read 353.5 ps of skew on the routed tree, and the layout
tool reported that it undid its first balancing round and made it again
without ``clk_reg``.

.. list-table:: Port registers across both levels, flat timing on sign-off's extraction
   :header-rows: 1

   * - Corner
     - Mean of all registers
     - Strip's mean from it, spread
     - Partitions' port registers from it, spread
     - Worst port register from the mean
   * - slow
     - 2.467 ns
     - +15 ps, 91 ps
     - -8 ps, 195 ps
     - 105 ps
   * - typical
     - 1.680 ns
     - +9 ps, 50 ps
     - +1 ps, 112 ps
     - 59 ps
   * - fast
     - 1.214 ns
     - +20 ps, 29 ps
     - +7 ps, 73 ps
     - 72 ps

Of the other builds with these steps, the trial build of commit f85cfbd
(record R013) put its worst port register 82 ps from the mean at the slow
corner, on the flow's own extraction.

Not run
-------

The layout-faults check (each own check on a faulty copy of its input) is
not part of ``make signoff``; it was run afterwards in the release checkout on this build (``make
layout-faults``) and caught all 14 cases, among them a port register
0.45 ns late against the 400 ps aim and a flat setup slack of +0.1 ns
against the +0.20 ns floor.
Capture was not simulated in scan mode, and no power was measured at the
slow corner.
