R034: release 4.1's steps (duty cycle, SRAM clock cell, access rule)
===================================================================

Release 4.0 timed its SRAM macros' half-cycle paths on an ideal 50% clock,
clocked each macro through a hand-instantiated ``sg13g2_inv_1``, and let a
correlator batch write a profile SRAM in consecutive cycles. This record
keeps each step that decided something. Layout figures are from the
development build at 8 threads, on the flow's extraction unless they say
sign-off.

Duty-cycle allowance
--------------------

The constraints now take the short phase of a 45% duty cycle (5% of the
period, 0.357 ns in ``func``, 1.0 ns in ``shift``) off every path between
opposite edges of a clock, as an edge-to-edge setup uncertainty on top of
the 0.23 ns (89f5a7d). Flat timing at the slow corner on release 4.0's own
layout and sign-off extraction (R033) then read:

.. list-table::
   :header-rows: 1

   * - Path group
     - Endpoint
     - Slack with the allowance
   * - equalizer, ``tap_word`` to the delay line's read enable (depth 9)
     - ``u_delay_line.u_macro/B_MEN``
     - +0.105 ns
   * - register bus, ``cfg_req_q`` to a GCR bank's enable
     - ``g_bank[1].u_sram.u_macro/A_MEN``
     - +0.235 ns
   * - GCR capture sum, ``capture_index[0]`` to the write data
     - ``g_bank[0].u_sram.u_macro/A_DIN[31]``
     - +0.241 ns

The first is under the flat floor of +0.20 ns, as the review of release 4.0
foresaw. The read request's path ran from a tap's current word through an
incrementer, a compare with the write pointer, the priority pick and the
address mux. Each tap now keeps the word it reads next as a register, one
past its current word (c5e9dcc), so the incrementer leaves the path while
every port and cycle of the unit stays. The two GCR groups stood above the
floor and were left to the flow.

Flat timing stops if the constraints set no opposite-edge uncertainty; run
with release 4.0's constraints it stops there:

.. code-block:: text

   Error: flat_timing.tcl, 51 flat timing: the constraints set no opposite-edge uncertainty

Synthesis
---------

An edge-to-edge uncertainty replaces a clock's own, so the synthesis
script's margin (0.40 ns), which it sets on every clock after reading the
constraints, would not have reached these paths. The script sets the
edge-to-edge figure itself (0.23 + 0.357 + 0.40 = 0.987 ns, 03f50c5) and
reports the worst macro-enable path with it and with the like-edge figure:

.. code-block:: text

   Endpoint u_equalizer.u_delay_line.u_macro/B_MEN, slack -0.0098
                  2.0116   required                  (0.987 ns)
   Endpoint u_equalizer.u_delay_line.u_macro/B_MEN, slack 0.3473
                  2.3687   required                  (0.63 ns)

The required times differ by the allowance. The netlist is the same either
way, since the second report follows the written netlist.

SRAM clock cell and access rule
-------------------------------

Each wrapper's inverter is now ``sg13g2_inv_2``, the smallest cell of the
clock inverter list, in one module (``clock_inverter``) beside
``clock_gate`` (47c9b7f). The layout check's new clock-path item walks every
clock path of both routed netlists. On release 4.0's it fails:

.. code-block:: text

   FAIL  atvd_channel-clock-inverters  u_gcr.g_bank[0].u_sram.u_clock_invert (sg13g2_inv_1) inverter not in the clock inverters
   FAIL  atvd_channel-clock-inverters  u_gcr.g_bank[1].u_sram.u_clock_invert (sg13g2_inv_1) inverter not in the clock inverters
   FAIL  mapocho_atvd-clock-inverters  u_corr.u_profile0.u_clock_invert (sg13g2_inv_1) inverter not in the clock inverters
   FAIL  mapocho_atvd-clock-inverters  u_corr.u_profile1.u_clock_invert (sg13g2_inv_1) inverter not in the clock inverters

The delay line's ``inv_1`` is not among them: the clock stage had resized it
to ``inv_2`` in release 4.0. With the four swapped to ``inv_2`` in a copy,
and on the development build of release 4.1, the item passes at both levels
(4,180 sinks in the partition; 3,619 on ``clk_core`` and 94 on ``clk_reg``
at the top). No other buffer, inverter, delay cell or unlisted cell stands
on a clock path. A partition netlist with one tree buffer made
``sg13g2_buf_1`` fails it (make layout-faults).

The wrappers now assert that no port is accessed in the cycle after an
access (the two-port macro's ports each on their own). The GCR refuses a
sum read in the first cycle of done, which follows its last write-back, and
the correlator writes a batch's results one every other cycle, 21,223
cycles a run against release 4.0's 20,199 (47c9b7f). Every run of both
benches passes with the wider assertions. The partition's new run
``gcr_first_read`` reads a sum in that first cycle and again after it; on
release 4.0's RTL it fails:

.. code-block:: text

   ERROR at 432041000: read of 0x7ff 34 edges after input word 15101: got ffffff98, model 00000000 (mask ffffffff)
   ERROR at 432098000: read of 0x002: got 00000000, model 00000008 (mask ffffffff)
   BENCH FAIL: 2 errors (video 0, audio 0)

With the current wrappers and ``ch_gcr`` without the new refusal, the
single-port wrapper's assertion fires at the read.

Units against release 4.0
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Run
     - Result
   * - equalizer
     - ``compare-ch_equalizer``, seeds 1 to 3, base 8e86598
     - 72,000 outputs a seed at 16, 18 and 72 taps, 100 to 111 echo-delay
       changes, no difference
   * - partition
     - ``compare-atvd_channel``, base 8e86598
     - 89,658 video samples, 426 register answers, 6,487 correlator words,
       no difference
   * - correlator
     - ``compare-top_corr``, seeds 1 to 3, base 8e86598
     - 3,244 to 3,251 answers each read after the unit's own done, no
       difference; ``CORR_CYCLES`` 21,223 against 20,199; the fault run
       fails

Mutants on each RTL commit
--------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Partition (all, control)
     - Top (all, control)
   * - 47c9b7f (access rule, clock cell)
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - c5e9dcc (equalizer tap register)
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

Every survivor is one of release 4.0's (tests/README.rst, "Surviving
mutants"). These draws ran before the partition's extra bench with
``gcr_first_read`` was added.

Partition IR drop
-----------------

Release 4.0's static drop in the partition rose from 0.57 mV (R029) to
1.20 mV (R033). Both worst points sit at the clock tree's root buffer
(``clkbuf_0_clk_core``, ``sg13g2_buf_16``). In R029 the tree builder placed it
at (181, 862) um among the logic, where it drew 58 uW and the drop there
was 0.23 mV. In R033 it stands at (536, 767) um, 28 um west of the first
GCR SRAM, and draws 89 uW, since it drives the wider partition's trunk.
Its current leaves on the Metal1 rails of its rows, and the rail at y =
771.12 um carries 79 uA over 25 um west to its nearest via to the grid:

.. code-block:: text

   R029 VSS worst 0.461 mV at FILLER_96_798 (389.28, 370.44), largest rail current 33.7 uA
   R033 VSS worst 1.197 mV at FILLER_202_1120 (542.40, 771.12), largest rail current 79.0 uA
   R033 VDD worst 0.701 mV at _31953_ (538.08, 766.85)

That is where the tree's root happened to land beside a macro, not a fault
of the grid, and 1.2 mV is 0.1% of the supply against the limit of 1.5%,
so the grid is left as it is.

Development build
-----------------

.. list-table:: Development build of c5e9dcc's RTL with the technology setup's clock-cell list (f0e5177)
   :header-rows: 1

   * - Figure
     - R033
     - Here
   * - Partition placed standard-cell area
     - 536,449 um2 (61.76%)
     - 537,108 um2 (61.84%)
   * - Top placed standard-cell area
     - 407,473 um2
     - 412,364 um2
   * - Flat setup, flow's extraction, with the allowance
     - +0.105 ns (sign-off extraction)
     - +0.426 ns (delay line's read enable from ``shadow_word``)
   * - Partition, sign-off's slack check
     - +0.397 ns setup, +0.150 ns hold (no allowance)
     - +0.425 ns setup, +0.148 ns hold

The path study (make path-study) found no path of either level within
0.3 ns of zero at any stage, and flat none under the floor. The partition stays in the floorplan window (61.5% to 62.0%), so the
outline of release 4.0 holds.
