MAPOCHO-ATVD release notes
==========================

Release 2.4
-----------

Release 2.4 is a full build of both levels from RTL that carries release
2.3's AGC fix (design review DR-30) in the RTL, the model and the bench. The
tip window sums the scaled sample before its limit at 0, as in release 2.3,
and a build from RTL times that path as one cycle, so release 2.3's
two-cycle exception is gone. The channel bench's tip sum phases run in every
bench run, and ``make agc-faults`` shows the bench failing on four faults of
that datapath and on release 2.2's unit.

Three layout changes come with it. The partition's two spare blocks beside
the AGC hold about half of DR-30's fix each and stand side by side, since
that fix no longer needs them and the folded RTL needs their room (the plan,
"Spare cells", and DR-53 to DR-59). The partition's clock tree aims its
leaves at 0.125 ns of slew, which ends a swing of up to 240 buffers from one
placement to the next (R025). The top's ``scan_en`` reaches the partitions
through a branch of its own, which brought the top's extracted setup WNS
back within 150 ps of its estimate (R024). The AGC settling check gained the
echo cases of DR-29, and with them firmware's hold threshold for echoes
moved from 1/64 to 1/128 of the main path ("MAPOCHO-ATVD interface", section
"AGC control"). Outline, floorplan, pin order, supply grid, chains and port
budgets are release 2.2's.

Release 2.3
-----------

Release 2.3 fixes design review DR-30 as a metal-only ECO on the release 2.2
partition: the AGC's tip window sums the scaled sample before its limit at 0,
held to -2,048 to 4,095, so noise on the sync tip no longer lifts the loop's
gain (the plan, "AGC and clamp"). Every RTL, model and bench change is a
patch (``eco/noise.patch`` in its tree, d7b5ad5) that make applied to a copy
of the sources, and rtl/ stayed release 2.2's.

The fix is built from the partition's spare cells alone and changes wires
and vias only: no cell is added, removed, moved or resized, and the masks
that change are Via1 to Metal5 (R022). The paths from the clamp and the
product into the tip sum are two-cycle paths, with an assertion in the RTL
and a written reason (``eco/noise.sdc`` in its tree). The top's own layout is release
2.2's, byte for byte; its GDS holds the ECO partition, and its timing reads
the ECO partition's views. Chip integration receives the same outline, pins,
pin order, supply pins, port budgets and scan chains as for release 2.2.

Release 2.2
-----------

Release 2.2 is release 2.1's RTL with spare cells in both levels' base
layers (the plan, "Spare cells"): two dense blocks beside the AGC that each
hold DR-30's fix by kind, a grid of 8 clusters over the rest of the
partition and 10 in the top's north strip. The spare flops are on the scan
chains, so each partition's chains grew by six flops and the top's by five
(section "Scan" of the integration notes). The top's clock now reaches the
partitions through the clock stage's own buffers along the south strip
(R019), and the top bounds the route of ``scan_en`` to the partitions, which
their timing views do not time (R020). The bench gained the cases that the
held bench of release 2.1 lacked (DR-33, DR-37, DR-39). Outline, floorplan,
pin order, supply grid and port budgets are release 2.1's.

Release 2.1
-----------

Release 2.1 is the power release: the same function, timing, outline and
floorplan as release 2.0, at lower power on the workload. It is a full
build of both levels from RTL. The testbench and its cases are release
2.0's, held unchanged, and so are the model and the bench runs.

Run R015 broke release 2.0's power down by unit, class and register group.
About 2,660 of the partition's 5,017 flops loaded once a sample or less but
saw every clock edge, and drew 17.3 mW of its 36.7 mW with their clock
leaves. The RTL now clocks most of them through gates (the plan, "Clock
gating"): the resampler's FIFO entries, the VSB filter's delay lines, the
line loop, the mixer, sync and AGC stages, the SRAM wrappers' read data and
the equalizer's line-rate registers in each partition, and the register
port and bus, interrupt masks and peak guards at the top. A gated block
keeps its own load condition, and each gate opens on the OR of every term
that loads its registers. The review of that change added DR-33 to DR-36 to
the design review, the mutant draws DR-37 and DR-38, and the review of the
FIFO entries, which keep no hold mux behind their exact gates, DR-39 and
DR-40. The reset synchronizer of a raw reset pin now bypasses through the
library mux ``u_bypass``, since synthesis had once mapped that bypass to
gates through which the raw reset reached the whole domain (R017).

The flow changes in three places (R016): the partition's leaf clusters may
be 100 um across (60 before), the top's south strip uses buf_2 delay stages
and buf_4 leaves (buf_8 before), and the flat timing check gives the
partition's bound on its reset assertion from the top's pin as well. Each
partition's timing view is still written in a session of its own for each
corner. The power goals stand in the configurations (31.2 mW for the
partition, 134.2 mW for the top), and the open items moved to tb/pending,
where the locked list of the held bench stands. The README gives the release
run's verdicts and figures: both levels SIGNOFF PASS in run R018, at
26.24 mW and 114.42 mW on the workload (36.73 and 158.00 mW in release 2.0).

Release 2.0
-----------

Release 2.0 is a full build of both levels from RTL. Its RTL, model and
benches hold the AGC change of release 1.1 (design review DR-23, DR-28 and
DR-31) and the fix of DR-32, so that every field of an ``AGC_CTRL`` write
lands between the same two samples (the plan, "AGC and clamp", register
writes). The flow changes in three places, each from a run record:

- the estimate figures in force are fitted to this flow's own layouts, per
  layer for the global route and for ``set_wire_rc`` apart (R012);
- the top's south strip is clocked in four sections fed at the partitions'
  clock pins, the partitions' pins are evened out after legalisation, and the
  strip aims at the mean of all registers of both levels (R013);
- the top's reset nets are built as trees before repair, every net over 1 mm
  (600 um from a partition output) gets a buffer at its driver, and the
  partitions' antenna diodes on the south side stay in the south strip
  (R013).

The outline, floorplan, pin order, supply grid, scan chains and locked
limits are those of release 1.0. The release run is record R014, and the
README gives its verdicts and figures.

Release 1.1
-----------

Release 1.1 changes the AGC's sync-tip measurement in every channel
partition (design review DR-23, and DR-28 and DR-31 found in the review of
that change). The AGC took the line minimum for the sync tip, which behind
the VSB filter is the filter's ringing, so the loop settled 11% (525) and 6%
(625) low. It now takes the mean of samples 64 to 95 of the sync pulse, when
all of them lie below the slicer level, and the back porch over samples 192
to 223 (the plan, section "AGC and clamp").

The change was made as a functional ECO on the release 1.0 databases, in
commit 5ae11f6. There the frozen RTL, flow and stamps stayed as they were,
and ``make`` still built the release 1.0 layouts bit for bit. The RTL, model
and bench changes were a patch, eco/agc.patch, that make applied to a copy,
and the ECO a scripted stage on a copy of the partition's routed database
(eco/); release 2.0 has neither, since it builds the change from RTL. The top's own
layout is release 1.0's, unchanged; its merged GDS holds the ECO partition.
Both ECO levels had sign-off configurations of their own
(signoff/atvd_channel_agc.toml, signoff/mapocho_atvd_agc.toml), with the
locked limits, a ``[frozen]`` table against the release database and goals
on the ECO's size. The release run of 1.1 is run record R011, and the ECO's
own record is R010.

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

Every result of release 2.4 rebuilds from the committed files with one
command from a clean checkout of the release commit with an empty build
folder::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It builds both levels to GDS and their views, runs the sign-off command on
both levels and every own check. It needs the sign-off command and the
tools named in tools/README.rst (R026 gives the time). The layout is the
same at the same thread count. ``make final`` builds both levels to GDS
alone (about ten minutes), and ``make views`` the views from it.

The earlier releases rebuild from their own commits with the same command:
release 2.3 from d7b5ad5 (the release 2.2 base and its metal-only ECO, which
also needs Z3 and ``patch``), 2.2 from 13e889e, 2.1 from d71622b and 2.0
from ade25ac. Release 1.0 from a clean checkout of 062e23b with ``make
signoff``. Release 1.1 from a clean checkout of 5ae11f6 with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` run serially, as in R011 (its ECO make
rules break under ``make -j``, which a9781b6 fixes and which differs from it
only there); that run also needs Z3 and ``patch``.

Known limits
------------

- Estimated wire capacitance is within 10% of extraction for about half of
  the nets over 100 um, against the 90% asked (tb/pending). In releases 2.2
  and 2.3 the top's extracted setup WNS also fell 152 ps below the post-CTS
  estimate against at most 150 ps, which release 2.4 mends (R024). Four
  attempts reached about half (run records R006 to R008 and R012); one
  capacitance a layer cannot follow each net's coupling, and a wider
  spacing on long nets raised the partition by about five points but does
  not route at the top.
- The VSB filter's -3 dB video bandwidth is 2.9 MHz (525) and 3.8 MHz (625),
  the price of rejecting the sound carrier with 17 taps (design review
  DR-18, DR-24). The colour subcarrier is attenuated by about 10 to 12 dB.
- Release 1.0 only: the AGC settles 11% (525) and 6% (625) below its target
  sync depth on the filter's ringing (DR-23). Releases 1.1 and 2.0 settle
  within 0.8% of it.
- Echoes of about 65 to 230 samples at -16 dB move the settled gain from
  10.5% below to 15.5% above the preset for the echo, and just under 1/64
  of the main path by up to 1.8% (DR-29). Firmware holds the loop from 1/128
  on, but the GCR's own correlation side lobes reach about 3% at those lags,
  so the rule cannot yet tell a weak echo from them. Up to release 2.2 noise
  of 40 codes rms and more lifts the gain by 2% and more (DR-30, fixed in
  release 2.3), and firmware holds the loop then ("MAPOCHO-ATVD interface",
  section "AGC control"). After a signal 2.3 dB or more above the preset,
  the loop takes up to 200 lines to return (DR-28). Release 1.1 only: a
  write that turns the loop on within a few cycles of an update can use the
  line before the write (DR-32, fixed in release 2.0).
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
- Metal-only fixes can use the spares of release 2.2 only within reach of
  their blocks and clusters. A fix of a south-strip port register would need
  wires of about 1.8 mm, and no spare flop is on ``clk_reg`` (DR-42).
