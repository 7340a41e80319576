R038: the partition outline sized again at 62% (release 4.3's steps)
====================================================================

Release 4.2 (run R037) placed its RTL freeze in release 4.0's outline at
63.04% of the core beside the SRAMs, against the specification's
utilization at RTL freeze of 62% in the partition, and the floorplan
check's window had been moved to 62.5% to 63.5% to pass it. This record
keeps the steps that put the outline back at 62%. The RTL is release 4.2's
(frozen at ae7d79f); synthesis was not rerun for the partition, whose
netlist is the same. Layout figures are from the development build at 8
threads, on the flow's estimates or extraction unless they say sign-off.

The check first
---------------

The floorplan check's window went back to 61.5% to 62.0% (Makefile) and
the layout targets' planned utilization to 62%. On R037's placement the
check then fails::

   FAIL  utilization                  63.04% of 0.869 mm2 (window 61.5% to 62.0%)
   FLOORPLAN FAIL atvd_channel: 1 checks failed

Outline trials
--------------

Floorplan and placement of the partition alone, at 4 threads, three
outlines side by side, each wider than release 4.0's 760.38 um by a number
of 0.48 um sites; height, SRAM column, pins and density unchanged.

.. list-table::
   :header-rows: 1

   * - Sites wider
     - Outline (um)
     - Core beside the SRAMs (mm2)
     - Placed cells (um2)
     - Utilization
     - Placement WNS (ns)
   * - 0 (R037)
     - 760.38 x 1,583
     - 0.869
     - 547,564
     - 63.04%
     - (R036)
   * - 26
     - 772.86 x 1,583
     - 0.888
     - 546,982
     - 61.59%
     - +0.499
   * - 32
     - 775.74 x 1,583
     - 0.893
     - 547,399
     - 61.32%
     - +0.602
   * - 38
     - 778.62 x 1,583
     - 0.897
     - 547,156
     - 60.99%
     - +0.587
   * - 23 (kept)
     - 771.42 x 1,583
     - 0.886
     - 547,564
     - 61.81%
     - +0.613

The placed area does not follow the width here (within 600 um2), so the
core was sized from it: 547,100 um2 at 61.75%, the window's middle, needs
about 886,000 um2 beside the SRAMs, 23 sites more than release 4.0's core
(753 um2 a site over the 415 rows). The spares keep their 8 clusters in 3 x
4 tiles (254.2 x 392.2 um) and their two AGC blocks. Each partition has 15
VDD and 16 VSS TopMetal1 straps (the 50 um pitch now fits one more VSS
strap).

The top
-------

The die stays 3,200 x 1,990 um. The four partitions are 44.16 um wider in
all, and the channels give it back: at a step of 789.12 um (1,644 tracks of
0.48 um) from x = 30.24 um they are 17.70 um (at most 35), and the row ends
0.90 um inside the core's east edge. Widening the die instead would have
kept 32.58 um channels at 3,250 um (ratio 1.63). The channels face no
pins, and R037's global route had a single congested gcell edge in a
channel, at the north end of the one between ``u_channel1`` and
``u_channel2``, so the narrower channels were tried first at global
routing. The
16 north pins that follow the partitions' scan and test pins move by up to
22 um; all other pins stay.

Development build
-----------------

Both levels from the partition's unchanged netlist (the top resynthesized
against the new abstract), ``make final-atvd_channel abstract-atvd_channel``
and ``make final-mapocho_atvd`` at 8 threads, commit 89f7761's files.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ns)
     - Hold (ns)
     - Cells
     - Area (um2)
     - Notes
   * - partition, placement
     - +0.613
     - 
     - 34,169
     - 547,564
     - 61.81% of the core beside the SRAMs
   * - partition, global route
     - +0.347
     - +0.120
     - 35,534
     - 567,504
     - 
   * - partition, ECO stage
     - +0.344
     - +0.145
     - 36,273
     - 572,870
     - no router violations; routed 64.6% (bound 68%); R037: +0.352, 65.8%
   * - top, placement
     - +0.615
     - 
     - 22,452
     - 412,272
     - 
   * - top, global route
     - +0.271
     - +0.120
     - 25,984
     - 451,622
     - 440 gcell edges over the adjusted capacity (R037: 754), resolved
       by detailed routing; 429 in the north strip and the 8.38 um gap under it,
       10 at the top of ``u_channel1``, and one at the north end of the
       channel between ``u_channel1`` and ``u_channel2``, as in R037
   * - top, ECO stage
     - +0.652
     - +0.135
     - 27,932
     - 466,352
     - no router violations; R036 (744f060): +0.563, 28,098 cells

Sign-off's ``--only slack,electrical`` on this build (each level in its own
folder): partition setup +0.213 ns (shift mode, slow corner; functional
+0.362 ns), hold +0.152 ns; top setup +0.724 ns, hold +0.141 ns; electrical
passes at both. The project's flat timing on those parasitics: functional
setup +0.382 ns at the slow corner, hold +0.136 ns at the fast one, shift
setup +1.971 ns; worst port register 86 ps from the mean (typical corner);
channels 17.70 um against the least of 17.2 um; routed utilization 64.6%.

The partition's shift-mode setup fell from +3.175 ns (R037) to +0.213 ns:
``scan_en`` to ``u_audio.aud_left[6]``'s D, through the clock gates' test
term (``scan_en | !rst_n``), which synthesis shares with functional logic,
and ten ``sg13g2_inv_1`` stages that the placement's repair put on the
``scan_en`` net. The layout flow times ``scan_en`` in the functional mode
with 1.0 ns outside and two cycles, about 13.3 ns inside, where the shift
mode gives it 10 ns inside, so the flow did not see this path as near. It
passes sign-off and flat timing (+1.971 ns in shift), and is left as it is
in release 4.3; the flow's ``scan_en`` budget is listed as a weakness.

The release run of commit 3018843 follows in R039.
