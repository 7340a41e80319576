R002 and R003: first placements and the partition outline
=========================================================

The floorplan check was first run on a trial netlist of the partition. It
failed on the SRAM orientation: the macros' pins lie on their bottom edge,
so R90 put 406 of 488 pin shapes on the east side, against the partition's
edge. With R270 the pins face west into the logic and the check passes::

    FAIL  pins face west u_delay.u_macro east {'north': 12, 'south': 12, 'east': 406, 'west': 58}
    PASS  pins face west u_equalizer.u_delay_line.u_macro west {'north': 12, 'south': 12, 'east': 22, 'west': 442}

The real partition at 16 taps (R002, commit b408373) placed with WNS
+0.560 ns and no negative slack. Its 616,696 um2 of standard cells filled
65.2% of the planned 783 x 1,635 um outline. At 62% they need 994,700 um2
beside the SRAMs, so the outline became 783 x 1,702 um (rows come in steps
of 3.78 um) and the top grew to 3,300 x 2,109 um, 6.96 mm2, with its north
strip cut from 66 to 63 rows (R003, commit b2ed73d).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS (ns)
     - Worst path
   * - atvd_channel (R002)
     - 783 x 1,635
     - 65.2%
     - +0.560
     - equalizer stage counter to accumulator
   * - atvd_channel (R003)
     - 783 x 1,702
     - 62.0%
     - +0.713
     - equalizer and VSB multipliers
   * - mapocho_atvd (R003)
     - 3,300 x 2,109
     - north strip 62%
     - +0.327
     - lockup latch to a reference word register, then correlator lane adders

The top's floorplan check passes: partitions in a row with 34.9 um
channels and no cells in them, the south strip holding only the 288 port
registers and their repeaters, the three pin groups in bit-interleaved
order around the clock pin, ten scan chains traced with the lockup latch
in chain 9 at position 92 of 1,845. A global-route probe of the top found
a few gcell edges over the adjusted capacity, the worst (105 to 109%)
over the profile SRAMs. The stream crossings between the partitions and
the port registers had 1.8 to 4.1 ns of slack.

Not run yet: clock tree, hold repair, routing, extraction. Shift-mode hold
is -0.215 ns (partition) and -0.288 ns (top) before the clock tree, left to
the tree stage's hold repair. The partition's abstract for the top is
written from the placed database, so its clock latency is zero.
