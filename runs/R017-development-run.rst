R017: first whole sign-off of release 2.1
=========================================

One ``make signoff THREADS=8`` in the development checkout at commit
47f0a99 (the gated RTL with the flow of R016), without ``--record``, so
that the record check compares with release 2.0's figures. The partition
read SIGNOFF FAIL on its record alone, as it must after a change of power:

::

    FAIL  record       14 of 17 items passed
      power_mw 26.57, recorded as 36.733 (within 0.735)
      wire_length_um 1.6216e+06, recorded as 1.5528e+06 (within 3.11e+04)
      excepted_endpoints 4838, recorded as 4736 (within 0.02)
    SIGNOFF FAIL atvd_channel (not signed off): 29 passed; failed: record

The partition's goals passed (26.57 mW against 31.2 mW), and so did every
other check, mutants, gate-level simulation, DRC and LVS among them.

The top failed its crossings check besides the record and its levels check
(which follows from the partition's verdict):

::

    FAIL  crossings    7 of 8 items passed
      fail reset/rst_core_n: rst_core_n reaches u_channel0.rst_core_n, which
      is no flip-flop, ... and 1262 more

In functional mode the raw ``rst_core_n`` reached 1,337 registers and pins,
against 2 (the synchronizer's stages) in release 2.0. Synthesis had mapped
the synchronizer's test-mode bypass, a conditional in the RTL, to NAND gates
in which the raw reset reconverges with the last stage (``nand(stage,
raw)`` and ``nand(raw, test_mode)`` into a ``nand3``). With ``test_mode`` at
0 that logic still equals the last stage, but the raw reset passes it
structurally, so case analysis cannot stop it. In release 2.0 the same line
had become a ``mux2`` with ``test_mode`` on its select. The same structure
gave flat timing its -1.457 ns recovery path in R016. The bypass is now the
library mux ``u_bypass`` (commit f89e284), and a build of that
RTL passed crossings (8 of 8), slack, clocks, equivalence and the RTL check
at the top.

Of the own checks, the top's placement stage read -0.436 ns setup (a scan
output path from ``u_io.aud_valid_pin[2]``, before the tree) against the
floor of -0.385 ns, and the stop of that check left the partition's
floorplan check and the gate-level checks unrun. The fixed build read
+0.394 ns there. Its partition floorplan check then failed on placed
utilization, 62.038% against the 62% for which the outline was sized
(61.957% in release 2.0): the 51 new clock gates. The resampler's FIFO
entries, whose gates open on exactly their push, now keep no hold mux
(plan, "Clock gating"), which takes 464 muxes out.

Everything else passed: flat timing (+0.332 ns setup, +0.130 ns hold at the
worst corner), port-register skew across both levels (119 ps at the slow
corner), IR drop (4.3 and 4.7 mV over both levels), current density and
TopMetal2 spacing. Power on the workload: partition 26.57 mW, top 115.42 mW
with 9.14 mW in its own cells (sign-off), and by the own estimate on the
paced run 24.72 mW and 97.55 mW.
