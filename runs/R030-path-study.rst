R030: path study for the 140 MHz grade
======================================

The 140 MHz grade clocks ``clk_core`` at 7.142 ns with every margin of the
130 MHz release held. Before any RTL change we took release 3.0 (39307aa)
through the flow at the new period and grouped the setup paths that fail or
come within 0.3 ns of their floor by unit and kind, at both levels and flat.
Release 3.0's own layout (R029) was studied the same way at 130 MHz, since
its flat setup margin fell to +0.211 ns without a traced cause.

How the tables were made
------------------------

``make path-study`` (scripts/path_table.tcl, level_paths.tcl,
path_study.py) times each level at the placement, clock tree and global
route stages on the stage's own estimate and after the ECO stage on the
flow's extraction, and the top with its four partitions flat on the flow's
extraction. Everything is at the slow corner in the functional mode with
the sign-off constraints (scan_en held at 0). The level tables count
against 0 ns, the flat table against the flat floor of +0.20 ns. A group is
the paths of one unit and kind, and its figures are the worst slack, the
median logic depth (cells after the launching register) and the mean
shares of cells, wires and clocks (launch less capture less the common
path's pessimism). The CSVs in R030-path-study/ are written by that target
(the 130 MHz one from R029's build with release 3.0's constraints).

The flow's extraction reads nominal RC. On release 3.0 it put the flat
worst path 0.071 ns above what sign-off's slow-corner extraction gave in
R029 (+0.282 against +0.211 ns), so a flat group needs about +0.27 ns here
to meet the floor at sign-off. The flat session leaves 1,810 drivers
without parasitics, on the flow's extraction as on sign-off's (R029's flat
check counts the same 1,810).

Release 3.0 at 130 MHz (R029's layout)
--------------------------------------

.. list-table:: Groups within 0.3 ns of the floor, R029 layout at 7.692 ns
   :header-rows: 1

   * - Where
     - Unit, kind
     - Paths
     - Worst (ns)
     - Depth
     - Cells / wires / clocks (ns)
   * - flat
     - VSB, register to register
     - 36
     - +0.282
     - 32
     - 6.60 / 0.03 / 0.12
   * - flat
     - line loop, register to register
     - 20
     - +0.366
     - 35
     - 6.63 / 0.02 / 0.02
   * - flat
     - mixer, equalizer, AGC, resampler
     - 52
     - +0.387 to +0.423
     - 30 to 34
     - 6.53 to 6.61 / 0.03 / 0.04 to 0.13
   * - partition
     - ports (register data and correlator address in)
     - 12
     - +0.272
     - 1
     - 0.65 / 0.01 / -
   * - partition
     - VSB, register to register
     - 1
     - +0.282
     - 32
     - 6.71 / 0.03 / 0.10

Both unexplained figures of release 3.0 come from one path. Its VSB unit
(commit a99a54d) decodes the four constant weights behind a three-bit set
and slot register and adds the slot's four products and the accumulator in
one cycle. The worst flat path runs from ``weight_set`` or an in-phase tap
through the weight decode, a 13 x 10 product and the four-product sum into
``accumulator``: 32 cells, 6.6 ns of cell delay and 30 ps of wire. Release
2.4's worst flat path was the line loop's ``rate_product`` at +0.378 ns,
which release 3.0 left at +0.366. On the partition alone the global-route
estimate's worst is a port path (+0.322 ns at the tree stage), while the
routed and extracted worst is this VSB path (+0.167 ns). Timing the same
path on the route stage's estimate and on its extraction gives +0.282 and
+0.167 ns: the extraction adds 87 ps of cell delay (about 3 ps a stage from
the higher pin-net capacitance of a dense product array), 6 ps of wire and
23 ps of clock. That is the 115 ps by which the partition's extracted WNS
fell below its estimate.

Release 3.0's RTL at 140 MHz
----------------------------

The first run synthesized without a clock, because the constraints'
shared file could not be read by synthesis (fixed in 7fbd5b3, which now
stops on a constraint line that fails). With the clock, medium effort
synthesized the partition 5,906 um2 larger than at 130 MHz and placed it
at 539,011 um2 (+5,372 on R029, 62.38% of the free area, outside the
floorplan window). High effort, which builds at medium too and keeps the
better, placed 534,290 um2 (+651, 61.84%) and the top at 411,865 um2
(-1,573), so the flow now synthesizes at high effort (6b4a5b5). The groups
below are from that build.

.. list-table:: Groups within 0.3 ns of the floor, release 3.0 RTL at 7.142 ns
   :header-rows: 1

   * - Where
     - Unit, kind
     - Paths
     - Worst (ns)
     - Depth
     - Cells / wires / clocks (ns)
   * - flat
     - VSB, register to register
     - 40
     - +0.276
     - 29
     - 6.09 / 0.03 / 0.10
   * - flat
     - equalizer, register to register
     - 36
     - +0.371
     - 28
     - 6.01 / 0.03 / 0.11
   * - flat
     - resampler, audio, line loop
     - 12
     - +0.417 to +0.498
     - 29 to 31
     - 5.97 to 6.05 / 0.02 / 0.03 to 0.12
   * - partition, routed
     - ports in (register bus, correlator address)
     - 63
     - +0.218
     - 1
     - 0.64 / 0.00 / -
   * - partition, routed
     - ports out (audio chain end to scan_out)
     - 1
     - +0.281
     - 4
     - 0.94 / 0.10 / -
   * - partition, routed
     - VSB, register to register
     - 2
     - +0.276
     - 30
     - 6.17 / 0.03 / 0.09
   * - top, clock tree stage
     - reset tree to the south strip (repaired at global route)
     - 4
     - -0.497
     - 27
     - 6.52 / 0.32 / 0.30
   * - top, placement
     - reset tree to the south strip
     - 4
     - +0.087
     - 16
     - 6.23 / 0.35 / -

Nothing else comes near its floor at either level or flat: no SRAM read
or write path (the reads have two cycles), no clock-gate enable (worst
+1.77 ns in the partition, +1.49 ns at the top), no boundary path between
the top and a partition, no crossing bound and no partition reset path.
The top's own logic ends at +0.742 ns after the ECO stage. Medium effort
left the same groups with the equalizer at +0.289 and the line loop at
+0.317 ns flat.

The near paths are all deep arithmetic inside one partition cycle, with
cells taking over 95% of the delay. Wires add 20 to 30 ps. The clocks cost
0.09 to 0.12 ns on the VSB and equalizer paths, because their launching
registers (``weight_slot``, ``stage``) sit behind clock gates, which the
tree builder's 0.15 ns bound allows.

Planned fixes
-------------

.. list-table::
   :header-rows: 1

   * - Group
     - Fix at the cause
     - Cost
   * - VSB product sum (flat +0.276, partition +0.276; release 3.0's fall)
     - A register on the four-product sum, so that the accumulator adds it
       one cycle later. The four cycles of a sample leave room: the
       accumulator still finishes before the next sample's first sum.
     - 25 registers (about 1,600 um2 as scan flops), video one cycle later out
       of the VSB (the interface leaves it free)
   * - Equalizer products (flat +0.371)
     - None in the RTL: after the VSB fix it is the worst flat group, about
       +0.30 ns at sign-off by the offset above
     - Sizing, in the placement repair
   * - Resampler, audio, line loop, AGC, mixer (flat +0.417 and above)
     - None
     - Sizing
   * - Partition ports (+0.218 in, +0.281 out)
     - The boundary budget's inside share derived again at 1.60 ns from
       these paths (constraints' clocks.tcl), outside share 5.5 ns
     - None
   * - Top reset tree to the south strip (clock tree stage only)
     - None: the global-route stage repairs it and it ends met
     - Repair buffers
   * - Partition area at medium effort (outside the floorplan window)
     - Synthesis at high effort
     - 36 s of synthesis
   * - SRAM reads at 140 MHz
     - No access in the cycle after a read, asserted in every simulation
       (a7a4d91); every bench run passed
     - None

The SRAM rule needs no RTL schedule change: every run of both benches at
7.142 ns passed with the widened assertion.
