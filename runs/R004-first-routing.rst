R004: first clock trees, routing and sign-off runs
==================================================

Both levels went from placement to GDS for the first time, through the new
stages cts, groute, route and eco. The partition's first whole sign-off run
passed every check but record, and the top's first run found six kinds of
miss. This record follows each one to its cause and fix. Commits: b172c7e
(first routing) to 7692392 (last fix). Timing is sign-off's at the slow
corner unless it says otherwise.

Partition routing
-----------------

The first detailed route ended with 742 router violations, all Metal5
spacing on VDD and VSS at the same places in every 52.92 um of height::

    violation type: Metal Spacing
        srcs: net:VSS
        bbox = (13.3550, 7.8700) - (15.2850, 8.0600) on Layer Metal5

The Metal5 straps sat 1.2 um from the row edge, so the via stacks from the
Metal1 rails to TopMetal1 put their Metal5 pads 0.19 um from the strap of
the other net. Centred on the middle of a row (offset 1.89 um) the straps
leave those pads 0.88 um, and the route has had no violation since.

Resets
------

The gate that makes a retiming register follow a low input at once (review
row DR-19) was first placed in every synchronizer. That cost three runs:

- At the top, the ``clk_core`` synchronizer stood in the north strip, where
  its loads pulled it, and its release reached the partitions' reset pins
  on their south edges 0.68 ns late. It now joins the south strip.
- One retiming register for both strips gave a reset tree that missed
  recovery by up to 5 ns after global routing. The south strip's port
  registers got a retiming register of their own.
- The partition's timing view gave ``rst_core_n`` a setup time of 5.7 ns,
  because the view's writer drops exceptions with ``-through`` or ``-to``.
  The gate is now a library cell with a fixed name, and the view's
  constraints disable its arc.
- The first top sign-off counted 1,425 unlisted crossings: through the gate
  the raw reset pin reached every register. The synchronizers of the two
  raw reset pins went back to the plain form, and only the retiming
  registers keep the gate.

First top sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - First run (ed5e207)
     - Cause
     - Fix
     - After (7692392, trial runs)
   * - structure
     - scan_lockup_9_1 not listed
     - the lockup latch of chain 9
     - listed under allow, with its reason
     - pass
   * - crossings
     - 1,425 unlisted
     - raw reset through the gate; handshake entries missing
     - plain synchronizers on the pins; crossing entries with schemes
     - pass
   * - antenna
     - 1 net, ratio 493 at a partition input
     - a net across a partition's edge, whose abstract has no antenna values
     - diodes beside partition pins were already in; the ECO round, which now always runs, repairs antennas on the nets it routes again (the one net was not traced further)
     - pass
   * - electrical
     - 239 SCE pins over slew, partition outputs at 391 fF of 300
     - scan_en left unbuffered; port buffers sized for 20 fF
     - scan_en buffered at every stage, margins of 10% and 20%, partition outputs sized for 400 fF
     - pass
   * - slack
     - shift setup -30.4 ns, scan_en to SCE
     - a scan_en tree of about 30 buffers in a chain
     - the layout flow times scan_en over two cycles from 1 ns outside
     - pass, setup +0.62 ns, hold +0.08 ns
   * - clocks
     - port skew 0.685 ns (limit 0.5)
     - the tree builder spent skew on timing
     - no skew on purpose at the top, bound 0.2 ns
     - pass, 0.40 ns

Two margins came from these runs too. The route stage now aims 0.25 ns of
setup and 0.12 ns of hold beyond the flow's nominal extraction, because
sign-off's slow corner read a register-port net 0.42 ns worse and its fast
corner a partition output 0.11 ns worse in hold.

Noted and left
--------------

The clock tree's port skew moved between 0.40 and 0.72 ns from one layout
to the next before these fixes, so it is the figure to watch after any
change. Repair still builds the scan_en net as a chain of buffers at
placement, which the later stages shorten; its shift-mode slack is the
other figure to watch.
