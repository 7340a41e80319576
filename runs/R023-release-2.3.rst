R023: release 2.3
=================

Commit d7b5ad5, one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout with an empty build folder, 94 minutes on 15 cores. It
built the release 2.2 base from RTL (both levels to GDS, the same layouts as
R021), made the ECO of DR-30 on the base's routed partition (``make metal``:
the patched copy, its patch in spare kinds, mapped onto spares and routed),
merged the ECO partition into release 2.2's top, and ran the sign-off
command on all four configurations, then every own check.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS atvd_channel_noise: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd_noise: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The ECO partition's frozen check held the base layers (the same cells in the
same places, fill included), the pins, the pin order, the outline, and every
shape of TopVia1 and TopMetal1 of release 2.2's partition, with 375 nets
rerouted and no cell added, removed, resized or moved. The top of release
2.3 has no ECO of its own: its configuration has no frozen table, because
the command refuses a start that equals the final layout, and names the ECO
partition's views, GDS and report. Its DEF and netlist are release 2.2's
byte for byte, which the project's check holds (``make metal-top-frozen``,
seen failing on a copy with one component moved).

Every own check passed but the three correlation rows, listed in
tb/pending as in R021: the base's layout checks, layout targets, flat timing,
correlation and power runs (runs/layout-checks.txt, runs/own-checks.txt),
and the ECO pair's in the tree where the release's scripts find its
databases (runs/eco-checks.txt): the floorplan and scan targets of both
levels, scan shift through all ten chains and the four-state reset check on
the ECO netlists, equivalence of the ECO partition with the patched RTL
(from the core reset, since a spare flop holds the new register) and of the
top, the top's frozen layout, the layout targets and flat timing with the
ECO's exceptions in each partition instance. The views of the ECO pair
passed their check. The model's noise cases and the ECO's bench check ran
in CI on the same tree (0b2f87a, 7 of 7 steps passed).

.. code-block:: text

   PASS  flat-func-slow-setup               WNS 0.376 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-func-fast-hold                WNS 0.128 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-shift-slow-setup              WNS 1.591 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-shift-fast-hold               WNS 0.118 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-port-skew-func-slow-clk_core  103 ps from the mean 2.209 ns (u_channel3/vid_luma[1]$_DFF_P_/CLK); spread 197 ps; 0 of 1102 port registers over; limit 500 ps

Release 2.2 against release 2.3
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R021 (release 2.2)
     - R023 (release 2.3)
   * - partition cells (std cells), area
     - 40,986, 649,105 um2
     - 40,986, 649,105 um2 (none added, removed, moved or resized)
   * - spare cells used by the fix
     - none
     - 221 of 792 (214 logic cells and 7 buffers; one flop of 12), 17 pins of the old logic moved onto freed tie nets
   * - spares left free, partition
     - 792
     - 571 (a block of 239 beside the AGC whole, less one buffer)
   * - nets rerouted, masks changed
     - 
     - 375 nets; Via1 to Metal5 (eight masks), Metal1 and below and TopVia1, TopMetal1 unchanged
   * - partition setup, hold (sign-off)
     - +0.332 ns, +0.139 ns
     - +0.332 ns, +0.139 ns
   * - partition clock latency, port skew, clock power
     - 1.467 ns, 96 ps, 5.23 mW
     - 1.467 ns, 96 ps, 5.24 mW
   * - top setup, hold (sign-off, partitions as their views)
     - +0.529 ns, +0.135 ns
     - +0.529 ns, +0.135 ns
   * - flat setup (slow), hold (fast)
     - +0.376 ns, +0.117 ns
     - +0.376 ns, +0.118 ns
   * - flat port skew, slow
     - 103 ps
     - 103 ps
   * - power on the workload (typical): partition, top
     - 26.61 mW, 115.72 mW
     - 26.62 mW, 115.78 mW
   * - IR drop, partition and top
     - 0.50 mV, 3.67 mV
     - 0.50 mV, 3.67 mV
   * - mutants caught, ECO partition (all, control); lines, branches
     - 29 of 30, 18 of 20; 98.46%, 95.97%
     - 29 of 30, 18 of 20; 98.46%, 95.98%
   * - mutants caught, ECO top (all, control); lines, branches
     - 26 of 30, 18 of 20; 98.69%, 96.24%
     - 26 of 30, 18 of 20; 98.69%, 96.25%

The fix costs 0.015 mW in a partition: the old adder that summed y still
switches with its inputs, and the new logic switches with the clamp and the
product. The scan shift through all ten chains passed on the ECO netlists;
the spare flop that became the sum's top bit is on its chain, so no flop
used by the ECO is off the chains.
