R033: release 4.0
=================

Release 4.0 is commit 8e86598, the 140 MHz grade. One ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone with an empty build
folder and took 3,065 s on 15 cores. It built both levels from RTL to GDS
and their views at ``clk_core`` 7.142 ns, ran the sign-off command on the
partition and then the top, and ran every own check. Both levels were then
run again without ``--record``.

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  flat-func-slow-setup               WNS 0.314 ns, TNS 0.000 ns; limit at least +0.200 ns
   PASS  flat-func-fast-hold                WNS 0.131 ns, TNS 0.000 ns; limit at least +0.100 ns
   PASS  flat-port-skew-aim-func-slow-clk_core 96 ps from the mean; limit 400 ps
   PASS  atvd_channel-correlation-wns       extracted setup WNS 0.321 ns against 0.335 ns estimated as after the tree, on the routed netlist (-14 ps); limit 150 ps below at most
   PASS  mapocho_atvd-correlation-wns       extracted setup WNS 0.339 ns against 0.211 ns estimated as after the tree, on the routed netlist (+128 ps); limit 150 ps below at most
   OPEN  atvd_channel-correlation-rc        52.7% of 3,003 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)
   OPEN  mapocho_atvd-correlation-rc        50.0% of 3,300 nets over 100 um have their wire capacitance estimated within 10% of extraction; limit 90% at least (listed in tb/pending)

Without ``--record``, held to the record that the release run wrote
(2,249 s for both):

.. code-block:: text

   SIGNOFF PASS atvd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mapocho_atvd: 30 passed; not applicable: lock, frozen, rebuilt, faults

The first release run (R032, bc93fdc) built the same layouts (the same
synthesis netlists and final DEFs of both levels, byte for byte) and signed
both levels off, but one own check still held the top's channels
to release 3.0's plan; 8e86598 changes that check and the open items'
figures, nothing that the build reads.

The sign-off command's own equivalence check of the partition passes with
a note that 339 of its 13,233 compare points rest on 20,000 random cycles
(the AGC's products among them; 309 of 13,158 in R029). The project's own
proof of each level, in two steps, ends with exit 0 at both (the layout
checks' excerpt).

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, functional mode, on
sign-off's parasitics. The flat rows come from the path study's table of
the flat session (``PATHS_SLACK_MAX``), run on R032's build, whose
netlists, DEFs and sign-off parasitics are this run's.

.. list-table::
   :header-rows: 1

   * - Where
     - Slack
     - Start, end
     - What it is
   * - partition, setup
     - +0.397 ns
     - ``cfg_addr[6]`` to ``cfg_addr_q[6]``
     - a register-bus input against its 5.3 ns budget: an input buffer and
       the port register
   * - partition, hold
     - +0.150 ns
     - ``u_audio.u_sine_rom.sine[10]`` to ``u_audio.sine_hold[10]``
     - a register to register step inside the audio unit
   * - top, setup
     - +0.603 ns
     - ``u_regport.bus_wdata_q[10]`` to ``u_channel3`` (``cfg_wdata``)
     - the register bus from the north strip to the farthest partition, on
       the partition's timing view
   * - top, hold
     - +0.135 ns
     - ``u_io.vid_vsync_pin[3]`` to ``u_io.vid_field_pin[3]``
     - one scan step between two port registers of the south strip
   * - flat, setup
     - +0.314 ns
     - ``u_channel3/u_vsb.weight_slot[0]`` to ``u_channel3/u_vsb.product_sum_q[19]``
     - the VSB's product sum: 25 cells after the launch, 6.11 ns of cells,
       0.03 ns of wire, 0.12 ns of clock (launch 2.380, capture 2.108 ns)
   * - flat, hold
     - +0.130 ns
     - ``u_io.vid_vsync_pin[3]`` to ``u_io.vid_field_pin[3]``
     - the top's hold path above, with the partitions' own clocks around it

.. list-table:: Flat setup groups within 0.3 ns of the floor (slow corner, sign-off's parasitics)
   :header-rows: 1

   * - Unit, kind
     - Paths
     - Worst
     - Depth
     - Cells / wires / clocks (ns)
   * - VSB, register to register
     - 32
     - +0.314 ns
     - 25
     - 6.09 / 0.03 / 0.12
   * - equalizer, register to register
     - 20
     - +0.389 ns
     - 31
     - 5.93 / 0.05 / 0.14
   * - equalizer, half-cycle writes into the delay line
     - 4
     - +0.462 ns
     - 9
     - 2.30 / 0.01 / 0.13
   * - register bus, top to partition (boundary)
     - 2
     - +0.463 ns
     - 8.5
     - 5.55 / 0.29 / 0.28
   * - partition's register read data
     - 4
     - +0.492 ns
     - 8
     - 5.68 / 0.07 / 0.18
   * - top's audio output port
     - 1
     - +0.497 ns
     - 2
     - 2.05 / 0.01 / -

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R029, release 3.0 (7.692 ns)
     - R033, release 4.0 (7.142 ns)
   * - ``clk_core`` period
     - 7.692 ns
     - 7.142 ns
   * - setup, partition / top / flat (slow)
     - +0.333 / +0.748 / +0.211 ns
     - +0.397 / +0.603 / +0.314 ns
   * - hold, partition / top / flat (fast)
     - +0.142 / +0.148 / +0.123 ns
     - +0.150 / +0.135 / +0.131 ns
   * - WNS correlation, partition / top
     - -115 / +316 ps
     - -14 / +128 ps
   * - capacitance rows, partition / top
     - 56.8% / 53.4%
     - 52.7% / 50.0%
   * - port skew across both levels (slow)
     - 110 ps
     - 96 ps
   * - partition standard-cell area, placed / routed
     - 533,639 / 561,212 um2
     - 536,449 / 561,889 um2
   * - top standard-cell area, placed / routed
     - 413,438 / 467,740 um2
     - 407,473 / 462,677 um2
   * - registers, partition / top
     - 4,139 / 3,696
     - 4,164 / 3,696
   * - cells synthesized, partition / top
     - 30,639 / 19,174
     - 30,529 / 18,782
   * - cells routed, partition / top
     - 35,942 / 28,445
     - 35,438 / 27,451
   * - partition outline
     - 757.5 x 1,583 um
     - 760.38 x 1,583 um
   * - die, ratio
     - 3,200 x 1,990 um, 1.61
     - 3,200 x 1,990 um, 1.61
   * - channels between partitions
     - 34.98 um
     - 32.58 um
   * - partition utilization, placed / routed
     - 61.76% / 64.9%
     - 61.76% / 64.7%
   * - clock buffers, partition / top
     - 918 / 1,418
     - 958 / 1,247
   * - routed clock wire, partition / top
     - 113,224 / 141,652 um
     - 110,243 / 132,191 um
   * - power, partition / top (typical, workload)
     - 22.18 / 98.02 mW at 130 MHz
     - 23.85 / 105.34 mW at 140 MHz
   * - IR drop, partition / top
     - 0.57 / 3.21 mV
     - 1.20 / 3.46 mV
   * - mutants, partition (all, control)
     - 90%, 95%
     - 90%, 95%
   * - mutants, top (all, control)
     - 90%, 85%
     - 90%, 90%
   * - lines / branches, partition
     - 98.5% / 96.4%
     - 98.5% / 96.4%
   * - lines / branches, top
     - 98.6% / 96.5%
     - 98.6% / 96.5%

Cost of the grade
-----------------

The partition's placed standard-cell area grew by 2,811 um2 (0.53% of
R029's 533,639, against the aim of at most 3%), by kind (``make
area-breakdown``, CSVs in R033-area-breakdown/):

.. list-table:: Partition, placed (routed in brackets), um2
   :header-rows: 1

   * - Kind
     - R029
     - R033
     - Change
   * - registers (scan flops)
     - 262,943 (262,903)
     - 264,572 (264,741)
     - +1,629 (+1,838), the VSB's 25 product-sum registers
   * - logic (arithmetic, multiplexers, other)
     - 235,339 (235,041)
     - 237,307 (237,931)
     - +1,968 (+2,890)
   * - repair buffers and inverters
     - 20,920 (22,021)
     - 19,859 (22,254)
     - -1,061 (+232)
   * - port buffers
     - 3,402 (1,693)
     - 3,683 (2,070)
     - +281 (+377)
   * - hold cells
     - 0 (8,706)
     - 0 (7,686)
     - (-1,020)
   * - clock tree
     - 0 (16,620)
     - 0 (16,016)
     - (-604)
   * - tie cells
     - 2,620 (5,639)
     - 2,591 (2,591)
     - -29 (-3,048), shared to the routed layout
   * - clock gates, spares, diodes, synthesis buffers
     - 8,415 (8,589)
     - 8,437 (8,600)
     - +22 (+11)

The top's placed area fell by 5,966 um2 with synthesis at high effort.
The power runs of the project's own (typical corner, the same library and
parasitics as sign-off) give the partition 22.07 mW paced at 27 MS/s and
23.82 mW on the workload, and the top 87.46 and 90.11 mW, against the
sign-off command's 23.85 and 105.34 mW on its workload run. The
partition's IR drop doubled to 1.20 mV (0.10% of 1.2 V); its cause was not
studied, and it stays well under the 1.5% share.

Not run at the grade's ratio
----------------------------

The held four-state reset bench has its clocks written in (3.846 and 20 ns
half periods) and takes no period, so it is the one bench run at the 130
MHz ratio. It simulates no delays and counts cycles of each clock, which
the ratio does not change.
