R037: release 4.2
=================

Release 4.2 is commit 7b83327. One ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran from a clean clone with an empty build folder
and took 4,599 s on 15 cores, with the project's mutant trials of R036
sharing the machine for its first minutes. It built both levels from RTL to
GDS and their views at ``clk_core`` 7.142 ns, ran the sign-off command on
the partition and then the top, and ran every own check. Both levels were
then run again without ``--record``. The synthesis netlists and final DEFs
are those of the development build of 744f060 (R036), byte for byte.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  flat-func-slow-setup               WNS 0.347 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-func-fast-hold                WNS 0.132 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-port-skew-aim-func-slow-clk_core 132 ps from the mean; limit 400 ps
   PASS  atvd_channel-correlation-wns       extracted setup WNS 0.337 ns against 0.306 ns estimated as after the tree, on the routed netlist (+31 ps); limit 150 ps below at most
   PASS  mapocho_atvd-correlation-wns       extracted setup WNS 0.352 ns against 0.459 ns estimated as after the tree, on the routed netlist (-107 ps); limit 150 ps below at most
   OPEN  atvd_channel-correlation-rc        54.4% of 3,122 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)
   OPEN  mapocho_atvd-correlation-rc        51.9% of 3,433 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)

Without ``--record``, held to the record that the release run wrote
(3,053 s for both, with the CI dry run sharing the machine):

.. code-block:: text

   SIGNOFF PASS atvd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mapocho_atvd: 30 passed; not applicable: lock, frozen, rebuilt, faults

The command's mutant check passed at both levels. The partition's draw is
the first release run's (R036): 27 of 30 and 19 of 20 caught, with
release 4.1's survivors left and the two line-loop mutants caught by
``loop_gains``. The top's draw caught 26 of 30 and 17 of 20; its new
survivor, ``standard_625`` loaded only when ``edge_valid`` is low, fails the
partition's ``loop_gains`` when written by hand (testbench README, section
"Surviving mutants"). Sign-off's own equivalence check of the partition
passes with a note that 338 of its 13,449 compare points rest on 20,000
random cycles (336 in R035). The project's own proof of each level, in two
steps, ends with exit 0 at both (the layout checks' excerpt). The sign-off
bench check runs the design's twelve partition runs; the extra bench
(``gcr_first_read``, ``vi_start_525``, ``vi_start_625``, ``gcr_cut``,
``update_wait``, ``loop_gains``) runs in its coverage and mutant checks and
in make bench.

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
     - +0.356 ns
     - ``cfg_wdata[22]`` to ``cfg_wdata_q[22]``
     - a register-bus input against its 5.3 ns budget, as in R035
   * - partition, hold
     - +0.146 ns
     - ``u_vsb.accumulator[6]`` to ``u_vsb.product_sum_q[18]``
     - the VSB's product sum
   * - top, setup
     - +0.482 ns
     - ``u_regport.bus_wdata_q[10]`` to ``u_channel3``
     - the register bus into a partition's input budget
   * - top, hold
     - +0.160 ns
     - ``u_io.aud_right_pin[56]`` to ``u_io.aud_right_pin[57]`` (scan data)
     - one scan step in the south strip
   * - flat, setup
     - +0.347 ns
     - ``u_channel3/u_reset.stage_q[1]`` to ``u_channel3/u_equalizer.x_line[2][9]``
     - a reset release (recovery) inside a partition
   * - flat, hold
     - +0.132 ns
     - ``u_top_reset.stage_q[1]`` to ``u_corr.u_reference.g_word[11].word_q[6]``
     - a reset release (removal) at the top
   * - flat, macro input (setup)
     - +0.475 ns
     - ``u_channel2/u_equalizer.shadow_word[5]`` to the delay line
     - with the 0.587 ns opposite-edge uncertainty
   * - flat, macro read (setup)
     - +1.863 ns
     - ``u_corr.u_profile1`` to ``rdata_q[14]``
     - with the same uncertainty

Against release 4.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R035, release 4.1
     - R037, release 4.2
   * - setup, partition / top / flat (slow)
     - +0.425 / +0.787 / +0.364 ns
     - +0.356 / +0.482 / +0.347 ns
   * - hold, partition / top / flat (fast)
     - +0.148 / +0.137 / +0.125 ns
     - +0.146 / +0.160 / +0.132 ns
   * - worst macro input / read, flat (slow)
     - +0.425 / +1.816 ns
     - +0.475 / +1.863 ns
   * - WNS correlation, partition / top
     - +37 / +32 ps
     - +31 / -107 ps
   * - capacitance rows, partition / top
     - 53.9% / 52.2%
     - 54.4% / 51.9%
   * - port skew across both levels (slow)
     - 81 ps
     - 132 ps
   * - registers, partition / top
     - 4,164 / 3,696
     - 4,236 / 3,696
   * - cells synthesized, partition / top
     - 30,391 / 18,833
     - 31,194 / 18,839
   * - cells routed, partition / top
     - 35,296 / 28,235
     - 36,198 / 28,098
   * - partition standard-cell area, placed / routed
     - 537,108 / 558,565 um2
     - 547,564 / 571,569 um2
   * - top standard-cell area, placed / routed
     - 412,364 / 466,747 um2
     - 406,915 / 467,308 um2
   * - partition utilization, placed / routed
     - 61.84% / 64.3%
     - 63.04% / 65.8%
   * - clock buffers, partition / top
     - 923 / 1,522
     - 987 / 1,281
   * - routed clock wire, partition / top
     - 113,247 / 148,758 um
     - 121,158 / 135,851 um
   * - power, partition / top (typical, workload, 140 MHz)
     - 23.86 / 105.59 mW
     - 24.19 / 107.07 mW
   * - IR drop, partition / top
     - 0.64 / 3.47 mV
     - 0.63 / 3.51 mV
   * - correlator cycles
     - 21,223
     - 21,223
   * - mutants, partition (all, control)
     - 90%, 95%
     - 90%, 95%
   * - mutants, top (all, control)
     - 90%, 90%
     - 86.7%, 85%
   * - lines / branches, partition
     - 98.5% / 96.4%
     - 98.6% / 96.8%
   * - lines / branches, top
     - 98.6% / 96.5%
     - 98.7% / 96.6%

.. list-table:: Partition by unit, placed um2 (R035-area-breakdown/ and R037-area-breakdown/, ``make area-breakdown``)
   :header-rows: 1

   * - Unit
     - R035
     - R037
     - Change
   * - ``u_linepll``
     - 34,040
     - 42,348
     - +8,308
   * - ``u_gcr``
     - 15,112
     - 17,159
     - +2,047
   * - ``u_resampler``
     - 84,656
     - 86,565
     - +1,909
   * - other units, ports and spares
     - 403,299
     - 401,492
     - -1,807
   * - total
     - 537,108
     - 547,564
     - +10,456

The line loop grew by the rate error register and its range check, the
shift of ki above 10, the residual and the wider product; the GCR by its
11-bit sum count; the resampler by the returned phase step. By kind, the
partition's scan flops grew by 4,570 um2 (72 registers) and its logic by
about 5,960 um2 placed. The top's own RTL did not change; its synthesis
read the partition's new timing views, and its placement and repair moved
with chain 8's new end. Its setup worst path is now the register bus into
a partition input (+0.482 ns), where R035's was an audio output; that
shift and the top's WNS correlation of -107 ps (the extracted WNS below the
estimate after the tree, inside the 150 ps bound) were not studied further.
The port skew of 132 ps stays under the aim of 400 ps. The project's own
power runs give the partition 22.41 mW paced at 27 MS/s and 24.17 mW on
the workload, and the top 89.13 and 91.41 mW.
