Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.23 ns setup uncertainty, ideal clocks
before the clock tree. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R001
     - b408373
     - atvd_channel, 64 taps
     - synthesis
     - -1.30 (before repair)
     - -312.7
     - not run
     - not run
     - not run
     - 47,990
     - 723,366
   * - R001
     - b408373
     - atvd_channel, 16 taps
     - synthesis
     - -1.33 (before repair)
     - not recorded
     - not run
     - not run
     - not run
     - 35,231
     - 525,633
   * - R002
     - b408373
     - atvd_channel, 783 x 1,635 um
     - placement
     - +0.560
     - 0
     - not run
     - not run
     - not run
     - 38,280
     - 616,696
   * - R003
     - b2ed73d
     - atvd_channel, 783 x 1,702 um
     - placement
     - +0.713
     - 0
     - not run
     - not run
     - not run
     - 38,387
     - 617,241
   * - R003
     - b2ed73d
     - mapocho_atvd, 3,300 x 2,109 um
     - placement
     - +0.327
     - 0
     - not run
     - not run
     - not run
     - 22,586
     - 407,033
   * - R004
     - ed5e207
     - atvd_channel, 783 x 1,702 um
     - GDS, whole sign-off
     - +0.433
     - 0
     - +0.057
     - none
     - 0
     - 40,011
     - 639,175
   * - R004
     - ed5e207
     - mapocho_atvd, 3,300 x 2,109 um
     - GDS, first sign-off
     - -30.4 (shift)
     - not recorded
     - not recorded
     - none
     - 0
     - 26,821
     - 465,346
   * - R005
     - 7692392
     - atvd_channel, 783 x 1,714 um
     - GDS, SIGNOFF PASS
     - +0.398
     - 0
     - +0.150
     - none
     - 0
     - 40,830
     - 644,437
   * - R005
     - 7692392
     - mapocho_atvd, 3,300 x 2,121 um
     - GDS, SIGNOFF PASS
     - +0.616
     - 0
     - +0.084
     - none
     - 0
     - 28,437
     - 475,783

Records: R001 (first synthesis and DENSE_TAPS), R002 and R003 (first
placements and the partition outline), R004 (first routing and sign-off
runs, and the fix of each miss), R005 (whole sign-off of both levels at RTL
freeze). R004 and R005 timing is sign-off's, after extraction.
