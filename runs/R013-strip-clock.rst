R013: the south strip's clock and the top's long nets
=====================================================

Release 1.0 left the south strip's port registers on a subtree that the
tree builder built below one root, fed after the tree from the nearest
partition's clock net (R009). Its flat port-register skew was 435 ps at the
slow corner against 500, and trial builds moved the strip's spread between
0.18 and 0.41 ns. Release 2.0 redesigns that part of the top's clock, and
the long nets that broke the fitted estimate figures (R006, R008). Each
build below is both levels from RTL to GDS in a build folder of its own,
judged with flat timing on the flow's own extraction (the same netlists and
SPEF at every corner, so slow-corner figures are close to sign-off's and
the others are estimates); the release run (R014) has sign-off's.

What the first builds showed
----------------------------

On the release 2.0 RTL with the release 1.0 flow (commit dff59bb), the
strip's registers averaged
2.840 ns against a flat mean of 2.729 ns (+111 ps), spread over 354 ps, and
the worst port register lay 299 ps from the mean. Feeding the strip's root
one level higher in the tree brought the mean to -81 ps but left the spread
at 336 ps: the builder's subtree below the root is five to six buffers deep
with mixed sizes, and its registers differ by 0.26 ns within 400 um.

Two more causes came out of the builds that followed:

- The top's clock tree stands mostly in the north strip. Its root sits at the
  clock pin, and legalisation moves some of its buffers between the strips
  after the tree is built, because the south strip is a placement group of
  its own. In one build that put a branch through the north strip and back,
  and two partitions' clock pins came 0.5 ns before the other two
  (1.41 ns and 0.60 ns, the layout tool's estimate). The same tree read
  balanced before legalisation.
- Taken off the builder's reach altogether, the strip's registers left the
  builder with a tree in which channels 2 and 3 were 0.8 ns early, which it
  reported as balanced.

The design
----------

The builder still builds the whole tree with the strip below one root, as
before. Once the tree's cells are legal (a new stage hook after the tree
stage's legalisation), ``flow/mapocho_atvd/clock.tcl``:

1. takes the strip's registers off the builder's branch and removes that
   branch (about 350 buffers);
2. evens out the partitions' clock pins, each behind a chain of
   sg13g2_buf_8 stages sized to bring it nearest the latest pin;
3. clocks the strip in four sections, one below each partition, each a tree
   of leaves of at most 8 registers and parents of at most 4 in order along
   the edge, fed at that partition's clock pin through a chain of stages;
4. chooses each section's number of stages so that its mean arrival lands
   nearest the estimated mean of all registers of both levels plus 0.20 ns.
   That mean is the top's own registers and each partition pin's arrival
   plus the partition's mean register latency, which the partition's
   abstract stage now writes (``clock_mean_ns`` in abstract_slow.figures).

Arrivals are judged on the estimates that foretell extraction. The aim of
0.20 ns after the mean has two reasons, both from the builds: those estimates
read the strip's stages 0.07 to 0.15 ns slower than extraction did, which
left the strip that much early; and a strip register ahead of the mean loses
output hold at the fast corner, where both sides' derates act on some 1.3 ns
of clock (flat hold -0.035 ns on ``vid1_luma[4]`` with the strip 58 ps early
at the fast corner).

Reset nets and long nets
------------------------

The first build of the new clock, with the platform's figures, showed the
route stage of the top at -0.826 ns on ``u_core_reset.stage_q[2]`` to
``u_channel0/rst_core_n``: a mux2_1 driving 0.237 pF at a slew of 1.48 ns,
then a buf_1 driving 0.291 pF (1.82 ns). The synchronized resets are now
built as trees once the cells have places and before any repair
(``flow/lib/top_long_nets.tcl``): groups of at most 6 loads in order along
x, each below a buffer at its middle, up to one root beside the driver. The
top's retimed reset then took 248 buffers in 4 levels where repair had built
chains up to 18 deep. Every other net over 1 mm, or over 600 um from a
partition output, gets a buffer beside its driver (433 nets, 289 of them
partition outputs). A repair limit on wire length was tried first: 600 um
put repeaters on 646 nets and the route left shorts on TopMetal1, and 1 mm
left one short and 174 antenna faults after the route.

.. list-table:: Top level, flat timing on the flow's extraction (worst port register from the mean; strip mean from the mean, and its spread)
   :header-rows: 1

   * - Build
     - Slow
     - Typical
     - Fast
     - Top's route stage
   * - release 1.0 flow on the 2.0 RTL (dff59bb)
     - 299 ps; +111 ps, 354 ps
     - not run
     - not run
     - -0.826 ns
   * - strip root one level higher (trial)
     - 260 ps; -81 ps, 336 ps
     - not run
     - not run
     - not recorded
   * - sections and reset trees, platform's figures (3d04254)
     - 119 ps; -71 ps, 96 ps
     - not run
     - not run
     - +0.633 ns
   * - the same, fitted figures (8ac2cee)
     - 151 ps; -136 ps, 34 ps
     - 127 ps; -94 ps, 57 ps
     - 127 ps; -58 ps, 66 ps
     - +0.605 ns
   * - aim 0.20 ns after the mean (trial)
     - 80 ps; +38 ps, 57 ps
     - 114 ps; +13 ps, 27 ps
     - 145 ps; +15 ps, 30 ps
     - +0.6 ns

The partition's own port skew, as sign-off measures it at the partition
alone (worst port register from the mean), is 57 ps on the build of f85cfbd
(``signoff run --only slack,electrical,clocks``), against 79 ps in release
1.0 (R009) and 280 ps in the ECO partition of release 1.1 (R011). Release 2.0
builds the partition from synthesis with its own tree, so the ECO's rise,
which came with new registers clocked on leaves of the existing tree, does
not carry over, and it was not studied further. Across the four partitions
the port registers spread over 60 to 150 ps in flat timing, since each
partition's pin has its own arrival.

Not checked here: sign-off's extraction, which the release run has.
