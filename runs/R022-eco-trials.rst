R022: the tip-sum fix as a metal-only ECO, trial runs
=====================================================

Release 2.3 makes design review DR-30's fix (the tip window sums the scaled
sample before its limit) from the spare cells of release 2.2, by rewiring
alone. These trials ran on a build of the release 2.2 flow whose partition
equals the release run's (the same RTL, flow and thread count), with the
patch of ``eco/noise.patch``. Each step below is a script of the project:
``eco/spare_patch.py`` finds the patch, ``eco/spare_map.py`` maps it onto
spares, and ``eco/stages/metal.tcl`` reconnects them and routes the touched
nets again (``make metal-partition``).

The patch
---------

Synthesis of the patched RTL from the spare kinds alone gives a netlist in
which every net is simulated beside the routed database's on 4,096 random
patterns of the registers, ports and SRAM outputs. A net of the new netlist
whose values some database net has is taken from there once a solver proves
the two equal; 68 such nets were used, with 125 proved candidates. The cells
that are left in the changed registers' cones are the patch: 214 cells on
release 2.2's partition, the same count as on release 2.1's, by kind as the
plan's Spare cells table gives it. The changed registers are the tip sum's
17 bits and the gain error's two top bits, and the sum's new top bit is a
spare flop with a hold mux on the window gate's enable, since the spare is
on the ungated clock.

Attempt 1: one cycle
--------------------

The fix reads the clamp and the product in the update cycle. Most of the
subtraction had no net of its own in the base, because synthesis had merged
it with the limit of y, so the patch rebuilt part of it and reused the rest
from that logic. The flow's extraction gave:

.. code-block:: text

   FLOW: metal figures: ... wns_ns -3.192 tns_ns -30.434 hold_wns_ns 0.134 ... drc_violations 0 antenna_violations 0 nets_touched 328
   -3.192    u_agc.clamp[1]$_DFFE_PN0P_/Q    u_agc.tip_sum[14]$_DFFE_PN0P_/D

The reused net at the end of the old logic arrives at 7.8 ns, where y's own
paths already end with about 0.3 ns to spare, and the 20 spare stages after
it took 3.8 ns. No mapping of spares can meet one cycle from there. The
sign-off command's electrical check also failed: reused nets took up to 22
loads against the fanout limit of 8.

Attempt 2: two cycles
---------------------

The product loads two cycles before the update and the clamp at least two,
and neither loads in the cycle before it, so the paths into the tip sum are
two-cycle paths (``eco/noise.sdc``, with its written reason). The patch adds
an assertion of that premise to ``ch_agc``, which every simulation of the
patched RTL checks, and a reader of the patch proved it for samples at least
two cycles apart (design review, DR-50 to DR-52). Sign-off's slack check
then gave setup +0.252 ns and hold +0.139 ns, and the electrical check still
failed on fanout.

Attempt 3: fanout and equivalence
---------------------------------

The mapping now keeps every net within the fanout limit. A net with room
takes the new loads itself. Cells of the old logic that the patch leaves
unread (the adder that summed y) give up their pins on a crowded net to a
tie cell's net that the used spares have left (17 pins), and the rest goes
through spare buffers (7). Setup came to +0.332 ns, hold +0.139 ns, and
fanout passed.

The equivalence and RTL checks then failed on three bits of the tip sum,
whose D pins had kept the old cone: their next states simulated alike on the
random patterns, since the tip window is open in few of them, and the
mapping had taken that as unchanged. A changed register's D pin is now always
rewired. The equivalence check had also left the multipliers undecided
against the netlist synthesized from the spare kinds, so the ECO's files.synth
is the patched RTL synthesized with the base's own settings, where unchanged
logic keeps the base's structure.

The ECO partition then passed the sign-off command's whole run but for the
record, which needs a first ``--record`` run:

.. code-block:: text

   SIGNOFF FAIL atvd_channel_noise (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   figures: ... power_mw=26.624 period_ns=7.692 setup_slack_ns=0.33206 hold_slack_ns=0.13924 ... multicycles=3

   PASS  frozen       6 of 6 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass layer/TopVia1: 0 changes
           pass layer/TopMetal1: 0 changes

The top
-------

The top of release 2.3 is release 2.2's layout with the ECO partition's
views and GDS. Its first trial failed the minimum period of the partition's
clock pin by 3.27 ns: the ECO partition's timing views had been written
without the ECO's exceptions, so they took the two-cycle paths as one-cycle
(10.97 ns). Written with them the minimum period is 7.28 ns.

Masks
-----

A comparison of the partition's GDS before and after the ECO, layer by layer
(area of the exclusive or), finds changes on Via1 to Via4 and Metal2 to
Metal5 alone:

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed area (um2)
   * - Metal1, Cont, GatPoly, Activ and the implants
     - 0
   * - Via1, Metal2
     - 14.7, 536.3
   * - Via2, Metal3
     - 47.8, 1,217.6
   * - Via3, Metal4
     - 16.6, 1,038.2
   * - Via4, Metal5
     - 6.3, 569.9
   * - TopVia1, TopMetal1
     - 0

So the fix takes eight masks, Via1 to Metal5. The spares' pins are on Metal1,
and the router reached them from Metal2 through Via1 without a Metal1 wire.

With the views written again the top's whole run passed every check but
``levels`` and ``record``: the ECO partition's own trial report said FAIL
for want of a record row, and the top had no row either. A first
``--record`` run gives both (release run R023).

.. code-block:: text

   SIGNOFF FAIL mapocho_atvd_noise (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults
