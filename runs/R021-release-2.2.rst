R021: release 2.2
=================

Commit 13e889e, one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout with an empty build folder, 50 minutes on 15 cores. Release
2.1's RTL with spare cells in both levels' base layers, the top's clock fed
as R019 found, the ``scan_en`` route to the partitions bounded (R020) and the
bench cases for the held bench's weaknesses.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels then ran again in the same checkout without ``--record``, held
to the record that the release run wrote:

.. code-block:: text

   SIGNOFF PASS atvd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mapocho_atvd: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every own check passed but the correlation rows, listed in tb/pending: the
two capacitance rows (52.8% and 49.8% of the nets over 100 um within 10%,
against 90%) and, new in this release, the top's extracted setup WNS, 0.556
ns, 152 ps below the 0.708 ns estimated after the tree on the routed
netlist, against at most 150 ps. The worst routed path there is the
correlator's reference window into lane 18's sum, whose wire the estimate
prices low. It was not studied further.

Release 2.1 against release 2.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R018 (release 2.1)
     - R021 (release 2.2)
   * - partition cells, routed (std cells)
     - 39,643
     - 40,986
   * - spares: partition, top (cells, area)
     - none
     - 792 (7,337 um2), 230 (2,613 um2)
   * - spares by kind, partition
     - 
     - nand2 148, nor2 92, o21ai 68, a21oi 68, inv 68, or2 34, xor2 36, xnor2 28, and2 20, mux2 20, buf_1 14, buf_2 6, sdfrbpq 12, tielo 168, tiehi 10
   * - spares by kind, top
     - 
     - nand2 20, nor2 20, o21ai 10, a21oi 20, inv 20, or2 10, xor2 20, xnor2 10, and2 10, mux2 10, buf_1 10, sdfrbpq 10, tielo 50, tiehi 10
   * - partition utilization, placed and routed
     - 61.0%, 63.5%
     - 61.9%, 64.5%
   * - clock buffers, gates, routed clock wire: partition
     - 1,153, 115, 141.1 mm
     - 1,289, 115, 146.9 mm
   * - clock buffers, gates, routed clock wire: top
     - 1,465, 74, 139.7 mm
     - 1,457, 74, 141.2 mm
   * - partition setup, hold (sign-off)
     - +0.326 ns, +0.144 ns
     - +0.332 ns, +0.139 ns
   * - top setup, hold (sign-off)
     - +0.648 ns, +0.152 ns
     - +0.529 ns, +0.135 ns
   * - flat setup (slow), hold (fast), func and shift
     - +0.386 ns, +0.070 ns
     - +0.376 ns, +0.117 ns (func +0.128 ns)
   * - flat port skew, slow / typ / fast
     - 229 / 167 / 158 ps
     - 103 / 66 / 55 ps
   * - power on the workload (typical): partition, top
     - 26.24 mW, 114.42 mW
     - 26.61 mW, 115.72 mW
   * - the top's own cells
     - 9.46 mW
     - 9.23 mW
   * - paced run (own estimate): partition, top
     - 24.42 mW, 96.62 mW
     - 24.78 mW, 97.89 mW
   * - IR drop, both levels added (VDD, VSS)
     - 4.1 mV, 4.2 mV
     - 4.2 mV, 4.1 mV
   * - scan chains: partition, top
     - 2,509 and 2,508; 2 x 1,848
     - 2,515 and 2,514; 2 x 1,853
   * - mutants caught, partition (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - mutants caught, top (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The spares cost 0.37 mW in the partition (26.24 to 26.61 mW), and 1.3 mW for
the whole block. Most of it is clock: the partition's tree grew by 136
buffers and 5.8 mm of wire, more than its 12 spare flops alone ask, since
the two spare blocks beside the AGC moved its logic and the tree's clusters
with it (not studied further). Both power goals hold (31.2 and 134.2 mW).

Also passed: the floorplan checks of both levels, scan shift through all ten
chains at gate level and the four-state reset check, equivalence of both
levels' final netlists with their RTL, the views' check, the layout targets
(current density, TopMetal2 spacing, clock slew, channels) and both power
runs with 0 pins without activity (602 and 160 open outputs, the spares').
