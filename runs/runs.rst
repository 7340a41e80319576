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
   * - R006
     - b9f54a2, ch_vsb.sv of 89d7e93
     - atvd_channel, fitted figures
     - GDS, route stage extracted
     - +0.395
     - 0
     - +0.145
     - not recorded
     - 0
     - 40,801
     - 650,036
   * - R006
     - b9f54a2, ch_vsb.sv of 89d7e93
     - mapocho_atvd, fitted figures
     - GDS, route stage extracted
     - -0.214
     - -2.251
     - +0.121
     - not recorded
     - 0
     - 28,565
     - 478,602
   * - R007
     - b9f54a2, ch_vsb.sv of 89d7e93
     - atvd_channel, figures from the rules
     - GDS, route stage extracted
     - +0.353
     - 0
     - +0.143
     - not recorded
     - 0
     - 40,751
     - 645,527
   * - R007
     - b9f54a2, ch_vsb.sv of 89d7e93
     - mapocho_atvd, figures from the rules
     - GDS, route stage extracted
     - +0.692
     - 0
     - +0.125
     - not recorded
     - 0
     - 28,072
     - 474,304
   * - R008
     - b9f54a2, ch_vsb.sv of 89d7e93
     - atvd_channel, routed figures
     - GDS, route stage extracted
     - +0.393
     - 0
     - +0.143
     - not recorded
     - 0
     - 40,832
     - 645,438
   * - R008
     - b9f54a2, ch_vsb.sv of 89d7e93
     - mapocho_atvd, routed figures
     - GDS, route stage extracted
     - +0.520
     - 0
     - +0.120
     - not recorded
     - 0
     - 27,487
     - 477,487
   * - R008
     - 7f4a73d
     - atvd_channel, routed figures
     - GDS, route stage extracted
     - +0.309
     - 0
     - +0.145
     - none
     - 0
     - 40,972
     - 648,040
   * - R008
     - 7f4a73d
     - mapocho_atvd, routed figures
     - GDS, route stage extracted
     - +0.061
     - 0
     - +0.120
     - 1 gcell edge after repair
     - 0
     - 28,414
     - 477,661
   * - R009
     - 062e23b
     - atvd_channel, release 1.0
     - GDS, SIGNOFF PASS
     - +0.348
     - 0
     - +0.148
     - none
     - 0
     - 40,716
     - 644,489
   * - R009
     - 062e23b
     - mapocho_atvd, release 1.0
     - GDS, SIGNOFF PASS
     - +0.617
     - 0
     - +0.093
     - 1 gcell edge after repair
     - 0
     - 27,795
     - 473,020

   * - R010
     - 50f67b0 to 5ae11f6
     - atvd_channel, ECO trials
     - GDS (ECO stage), partition sign-off
     - +0.221 (first sign-off), +0.082 to +0.154 (flow)
     - 0
     - +0.128 (first sign-off), +0.062 to +0.118 (flow)
     - none
     - 0
     - 40,811 to 40,833
     - 645,602 to 645,810
   * - R011
     - 5ae11f6
     - atvd_channel and mapocho_atvd, release 1.0 rebuilt
     - GDS, SIGNOFF PASS
     - +0.348, +0.617
     - 0
     - +0.148, +0.093
     - as R009
     - 0
     - 40,716, 27,795
     - 644,489, 473,020
   * - R011
     - 5ae11f6
     - atvd_channel_agc, release 1.1
     - GDS, SIGNOFF PASS
     - +0.196
     - 0
     - +0.095
     - none
     - 0
     - 40,830
     - 645,810
   * - R011
     - 5ae11f6
     - mapocho_atvd_agc, release 1.1
     - GDS, SIGNOFF OPEN (tool rows alone)
     - +0.617
     - 0
     - +0.093
     - as R009 (unchanged)
     - 0
     - 27,795
     - 473,020
   * - R012
     - 3d04254
     - atvd_channel, platform's figures
     - GDS (flow)
     - +0.321
     - 0
     - +0.134
     - none
     - 0
     - 40,991
     - 647,224
   * - R012
     - 3d04254
     - mapocho_atvd, platform's figures
     - GDS (flow)
     - +0.660
     - 0
     - +0.131
     - none
     - 0
     - 28,294
     - 463,450
   * - R012
     - 8ac2cee
     - atvd_channel, fitted figures
     - GDS (flow)
     - +0.312
     - 0
     - +0.137
     - none
     - 0
     - 41,021
     - 649,045
   * - R012
     - 8ac2cee
     - mapocho_atvd, fitted figures
     - GDS (flow)
     - +0.770
     - 0
     - +0.119
     - none
     - 0
     - 27,614
     - 457,401
   * - R012
     - 3d04254 and a spacing rule
     - atvd_channel, twice the spacing from 80 um
     - GDS (flow)
     - +0.143
     - 0
     - +0.008
     - none
     - 0
     - 40,246
     - not recorded
   * - R012
     - 3d04254 and a spacing rule
     - mapocho_atvd, twice the spacing from 80 um
     - detailed route, stopped (195,871 violations after the first pass)
     - not run
     - not run
     - not run
     - none
     - not run
     - not run
     - not run
   * - R013
     - dff59bb
     - mapocho_atvd, release 1.0 flow on the 2.0 RTL
     - GDS (flow)
     - +0.802 (route stage -0.826)
     - 0
     - +0.031
     - none
     - 0
     - 28,429
     - not recorded
   * - R013
     - 1b956df
     - mapocho_atvd, strip sections, reset trees, diodes in the strip
     - GDS (flow), sign-off slack, electrical and clocks
     - +0.581 (sign-off)
     - 0
     - +0.138 (sign-off)
     - none
     - 0
     - not recorded
     - not recorded
   * - R014
     - ade25ac
     - atvd_channel, release 2.0
     - GDS, SIGNOFF PASS
     - +0.329
     - 0
     - +0.149
     - none
     - 0
     - 41,021
     - 649,045
   * - R014
     - ade25ac
     - mapocho_atvd, release 2.0
     - GDS, SIGNOFF PASS
     - +0.581
     - 0
     - +0.138
     - none
     - 0
     - 26,830
     - 452,676
   * - R016
     - 424ff54 on 8d0cbe1
     - atvd_channel, gated RTL, trial
     - GDS (flow's ECO stage)
     - +0.326
     - 0
     - +0.135
     - none
     - 0
     - 40,939
     - 651,732
   * - R016
     - 424ff54 on 8d0cbe1, strip buf_2 and buf_4
     - mapocho_atvd, gated RTL, trial
     - GDS (flow's ECO stage)
     - +0.647
     - 0
     - +0.142
     - none
     - 0
     - 27,532
     - 462,411
   * - R017
     - 47f0a99
     - atvd_channel, release 2.1 development run
     - GDS, SIGNOFF FAIL (record only)
     - +0.365
     - 0
     - +0.145
     - none
     - 0
     - 40,936
     - 651,732
   * - R017
     - 47f0a99
     - mapocho_atvd, release 2.1 development run
     - GDS, SIGNOFF FAIL (crossings, levels, record)
     - +0.742
     - 0
     - +0.149
     - none
     - 0
     - 27,526
     - 462,411
   * - R018
     - d71622b
     - atvd_channel, release 2.1
     - GDS, SIGNOFF PASS
     - +0.326
     - 0
     - +0.144
     - none
     - 0
     - 39,643
     - 639,576
   * - R018
     - d71622b
     - mapocho_atvd, release 2.1
     - GDS, SIGNOFF PASS
     - +0.648
     - 0
     - +0.152
     - none
     - 0
     - 27,954
     - 469,099
   * - R019
     - 21d97e5
     - mapocho_atvd, top clock trial
     - GDS, flow's ECO stage
     - +0.374 (top alone)
     - 0
     - +0.144
     - none
     - 0
     - not recorded
     - not recorded
   * - R020
     - 26fb052
     - atvd_channel, release 2.2 first run
     - GDS, SIGNOFF PASS
     - +0.332
     - 0
     - +0.139
     - none
     - 0
     - 40,986
     - 649,105
   * - R020
     - 26fb052
     - mapocho_atvd, release 2.2 first run
     - GDS, SIGNOFF PASS; flat shift setup -0.339
     - +0.649
     - 0
     - +0.133
     - none
     - 0
     - 28,648
     - 468,641
   * - R021
     - 13e889e
     - atvd_channel, release 2.2
     - GDS, SIGNOFF PASS
     - +0.332
     - 0
     - +0.139
     - none
     - 0
     - 40,986
     - 649,105
   * - R021
     - 13e889e
     - mapocho_atvd, release 2.2
     - GDS, SIGNOFF PASS
     - +0.529
     - 0
     - +0.135
     - none
     - 0
     - 29,132
     - 471,238
   * - R022
     - 86a452a
     - atvd_channel, ECO trials (three attempts)
     - GDS, sign-off's checks in parts
     - -3.192, +0.252, +0.332
     - -30.434, 0, 0
     - +0.139
     - none
     - 0
     - 40,986
     - 649,105
   * - R023
     - d7b5ad5
     - atvd_channel_noise, release 2.3
     - GDS, SIGNOFF PASS
     - +0.332
     - 0
     - +0.139
     - none
     - 0
     - 40,986
     - 649,105
   * - R023
     - d7b5ad5
     - mapocho_atvd_noise, release 2.3
     - GDS, SIGNOFF PASS
     - +0.529
     - 0
     - +0.135
     - none
     - 0
     - 29,132
     - 471,238
   * - R024
     - 2806e67
     - mapocho_atvd, scan_en branch to the partitions
     - GDS, sign-off's slack and electrical checks
     - +0.787 (route +0.262)
     - 0
     - +0.121
     - none
     - 0
     - 28,458
     - 465,582
   * - R025
     - 37da9ad
     - atvd_channel, halved AGC blocks and leaf slew aim
     - GDS, SIGNOFF FAIL on record alone
     - +0.320
     - 0
     - +0.132
     - none
     - 0
     - 40,794
     - 649,528
   * - R026
     - d379951
     - atvd_channel, release 2.4
     - GDS, SIGNOFF PASS
     - +0.314
     - 0
     - +0.144
     - none
     - 0
     - 40,689
     - 647,772
   * - R026
     - d379951
     - mapocho_atvd, release 2.4
     - GDS, SIGNOFF PASS
     - +0.679
     - 0
     - +0.144
     - none
     - 0
     - 28,161
     - 463,062
   * - R028
     - 25db7e1
     - atvd_channel, release 3.0 development build
     - GDS
     - +0.272
     - 0
     - +0.135
     - none
     - 0
     - 36,055
     - 561,212
   * - R028
     - 25db7e1
     - mapocho_atvd, release 3.0 development build
     - GDS
     - +0.879
     - 0
     - +0.091
     - none
     - 0
     - 27,685
     - 467,740
   * - R029
     - 39307aa
     - atvd_channel, release 3.0
     - GDS, SIGNOFF PASS
     - +0.333
     - 0
     - +0.142
     - none
     - 0
     - 35,942
     - 561,212
   * - R029
     - 39307aa
     - mapocho_atvd, release 3.0
     - GDS, SIGNOFF PASS
     - +0.748
     - 0
     - +0.148
     - none
     - 0
     - 28,445
     - 467,740
   * - R030
     - 6b4a5b5
     - atvd_channel, release 3.0's RTL at 7.142 ns, high effort
     - GDS (ECO stage)
     - +0.233
     - 0
     - +0.139
     - none
     - 0
     - 35,846
     - 565,071
   * - R030
     - 6b4a5b5
     - mapocho_atvd, release 3.0's RTL at 7.142 ns, high effort
     - GDS (ECO stage)
     - +0.742
     - 0
     - +0.107
     - none
     - 0
     - 28,221
     - 465,980
   * - R031
     - e53c0cc
     - atvd_channel, 4.0's RTL, outline 760.38 x 1,583 um
     - GDS (ECO stage)
     - +0.359
     - 0
     - +0.142
     - none
     - 0
     - 35,441
     - 561,889
   * - R031
     - e53c0cc
     - mapocho_atvd, 4.0's RTL
     - GDS (ECO stage)
     - +0.443
     - 0
     - +0.119
     - none
     - 0
     - 27,457
     - 462,677
   * - R032
     - bc93fdc
     - atvd_channel, first release run of 4.0
     - GDS, SIGNOFF PASS
     - +0.397
     - 0
     - +0.150
     - none
     - 0
     - 35,438
     - 561,889
   * - R032
     - bc93fdc
     - mapocho_atvd, first release run of 4.0
     - GDS, SIGNOFF PASS; one own check failed
     - +0.603
     - 0
     - +0.135
     - none
     - 0
     - 27,451
     - 462,677
   * - R033
     - 8e86598
     - atvd_channel, release 4.0
     - GDS, SIGNOFF PASS
     - +0.397
     - 0
     - +0.150
     - none
     - 0
     - 35,438
     - 561,889
   * - R033
     - 8e86598
     - mapocho_atvd, release 4.0
     - GDS, SIGNOFF PASS
     - +0.603
     - 0
     - +0.135
     - none
     - 0
     - 27,451
     - 462,677
   * - R034
     - f0e5177
     - atvd_channel, 4.1's RTL, duty-cycle allowance in
     - GDS (ECO stage)
     - +0.404
     - 0
     - +0.138
     - none
     - 0
     - 35,296
     - 558,565
   * - R034
     - f0e5177
     - mapocho_atvd, 4.1's RTL, duty-cycle allowance in
     - GDS (ECO stage)
     - +0.494
     - 0
     - +0.098
     - none
     - 0
     - 28,235
     - 466,747
   * - R035
     - a088efa
     - atvd_channel, release 4.1
     - GDS, SIGNOFF PASS
     - +0.425
     - 0
     - +0.148
     - none
     - 0
     - 35,296
     - 558,565
   * - R035
     - a088efa
     - mapocho_atvd, release 4.1
     - GDS, SIGNOFF PASS
     - +0.787
     - 0
     - +0.137
     - none
     - 0
     - 28,235
     - 466,747
   * - R036
     - ae7d79f
     - atvd_channel, line loop and GCR mended
     - GDS (ECO stage)
     - +0.352
     - 0
     - +0.135
     - none
     - 0
     - 36,198
     - 571,569
   * - R036
     - ae7d79f
     - mapocho_atvd, same RTL; place WNS -0.409 (chain 8's end)
     - GDS (ECO stage)
     - +0.812
     - 0
     - +0.142
     - none
     - 0
     - 27,105
     - 456,726
   * - R036
     - 744f060
     - mapocho_atvd, chain 8 at its port's side, ECO target 0.45 ns
     - GDS (ECO stage); sign-off slack check +0.482
     - +0.563
     - 0
     - +0.138
     - none
     - 0
     - 28,098
     - 467,308
   * - R037
     - 7b83327
     - atvd_channel, release 4.2
     - GDS, SIGNOFF PASS
     - +0.356
     - 0
     - +0.146
     - none
     - 0
     - 36,198
     - 571,569
   * - R037
     - 7b83327
     - mapocho_atvd, release 4.2
     - GDS, SIGNOFF PASS
     - +0.482
     - 0
     - +0.160
     - none
     - 0
     - 28,098
     - 467,308
   * - R038
     - 89f7761
     - atvd_channel, outline 771.42 x 1,583 um (62%), placed 61.81%
     - GDS (ECO stage)
     - +0.344
     - 0
     - +0.145
     - none
     - 0
     - 36,273
     - 572,870
   * - R038
     - 89f7761
     - mapocho_atvd, 17.70 um channels
     - GDS (ECO stage)
     - +0.652
     - 0
     - +0.135
     - none
     - 0
     - 27,932
     - 466,352
   * - R039
     - 3018843
     - atvd_channel, release 4.3
     - GDS, SIGNOFF PASS
     - +0.213 (shift; functional +0.362)
     - 0
     - +0.152
     - none
     - 0
     - 36,273
     - 572,870
   * - R039
     - 3018843
     - mapocho_atvd, release 4.3
     - GDS, SIGNOFF PASS
     - +0.724
     - 0
     - +0.141
     - none
     - 0
     - 27,932
     - 466,352

Records: R001 (first synthesis and DENSE_TAPS), R002 and R003 (first
placements and the partition outline), R004 (first routing and sign-off
runs, and the fix of each miss), R005 (whole sign-off of both levels at RTL
freeze), R006 to R008 (the correlation of estimates and extraction, and
three attempts at the estimate figures), R009 (release 1.0: make signoff
from a clean checkout, both levels SIGNOFF PASS), R010 (the first runs of the
AGC's ECO and the fixes they led to), R011 (release 1.1: make signoff from
a clean checkout, release 1.0 rebuilt the same and the ECO pair signed
off), R012 (release 2.0's estimate figures, and a spacing rule on long nets
that was not kept), R013 (the south strip's clock in sections, reset trees
and long nets) and R014 (release 2.0: make signoff from a clean
checkout), R015 (release 2.0's power by unit, class and register group)
and R016 (release 2.1's trial builds: clock gating, leaf clusters, the
south strip's buffers and the flat reset bound), R017 (release 2.1's first
whole sign-off: the reset bypass and the placed utilization) and R018
(release 2.1: make signoff from a clean checkout), R019 (the top's own clock
arrivals), R020 (the first release 2.2 run), R021 (release 2.2: make
signoff from a clean checkout), R022 (the metal-only ECO's attempts), R023
(release 2.3: make signoff from a clean checkout, the base and the ECO
pair), R024 (the top's setup WNS against its estimate, and the scan_en
branch), R025 (the partition's clock tree and the AGC's spare blocks) and
R026 (release 2.4: make signoff from a clean checkout), R027 (release 2.4's
area by unit and kind, and release 3.0's goal; an analysis of R026's
netlists, no run of its own), R028 (release 3.0's recovery steps, the
outline trials and the development build) and R029 (release 3.0: make
signoff from a clean checkout), R030 (the path study of release 3.0 at 130
and 140 MHz), R031 (the 140 MHz grade's RTL and flow steps), R032 (the
first release run of 4.0, one own check failed), R033 (release 4.0: make
signoff from a clean checkout), R034 (release 4.1's steps: the duty-cycle
allowance, the SRAM clock cell and access rule, the development build),
R035 (release 4.1: make signoff from a clean checkout), R036 (release 4.2's
steps: the line loop and GCR in the model, the development builds, the top's
chain 8 and ECO target, and the first release run's mutant miss) R037
(release 4.2: make signoff from a clean checkout), R038 (release 4.3's
steps: the partition outline sized again at 62%, its trials and the
development build) and R039 (release 4.3: make signoff from a clean
checkout). R004, R005, R009, R011, R014, R017, R018,
R020, R021, R023, R026, R029, R032, R033, R035, R037 and R039 timing is sign-off's, after extraction, and
so are the rows marked so. R006 to R008, R012, R013, R024, R025, R028, R030, R031, R034, R036 and R038
timing is the flow's own, after the flow's ECO stage; R012's rows and R013's
first row give the stage's setup and hold, and R013's first row the route
stage's setup in brackets.
