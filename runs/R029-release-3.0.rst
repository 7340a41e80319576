R029: release 3.0
=================

Release 3.0 is commit 39307aa. One ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran from a clean clone with an empty build folder
and took 3,082 s on 15 cores, with a CI run of the same commit beside it.
It built both levels from RTL to GDS and their views, ran the sign-off
command on the partition and then the top, and ran every own check. Both
levels were then run again without ``--record``.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  flat-func-slow-setup               WNS 0.211 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-func-fast-hold                WNS 0.123 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-port-skew-aim-func-slow-clk_core 110 ps from the mean; limit 400 ps
   PASS  atvd_channel-correlation-wns       extracted setup WNS 0.167 ns against 0.282 ns estimated as after the tree, on the routed netlist (-115 ps); limit 150 ps below at most
   PASS  mapocho_atvd-correlation-wns       extracted setup WNS 0.973 ns against 0.657 ns estimated as after the tree, on the routed netlist (+316 ps); limit 150 ps below at most
   OPEN  atvd_channel-correlation-rc        56.8% of 2,802 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)
   OPEN  mapocho_atvd-correlation-rc        53.4% of 3,393 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)

Without ``--record``, held to the record that the release run wrote:

.. code-block:: text

   SIGNOFF PASS atvd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mapocho_atvd: 30 passed; not applicable: lock, frozen, rebuilt, faults

A first release run on 7f109b4, one commit earlier, built the same layouts
(the same synthesis netlists and final DEFs of both levels, byte for byte)
and signed both levels off, but its own equivalence proof of the partition
ran out of its 600 s with 23 points undecided, as it had on the
development build (R028). 39307aa proves each level in two steps, the RTL
against synthesis's netlist with synthesis's inner stages as hints and that
netlist against the final one, and changes nothing else that the build
reads, so the release is 39307aa and its run is this one.

What changed
------------

The partition's RTL lost 879 registers and 67,700 um2 at synthesis (R028),
the flow shares tie cells, and the outline follows the measured area:
757.5 x 1,583 um placed at 61.76% (the floorplan check's window is 61.5% to
62.0%). The die is 3,200 x 1,990 um. The video stream leaves the partition
one cycle earlier and the resampled stream reaches the equalizer two cycles
earlier; the held benches pass. The top's RTL is release 2.4's, and its
bench gained the run ``loops_off``. The top's sign-off feeds both ends of
every TopMetal2 strap of the new die.

Ties shared after placement repair are split again by the later stages'
repair: 361 at placement become 777 at routing (928 in release 2.4 at both),
so the routed gain is 1,096 um2 of the 4,115 um2 placed. The port buffers
grew from 140 to 192 at placement (the video ports now leave the
equalizer's registers, which sit farther from the pins than the port
copies did).

Against release 2.4
-------------------

Partition figures are ``atvd_channel``'s, top figures ``mapocho_atvd``'s
own; the area breakdown of both runs is in ``R027-area-breakdown/`` and
``R029-area-breakdown/`` (``make area-breakdown``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R026 (release 2.4, d379951)
     - R029 (release 3.0, 39307aa)
   * - partition scan flops, placed
     - 5,018, 318,734 um2
     - 4,139, 262,943 um2
   * - partition logic (XOR/XNOR, AND-OR and mux, other), placed
     - 40,976 + 57,059 + 159,204 um2
     - 41,397 + 49,359 + 144,582 um2
   * - partition clock gates
     - 115, 3,547 um2
     - 111, 3,424 um2
   * - partition repair and port buffers, placed
     - 25,868 + 1,863 um2
     - 20,920 + 3,402 um2
   * - partition ties, placed and routed
     - 928, 6,735 um2
     - 361 and 777, 2,620 and 5,639 um2
   * - partition spares
     - 506, 4,968 um2
     - 506, 4,968 um2
   * - partition standard cells, placed and routed
     - 618,979 and 647,772 um2
     - 533,639 and 561,212 um2
   * - partition hold cells, clock tree, antenna diodes (routed)
     - 11,235, 17,698 and 191 um2
     - 8,706, 16,620 and 174 um2
   * - partition cells, synthesized and routed
     - 34,385 and 40,689
     - 30,639 and 35,942
   * - partition outline
     - 783 x 1,714 um
     - 757.5 x 1,583 um
   * - placed and routed utilization
     - 61.6% and 64.3%
     - 61.76% and 64.9%
   * - die, area, ratio
     - 3,300 x 2,121 um, 6.9993 mm2, 1.56
     - 3,200 x 1,990 um, 6.368 mm2, 1.61
   * - top standard cells, placed and routed
     - 414,240 and 463,062 um2
     - 413,438 and 467,740 um2
   * - routing overflow, router violations
     - none, 0 at both levels
     - none, 0 at both levels
   * - clock buffers and routed clock wire, partition
     - 1,225, 151.9 mm
     - 918, 113.2 mm
   * - clock buffers and routed clock wire, top
     - 1,371, 129.4 mm
     - 1,418, 141.7 mm
   * - setup and hold, partition
     - +0.314 and +0.144 ns
     - +0.333 and +0.142 ns
   * - setup and hold, top
     - +0.679 and +0.144 ns
     - +0.748 and +0.148 ns
   * - setup and hold, flat across both levels
     - +0.378 and +0.131 ns
     - +0.211 and +0.123 ns
   * - port skew, flat, slow corner
     - 92 ps
     - 110 ps
   * - WNS correlation, partition and top
     - +135 and +147 ps
     - -115 and +316 ps
   * - capacitance correlation, partition and top
     - 54.3% and 50.8%
     - 56.8% and 53.4%
   * - power, partition and top (typical corner, workload)
     - 26.46 and 114.99 mW
     - 22.18 and 98.02 mW
   * - IR drop, partition and top, worst rail
     - 0.5 and 4.2 mV
     - 0.57 and 3.21 mV
   * - mutants, partition (all, control)
     - 96.7% and 90%
     - 90% and 95%
   * - mutants, top (all, control)
     - 86.7% and 90%
     - 90% and 85%
   * - coverage, partition (lines, branches)
     - 98.5% and 96.0%
     - 98.5% and 96.4%
   * - coverage, top (lines, branches)
     - 98.7% and 96.2%
     - 98.6% and 96.5%
   * - correlator cycles a channel
     - 20,199
     - 20,199

Every own check passes but the two capacitance rows: scan shift through
all ten chains (2,076 and 2,075 flops in each partition, 1,853 twice at the
top), the four-state reset check at both levels, equivalence in two steps
at both levels, the floorplan and scan targets (placed 61.76%, routed
64.9%, die 6.368 mm2 at 1.608), the views' check, TopMetal2 spacing, current
density (12.5% of the limit at worst) and the drop of both levels added
(3.8 mV on VDD, 0.31%). Flat setup is +0.211 ns, 11 ps over the floor of
+0.20 ns; release 2.4 had +0.378 ns. The partition's extracted WNS now reads
115 ps below its estimate after the tree, inside the 150 ps allowed, where
release 2.4 read 135 ps above. On the paced run the partition draws 20.58
mW and the top 81.78 mW (own estimate; release 2.4: 24.62 and 97.24 mW).

What stays open
---------------

The capacitance rows stay open in tb/pending, with their figures. The
partition's harness against release 2.4 differs after register writes while
video flows, which the interface allows; it stays in as a listed miss. The
partition's mutants lost two to survivors of the new RTL that the full
channel bench can take no run for (the mixer's upper limit, caught at the
top, and the AGC's back-porch threshold, which changes no output), and the
top's control draw one, ``ch_gcr``'s ``capture_read``, which only the RTL's
assertions catch (R028). The top's pilot-loop survivor is caught by the new
``loops_off`` run, and the top stands at 27 of 30.
