R016: clock gating and clock-tree power, trial builds
=====================================================

These builds decided the flow changes of release 2.1. Each is both levels
from RTL to GDS in a build folder of its own, with power from the sign-off
command's power check alone (``signoff run ... --only power``) and flat
timing on the flow's own extraction (the same netlists and SPEF at every
corner, so figures other than the slow corner's are estimates). The release
run has sign-off's figures.

Leaf clusters
-------------

On the release 2.0 RTL and placement, the partition's tree builder made
1,107 leaf buffers for 5,084 clock sinks, 4.6 sinks a leaf, though the
library allows 8. At a cluster diameter of 60 um the leaves held mostly 5
and 6 sinks, and 273 held 3 or fewer. The tree's own power estimate at the
clock stage (clock cells at the typical corner, placement estimates):

.. list-table::
   :header-rows: 1

   * - Leaf diameter
     - Tree buffers
     - Leaf buffers
     - Clock power (estimate)
     - Setup after the stage's repair
   * - 60 um (release 2.0)
     - 1,362
     - 1,107
     - 8.32 mW
     - +0.259 ns
   * - 100 um
     - 1,115
     - 940
     - 7.88 mW
     - +0.237 ns
   * - 150 um
     - 1,047
     - 887
     - 7.96 mW
     - +0.236 ns

At 150 um the longer leaf wires took back what fewer buffers saved, so the
partition builds its tree at 100 um. At the top the same change cut the
buffers of ``clk_core`` from 1,465 to 1,012, but its clock power estimate
rose from 3.54 to 3.73 mW and hold before repair fell from -0.055 to -0.262
ns, so the top stays at 60 um.

The gated RTL
-------------

Trial build of the gated RTL (commit 424ff54 merged onto the flow of
8d0cbe1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition R014
     - Partition trial
     - Top R014
     - Top trial
   * - power on the workload (typical)
     - 36.73 mW
     - 26.57 mW
     - 11.06 mW own
     - 9.92 mW own
   * - clock gates
     - 64
     - 115
     - 65
     - 74
   * - clock tree buffers
     - 1,362
     - 1,080
     - 1,404
     - 1,429
   * - worst gate-enable slack (slow, routed)
     - +2.381 ns
     - +1.459 ns
     - +2.535 ns
     - +1.759 ns
   * - setup / hold after the ECO stage
     - +0.312 / +0.137 ns
     - +0.326 / +0.135 ns
     - +0.709 / +0.129 ns
     - +0.756 / +0.138 ns

The partition's clock network fell from 7.64 to 5.34 mW and its registers
from 21.71 to 13.80 mW; the resampler went from 6.84 to 3.34 mW, the line
loop from 1.76 to 0.12 mW.

Flat timing first read -1.457 ns at the slow corner, on a recovery path
from the top's ``rst_core_n`` pin through a partition's reset release gate
to a mixer register 4.6 ns inside the partition::

    Startpoint: rst_core_n (input port)
    Endpoint: u_channel0/u_mixer.phase[7]$_DFFE_PN0P_
              (recovery check against rising-edge clock clk_core)
      4.217 ^ u_channel0/u_reset.g_gate.u_release_gate/X (sg13g2_and2_1)
      8.855 ^ u_channel0/u_mixer.phase[7]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
     -1.457   slack (VIOLATED)

A rise never passes that gate in the same cycle, and the partition's own
constraints bound the assertion through it at two cycles. The flat session
repeated that bound with ``-through`` alone, but the top's one-cycle bound
from its ``rst_core_n`` pin names a ``-from`` and took precedence, so it also
covered the partition's interior, where the gates' test enables (``scan_en``
or reset) had lengthened the reset tree. With the partition's bound given
from the top's pin too, the flat worst at the slow corner is +0.330 ns, hold
+0.380, +0.240 and +0.135 ns at slow, typical and fast.

The south strip's clock
-----------------------

By the power table of the trial build, the strip's 79 buf_8 drew 1.09 mW and
its 17 buf_16 0.49 mW of the top's 4.13 mW clock network, for 291 registers.
Most buf_8 are delay stages, each driving the next one 10 um away, and the
rest leaves of 8 registers. With buf_2 stages and buf_4 leaves:

.. list-table::
   :header-rows: 1

   * - Figure
     - buf_8 stages and leaves
     - buf_2 stages, buf_4 leaves
   * - the top's own power
     - 9.92 mW
     - 9.14 mW
   * - stage delay (slow, estimate)
     - 0.099 to 0.102 ns
     - 0.100 to 0.111 ns
   * - sections against the target
     - -28 to +27 ps
     - -41 to +54 ps
   * - flat port-register skew, slow / fast
     - 122 ps / not read
     - 133 / 173 ps
   * - flat setup / hold (slow, fast)
     - +0.330 / +0.135 ns
     - +0.330 / +0.135 ns

The strip keeps its aim of 0.20 ns after the mean. Its roots and branches
stay buf_16, since they drive along hundreds of microns of the strip.
