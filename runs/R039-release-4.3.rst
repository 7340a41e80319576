R039: release 4.3
=================

Release 4.3 is commit 3018843: release 4.2's RTL in partitions sized at
the specification's 62% utilization at RTL freeze (R038). One ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone with an
empty build folder and took 4,251 s on 15 cores. It built both levels from
RTL to GDS and their views at ``clk_core`` 7.142 ns, ran the sign-off
command on the partition and then the top, and ran every own check. Both
levels were then run again without ``--record``. The synthesis netlists and
final DEFs are those of the development build of 89f7761 (R038), byte for
byte.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  utilization                  61.81% of 0.886 mm2 (window 61.5% to 62.0%)
   PASS  channels                     gaps 17.7, 17.7, 17.7 um
   PASS  flat-func-slow-setup               WNS 0.382 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-func-fast-hold                WNS 0.136 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-port-skew-aim-func-slow-clk_core 78 ps from the mean; limit 400 ps
   PASS  atvd_channel-correlation-wns       extracted setup WNS 0.360 ns against 0.352 ns estimated as after the tree, on the routed netlist (+8 ps); limit 150 ps below at most
   PASS  mapocho_atvd-correlation-wns       extracted setup WNS 0.655 ns against 0.385 ns estimated as after the tree, on the routed netlist (+270 ps); limit 150 ps below at most
   OPEN  atvd_channel-correlation-rc        53.1% of 3,056 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)
   OPEN  mapocho_atvd-correlation-rc        48.8% of 3,493 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)

Without ``--record``, held to the record that the release run wrote
(2,978 s for both, with the CI dry run sharing the machine):

.. code-block:: text

   SIGNOFF PASS atvd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mapocho_atvd: 30 passed; not applicable: lock, frozen, rebuilt, faults

The command's mutant check passed at both levels with release 4.2's
figures: 27 of 30 and 19 of 20 caught at the partition, 26 of 30 and 17 of
20 at the top. Sign-off's own equivalence check of the partition passes
with a note that 340 of its 13,449 compare points rest on 20,000 random
cycles (338 in R037). The project's own proof of each level, in two steps,
ends with exit 0 at both (the layout checks' excerpt). The sign-off bench
check runs the design's twelve partition runs; the extra bench runs in its
coverage and mutant checks and in make bench.

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, on sign-off's
parasitics; functional mode unless a row says shift.

.. list-table::
   :header-rows: 1

   * - Where
     - Slack
     - Start, end
     - What it is
   * - partition, setup (shift)
     - +0.213 ns
     - ``scan_en`` to ``u_audio.aud_left[6]``
     - the clock gates' test term, shared by synthesis with functional
       logic, behind ten ``sg13g2_inv_1`` stages on ``scan_en`` (R038)
   * - partition, setup
     - +0.362 ns
     - ``cfg_wdata[24]`` to ``cfg_wdata_q[24]``
     - a register-bus input against its 5.3 ns budget, as in R037
   * - partition, hold
     - +0.152 ns
     - ``u_agc.stage[2]`` to ``u_agc.pos[11]`` (scan data)
     - one scan step in the AGC
   * - top, setup
     - +0.724 ns
     - ``u_regport.bus_addr_q[0]`` to ``u_corr.win_rdata_q[17]``
     - the register bus's address into the correlator's read window
   * - top, hold
     - +0.141 ns
     - ``u_io.vid_vsync_pin[3]`` to ``u_io.vid_field_pin[3]`` (scan data)
     - one scan step in the south strip
   * - flat, setup
     - +0.382 ns
     - ``u_channel0/u_vsb.weight_slot[0]`` to ``u_channel0/u_vsb.product_sum_q[17]``
     - the VSB's product sum
   * - flat, hold
     - +0.136 ns
     - ``u_channel0/u_agc.stage[2]`` to ``u_channel0/u_agc.pos[11]``
     - the partition's hold path above
   * - flat, macro input (setup)
     - +0.447 ns
     - ``u_channel2/u_equalizer.shadow_word[0]`` to the delay line
     - with the 0.587 ns opposite-edge uncertainty
   * - flat, macro read (setup)
     - +1.407 ns
     - ``u_corr.u_profile1`` to ``rdata_q[18]``
     - with the same uncertainty

Against release 4.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R037, release 4.2
     - R039, release 4.3
   * - partition outline
     - 760.38 x 1,583 um
     - 771.42 x 1,583 um
   * - partition utilization, placed / routed
     - 63.04% / 65.8%
     - 61.81% / 64.6%
   * - channels
     - 32.58 um
     - 17.70 um
   * - setup, partition / top / flat (slow)
     - +0.356 / +0.482 / +0.347 ns
     - +0.213 (shift; functional +0.362) / +0.724 / +0.382 ns
   * - hold, partition / top / flat (fast)
     - +0.146 / +0.160 / +0.132 ns
     - +0.152 / +0.141 / +0.136 ns
   * - worst macro input / read, flat (slow)
     - +0.475 / +1.863 ns
     - +0.447 / +1.407 ns
   * - WNS correlation, partition / top
     - +31 / -107 ps
     - +8 / +270 ps
   * - capacitance rows, partition / top
     - 54.4% / 51.9%
     - 53.1% / 48.8%
   * - port skew across both levels (slow)
     - 132 ps
     - 78 ps
   * - cells synthesized, partition / top
     - 31,194 / 18,839
     - 31,194 / 18,852
   * - cells routed, partition / top
     - 36,198 / 28,098
     - 36,273 / 27,932
   * - partition standard-cell area, placed / routed
     - 547,564 / 571,569 um2
     - 547,564 / 572,870 um2
   * - top standard-cell area, placed / routed
     - 406,915 / 467,308 um2
     - 412,272 / 466,352 um2
   * - clock buffers, partition / top
     - 987 / 1,281
     - 996 / 1,285
   * - routed clock wire, partition / top
     - 121,158 / 135,851 um
     - 117,991 / 133,162 um
   * - power, partition / top (typical, workload, 140 MHz)
     - 24.19 / 107.07 mW
     - 24.18 / 107.04 mW
   * - IR drop, partition / top (worse rail)
     - 0.63 / 3.51 mV
     - 0.71 / 3.27 mV
   * - mutants, partition / top (all, control)
     - 90%, 95% / 86.7%, 85%
     - 90%, 95% / 86.7%, 85%
   * - lines / branches, partition
     - 98.6% / 96.8%
     - 98.6% / 96.8%
   * - lines / branches, top
     - 98.7% / 96.6%
     - 98.7% / 96.6%

The partition's netlist is release 4.2's, and its placement holds the same
547,564 um2 in the wider core; routing added 1,301 um2 more than in R037.
The top's RTL did not change; its synthesis read the partition's new timing
views (13 more cells). Its setup worst path moved from the register bus into
a partition (+0.482 ns) to the bus address into the correlator's read window
(+0.724 ns), and its estimate now reads 270 ps below extraction (R037: 107
ps above). The partition's shift-mode path from ``scan_en`` is the one new
near path (R038). The project's own power runs give the partition 22.39 mW
paced at 27 MS/s and 24.17 mW on the workload, and the top 89.02 and 91.33
mW. IR drop added per rail: 3.9 mV on VDD and 3.7 mV on VSS (0.32% and
0.31% of 1.2 V).
