R026: release 2.4
=================

Release 2.4 is commit d379951. One ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran from a clean clone with an empty build folder
and took 3,054 s on 15 cores, with a CI run of the same commit beside it.
It built both levels from RTL to GDS and their views, ran the sign-off
command on the partition and then the top, and ran every own check. Both
levels were then run again without ``--record``.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  flat-func-slow-setup               WNS 0.378 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-func-fast-hold                WNS 0.131 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-port-skew-aim-func-slow-clk_core 92 ps from the mean; limit 400 ps
   PASS  atvd_channel-correlation-wns       extracted setup WNS 0.274 ns against 0.139 ns estimated as after the tree, on the routed netlist (+135 ps); limit 150 ps below at most
   PASS  mapocho_atvd-correlation-wns       extracted setup WNS 0.792 ns against 0.645 ns estimated as after the tree, on the routed netlist (+147 ps); limit 150 ps below at most
   OPEN  atvd_channel-correlation-rc        54.3% of 3,268 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)
   OPEN  mapocho_atvd-correlation-rc        50.8% of 3,729 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)

What changed
------------

DR-30's fix is in the RTL, the model and the bench (the AGC sums the scaled
sample before its limit at 0 in the tip window). The tip sum has no timing
exception in this build: the partition's constraints hold the same 8
exceptions as release 2.2's, and sign-off's setup check passes at every
endpoint with +0.314 ns at worst, so the path into ``tip_sum`` meets one
cycle. The assertion of the update-cycle premise runs in every bench run.

The two spare blocks beside the AGC hold 127 spares each, side by side at x
46 to 85 and 90 to 129 um (DR-53 to DR-59), the partition's leaves aim at
0.125 ns of slew (R025), and the top's ``scan_en`` has its own branch to the
partitions (R024). The flow's layout of this commit is the same as the
development build of the same sources, figure for figure, at 8 threads.

The partition's tree came out at 1,225 buffers, 64 fewer than release 2.2's
1,289 and 72 more than release 2.1's 1,153. Its routed clock wire is 151.9
mm against 146.9 mm, and sign-off's clock power 5.232 mW against 5.234 mW.
So the aim took the buffers back down in this placement but not the wire,
and the clock power is release 2.2's. Over five seeds of the same flow
(R025) the smaller blocks and the aim lowered the mean by 86 buffers and
the builder's power estimate by 0.26 mW, which one build cannot show. The builder's largest slew
at a register is 127.0 ps at the slow corner, and sign-off's worst clock pin
at the typical corner 82 ps.

Against release 2.3
-------------------

Release 2.3's partition is the ECO of release 2.2's (R023), so its layout
figures are release 2.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R023 (d7b5ad5)
     - R026 (d379951)
   * - partition cells, synthesized and routed
     - 34,122 and 40,986
     - 34,385 and 40,689
   * - partition spares (cells, area)
     - 792, 7,337 um2 (221 used by the ECO)
     - 506, 4,968 um2
   * - partition utilization, placed and routed
     - 61.9%, 64.5%
     - 61.6%, 64.3%
   * - partition clock buffers, routed clock wire
     - 1,289, 146.9 mm
     - 1,225, 151.9 mm
   * - partition clock latency (mean), skew, power
     - 1.467 ns, 176 ps, 5.237 mW
     - 1.599 ns, 146 ps, 5.232 mW
   * - top cells, synthesized and routed
     - 19,151 and 29,132
     - 19,174 and 28,161
   * - top clock buffers, routed clock wire
     - 1,457, 141.2 mm
     - 1,371, 129.4 mm
   * - partition setup, hold
     - +0.332 ns, +0.139 ns
     - +0.314 ns, +0.144 ns
   * - top setup, hold
     - +0.529 ns, +0.135 ns
     - +0.679 ns, +0.144 ns
   * - flat setup (slow), hold (fast), every mode
     - +0.376 ns, +0.118 ns
     - +0.378 ns, +0.131 ns
   * - flat shift setup (slow)
     - +1.588 ns
     - +3.754 ns
   * - port-register skew, slow corner
     - 103 ps
     - 92 ps
   * - WNS against estimate, partition and top
     - -1 ps, -152 ps (top failing)
     - +135 ps, +147 ps
   * - capacitance within 10%, partition and top
     - 52.8%, 49.8%
     - 54.3%, 50.8%
   * - power on the workload, partition and top
     - 26.62 mW, 115.78 mW
     - 26.46 mW, 114.99 mW
   * - IR drop, both levels per rail
     - 4.2 and 4.1 mV
     - 4.2 and 4.2 mV (0.35%)
   * - mutants, partition and top
     - 96.7% and 90%; 86.7% and 90%
     - 96.7% and 90%; 86.7% and 90%
   * - lines and branches, partition and top
     - 98.5%, 96.0%; 98.7%, 96.2%
     - 98.5%, 96.0%; 98.7%, 96.2%

The top's correlation figure passes on the side that the check bounds, but
the extraction reads 147 ps above the estimate, against the 100 ps aim. The
top's worst path on the estimate is the reset path from
``u_top_reset.stage_q[1]``, which also drives a 1.7 mm scan hop into the
south strip that the estimate prices slow (R024). The partition's
worst path has the same lean, 135 ps.

Not checked, or open
--------------------

- The two capacitance rows stay open in tb/pending, as in every release.
- No fix was built in the new spare blocks, so the timing of a fix that
  spans both rests on the plan's figures (DR-53).
- Five placement seeds of the final blocks placed at 61.5% to 61.9% (seeds 2
  to 5 beside the flow's own); they were not routed.
- The AGC's echo rule cannot yet tell a weak echo from the GCR's own side
  lobes (DR-29).
