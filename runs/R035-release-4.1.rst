R035: release 4.1
=================

Release 4.1 is commit a088efa. One ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran from a clean clone with an empty build folder
and took 3,190 s on 15 cores. It built both levels from RTL to GDS and
their views at ``clk_core`` 7.142 ns, with every path between opposite
edges of a clock timed with the duty-cycle allowance, ran the sign-off
command on the partition and then the top, and ran every own check. Both
levels were then run again without ``--record``.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  flat-func-slow-setup               WNS 0.364 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-func-fast-hold                WNS 0.125 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-port-skew-aim-func-slow-clk_core 81 ps from the mean; limit 400 ps
   PASS  atvd_channel-correlation-wns       extracted setup WNS 0.402 ns against 0.365 ns estimated as after the tree, on the routed netlist (+37 ps); limit 150 ps below at most
   PASS  mapocho_atvd-correlation-wns       extracted setup WNS 0.405 ns against 0.373 ns estimated as after the tree, on the routed netlist (+32 ps); limit 150 ps below at most
   OPEN  atvd_channel-correlation-rc        53.9% of 3,031 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)
   OPEN  mapocho_atvd-correlation-rc        52.2% of 3,686 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)
   PASS  atvd_channel-clock-other-cells     none on the clock paths
   PASS  mapocho_atvd-clock-other-cells     none on the clock paths

Without ``--record``, held to the record that the release run wrote
(2,076 s for both):

.. code-block:: text

   SIGNOFF PASS atvd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mapocho_atvd: 30 passed; not applicable: lock, frozen, rebuilt, faults

The development build of R034 had made the same synthesis netlists and
final DEFs of both levels, byte for byte. The gate-level four-state reset
check now lists the partition's ``scan_out`` among the outputs that it
leaves unknown after the idle cycles and does not check, as the top's
already was; ``scan_out`` carries no function outside scan shift.

The sign-off command's own equivalence check of the partition passes with
a note that 336 of its 13,233 compare points rest on 20,000 random cycles
(339 in R033). The project's own proof of each level, in two steps, ends
with exit 0 at both (the layout checks' excerpt). The sign-off bench check
runs the design's twelve partition runs; the extra bench with
``gcr_first_read`` runs in its coverage and mutant checks and in make bench.

Opposite-edge paths
-------------------

The command read the edge-to-edge uncertainty with the rest of the
constraints. Its effective constraints for ``func`` at every corner hold:

.. code-block:: text

   set_clock_uncertainty -rise_from [get_clocks {clk_core}] -fall_to [get_clocks {clk_core}]  -setup 0.587100
   set_clock_uncertainty -fall_from [get_clocks {clk_core}] -rise_to [get_clocks {clk_core}]  -setup 0.587100

Its path reports list the five worst endpoints of each group, and no macro
path is among them, so the paths below are taken from its table of every
endpoint's slack at the slow corner, against the same table in R033 (no
allowance then):

.. list-table:: The command's endpoint slack, functional mode, slow corner
   :header-rows: 1

   * - Level, path
     - R033
     - R035
   * - partition, input: delay line's ``B_MEN``
     - +0.622 ns from ``tap_word[0][1]``
     - +0.595 ns from ``shadow_word[1]``
   * - partition, read: delay line to ``rdata_q``
     - +2.531 ns
     - +2.318 ns
   * - top, input: profile 0's ``A_DIN``
     - +1.319 ns
     - +1.321 ns
   * - top, read: profile 1 to ``rdata_q``
     - +1.831 ns
     - +1.853 ns

The required time with the allowance in comes from the flat timing check on
the command's parasitics (``macro_paths.rpt`` of each session). At the slow
corner:

.. code-block:: text

   ==== setup, macro inputs
   Startpoint: u_channel2/u_equalizer.shadow_word[1]$_DFFE_PN0P_
   Endpoint: u_channel2/u_equalizer.u_delay_line.u_macro
                              -0.587    5.108   inter-clock uncertainty
                                        0.425   slack (MET)
   ==== setup, macro reads
   Startpoint: u_corr.u_profile1.u_macro
   Endpoint: u_corr.u_profile1.rdata_q[15]$_DFFE_PP_
                              -0.587   15.908   inter-clock uncertainty
                                        1.816   slack (MET)
   ==== hold, macro inputs
   Startpoint: u_channel0/u_equalizer.pack1[8]$_DFFE_PP_
                               0.050    6.059   inter-clock uncertainty
                                        2.745   slack (MET)
   ==== hold, macro reads
   Startpoint: u_corr.u_profile1.u_macro
                               0.050    2.509   inter-clock uncertainty
                                        9.569   slack (MET)

Hold on these paths is checked by the same sign-off and flat sessions with
the 0.05 ns hold uncertainty. A macro's inputs are held against the falling
edge half a period before the launch, and a read against the rising edge
that its multicycle hold names, so both keep over 2.7 ns at the slow corner
and 3.2 ns (inputs) at the fast one, far more than the 0.357 ns by which a
45% phase can move an edge.

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, functional mode, on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Where
     - Slack
     - Start, end
     - What it is
   * - partition, setup
     - +0.425 ns
     - ``cfg_wdata[22]`` to ``cfg_wdata_q[22]``
     - a register-bus input against its 5.3 ns budget
   * - partition, hold
     - +0.148 ns
     - ``u_vsb.operand[1][12]`` to ``u_vsb.operand[2][11]`` (scan data)
     - one scan step inside the VSB
   * - top, setup
     - +0.787 ns
     - ``u_io.aud_right_pin[34]`` to ``aud2_right[2]``
     - an audio output port against its budget
   * - top, hold
     - +0.137 ns
     - ``u_core_reset.stage_q[1]`` to ``u_io_reset.stage_q[1]`` (scan data)
     - one scan step between the top's reset synchronizers
   * - flat, setup
     - +0.364 ns
     - to ``u_channel0/u_vsb.product_sum_q[21]``
     - the VSB's product sum, as in R033 (+0.314 ns)
   * - flat, hold
     - +0.125 ns
     - to ``u_io_reset.stage_q[1]`` (scan data)
     - the top's hold path above, with the partitions' clocks around it

Against release 4.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R033, release 4.0
     - R035, release 4.1
   * - ``clk_core`` period; opposite-edge setup uncertainty
     - 7.142 ns; 0.23 ns
     - 7.142 ns; 0.587 ns
   * - setup, partition / top / flat (slow)
     - +0.397 / +0.603 / +0.314 ns
     - +0.425 / +0.787 / +0.364 ns
   * - hold, partition / top / flat (fast)
     - +0.150 / +0.135 / +0.131 ns
     - +0.148 / +0.137 / +0.125 ns
   * - worst macro input, flat (slow)
     - +0.462 ns without the allowance (+0.105 ns with it)
     - +0.425 ns with it
   * - worst macro read, flat (slow)
     - not reported
     - +1.816 ns with it
   * - WNS correlation, partition / top
     - -14 / +128 ps
     - +37 / +32 ps
   * - capacitance rows, partition / top
     - 52.7% / 50.0%
     - 53.9% / 52.2%
   * - port skew across both levels (slow)
     - 96 ps
     - 81 ps
   * - partition standard-cell area, placed / routed
     - 536,449 / 561,889 um2
     - 537,108 / 558,565 um2
   * - top standard-cell area, placed / routed
     - 407,473 / 462,677 um2
     - 412,364 / 466,747 um2
   * - registers, partition / top
     - 4,164 / 3,696
     - 4,164 / 3,696
   * - cells synthesized, partition / top
     - 30,529 / 18,782
     - 30,391 / 18,833
   * - cells routed, partition / top
     - 35,438 / 27,451
     - 35,296 / 28,235
   * - partition outline; die
     - 760.38 x 1,583 um; 3,200 x 1,990 um
     - the same
   * - partition utilization, placed / routed
     - 61.76% / 64.7%
     - 61.84% / 64.3%
   * - clock buffers, partition / top
     - 958 / 1,247
     - 923 / 1,522
   * - routed clock wire, partition / top
     - 110,243 / 132,191 um
     - 113,247 / 148,758 um
   * - power, partition / top (typical, workload, 140 MHz)
     - 23.85 / 105.34 mW
     - 23.86 / 105.59 mW
   * - IR drop, partition / top
     - 1.20 / 3.46 mV
     - 0.64 / 3.47 mV
   * - correlator cycles
     - 20,199
     - 21,223
   * - mutants, partition (all, control)
     - 90%, 95%
     - 90%, 95%
   * - mutants, top (all, control)
     - 90%, 90%
     - 90%, 90%
   * - lines / branches, partition
     - 98.5% / 96.4%
     - 98.5% / 96.4%
   * - lines / branches, top
     - 98.6% / 96.5%
     - 98.6% / 96.5%

.. list-table:: Partition, placed (routed in brackets), um2
   :header-rows: 1

   * - Kind
     - R033
     - R035
     - Change
   * - registers (scan flops)
     - 264,572 (264,741)
     - 264,603 (264,610)
     - +31 (-131)
   * - logic (arithmetic, multiplexers, other)
     - 237,307 (237,931)
     - 236,924 (236,502)
     - -383 (-1,430)
   * - repair buffers and inverters
     - 19,859 (22,254)
     - 20,855 (21,912)
     - +996 (-341)
   * - port buffers
     - 3,683 (2,070)
     - 3,662 (2,582)
     - -22 (+512)
   * - hold cells
     - 0 (7,686)
     - 0 (7,241)
     - +0 (-444)
   * - clock tree
     - 0 (16,016)
     - 0 (14,506)
     - +0 (-1,510)
   * - tie cells
     - 2,591 (2,591)
     - 2,627 (2,627)
     - +36 (+36)
   * - clock gates, spares, diodes, synthesis buffers, latches
     - 8,437 (8,600)
     - 8,437 (8,584)
     - +0 (-16)

.. list-table:: Top, placed (routed in brackets), um2
   :header-rows: 1

   * - Kind
     - R033
     - R035
     - Change
   * - registers (scan flops)
     - 235,016 (234,996)
     - 235,172 (235,088)
     - +156 (+93)
   * - logic (arithmetic, multiplexers, other)
     - 138,010 (137,800)
     - 138,132 (137,697)
     - +122 (-103)
   * - repair buffers and inverters
     - 22,326 (26,245)
     - 26,922 (30,446)
     - +4,596 (+4,200)
   * - port buffers
     - 2,843 (2,785)
     - 2,870 (2,012)
     - +27 (-773)
   * - hold cells
     - 0 (30,464)
     - 0 (30,792)
     - +0 (+328)
   * - clock tree
     - 0 (14,740)
     - 0 (15,139)
     - +0 (+399)
   * - tie cells
     - 4,166 (4,166)
     - 4,151 (4,144)
     - -15 (-22)
   * - clock gates, spares, diodes, synthesis buffers, latches
     - 5,111 (11,481)
     - 5,116 (11,429)
     - +5 (-53)

The partition's placed area grew by 659 um2 (0.12%), and its routed area
fell by 3,324 um2, mostly in logic sized by repair (area by kind in
R035-area-breakdown/, ``make area-breakdown``). The top's placed area grew by
4,891 um2, of which 4,596 um2 are repair buffers: its placement repair to
the stage's margin inserted 456 buffers and resized 4,010 cells (R033: 126
and 2,645), on the correlator's lanes and peak finder, and the top ended
with more slack. The top's clock tree came out with 1,773 buffers at a
latency 0.25 ns shorter (R033: 1,462), and its skew at the registers fell
from 382 to 298 ps; that change was not studied further. The partition's
clock root buffer now sits among the logic at (78, 805) um, and its IR drop
fell back to 0.64 mV, as R034 traced. The project's own power runs give
the partition 22.09 mW paced at 27 MS/s and 23.84 mW on the workload, and
the top 87.61 and 90.05 mW.
