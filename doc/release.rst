MAPOCHO-ATVD release notes
==========================

Release 1.0
-----------

Release 1.0 is the layout of both levels built from the release commit named
in the README, section "Release 1.0", by one ``make signoff`` from a clean
checkout with an empty build folder (run record R009). That run builds the
channel partition and the top from RTL to GDS, runs the sign-off command
whole at both levels, the partition first, and then every check of the
project's own. The README gives the verdicts and the figures of that run.

What chip integration receives
------------------------------

The views are build outputs and are never committed. ``make views`` writes
them from each level's final database into build/views/LEVEL, and ``make
signoff`` builds them too. Chip integration places ``mapocho_atvd``; the
partition's views are there for the top's own timing and for review.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/views/LEVEL
     - Contents
   * - layout
     - ``LEVEL.gds``
     - the level with its standard cells, SRAMs and (at the top) the four
       partitions merged in
   * - abstract
     - ``LEVEL.lef``
     - outline, signal pins with their layers, supply pins, obstructions
   * - timing
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
       ``LEVEL_fast_1p32V_m40C.lib``
     - one timing model a corner, each written in a session of its own; the
       top's holds the partitions' timing
   * - netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - the final netlist without and with supply pins
   * - parasitics
     - ``LEVEL_CORNER.spef``
     - the router's extraction with the kit's rules, capacitance scaled as
       sign-off's RC corners (1.12 slow, 0.88 fast)
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the functional and shift modes as sign-off reads them

``make views`` ends with ``scripts/check_views.py``, which holds the views
against each other and the layout (pins, order, layers, directions, corners,
SPEF nets and the reading of each SDC on the netlist). The integration notes
(doc/integration.rst) give the outline, pins, supply connection, clocks,
port budgets, resets and scan for the chip team, with their measured figures
generated from the release run.

Rebuilding
----------

Every result rebuilds from the committed files with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It needs the sign-off command and the tools named in tools/README.rst, and
takes about an hour and a half on 15 cores. The layout is the same at the
same thread count. ``make final`` builds both levels to GDS alone (about six
minutes), and ``make views`` the views from it.

Known limits
------------

- Estimated wire capacitance is within 10% of extraction for about a third
  of the nets over 100 um, against the 90% asked (signoff/pending). Three
  attempts at per-layer figures reached about half (run records R006 to
  R008); one capacitance a layer cannot follow each net's coupling.
- The VSB filter's -3 dB video bandwidth is 2.9 MHz (525) and 3.8 MHz (625),
  the price of rejecting the sound carrier with 17 taps (design review
  DR-18, DR-24). The colour subcarrier is attenuated by about 10 to 12 dB.
- The AGC settles 11% (525) and 6% (625) below its target sync depth on the
  filter's ringing (DR-23). Firmware that needs absolute levels scales by the
  settled depth.
- ``PEAK_GUARD`` must be 8 or more, or the main correlation peak's side lobes
  enter the peak table (DR-25).
- Very strong echoes in the vertical interval can break the line count
  (DR-26), and the filter passes the adjacent channels' picture carriers at
  about -16 dB, which the channelizer must reject (DR-27).
- Power and IR drop are figures of the typical corner alone, and the SRAMs'
  fast timing views are characterized at -55 C where the cells' are at
  -40 C, so those figures are estimates. The top's own timing treats each
  partition by its timing view; the flat timing across both levels is the
  project's own check, on sign-off's extraction.
- The hand-off SPEF is the router's extraction, which reads about 8% more
  capacitance per net than sign-off's extraction on the same rules.
