R015: where release 2.0's power goes
====================================

This record breaks down the power of release 2.0 (commit ade25ac, run R014)
and is the baseline for every power figure of release 2.1. Its source is the
sign-off command's own power check of both levels on the R014 layouts (the
run without ``--record`` on the same final DEFs, whose power figures equal
R014's): the per-instance table that the check writes, with the workload's
activity (a sample every 4 cycles) at the typical corner, 1.2 V and 25 C.
``make power-breakdown`` runs ``scripts/power_breakdown.py`` on that table,
the activity and the routed netlist.

The activity comes from a zero-delay simulation, so glitch power in the
multipliers and adders is not counted, here or in any power figure of this
release.

A register belongs to the unit named by its first hierarchy level. A clock
cell (buffer, inverter or gate on a clock net, with the net it drives) and a
logic cell are shared out over the units of the registers that they reach.
The script's classes add up to the command's total to the microwatt, and it
stops when an instance of the netlist is missing from the table (it did on a
truncated table).

Partition
---------

.. list-table:: ``atvd_channel`` by unit and class, mW (R014, typical corner)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Total
   * - VSB filter
     - 674
     - 1.211
     - 4.423
     - 2.288
     - 0
     - 7.923
   * - Equalizer
     - 1,058
     - 1.558
     - 4.286
     - 1.368
     - 0.575
     - 7.789
   * - Resampler
     - 869
     - 1.580
     - 4.469
     - 0.789
     - 0
     - 6.840
   * - Mixer
     - 292
     - 0.571
     - 1.884
     - 0.965
     - 0
     - 3.421
   * - Audio
     - 648
     - 0.627
     - 1.563
     - 0.998
     - 0
     - 3.190
   * - Line loop
     - 253
     - 0.472
     - 1.284
     - 0.000
     - 0
     - 1.757
   * - Sync
     - 215
     - 0.383
     - 1.132
     - 0.172
     - 0
     - 1.688
   * - Port registers
     - 200
     - 0.348
     - 1.071
     - 0.098
     - 0
     - 1.518
   * - AGC and clamp
     - 200
     - 0.356
     - 1.024
     - 0.111
     - 0
     - 1.492
   * - GCR capture
     - 112
     - 0.195
     - 0.499
     - 0.007
     - 0.005
     - 0.706
   * - Register file
     - 495
     - 0.333
     - 0.063
     - 0.003
     - 0
     - 0.400
   * - Total
     - 5,017
     - 7.636
     - 21.706
     - 6.802
     - 0.579
     - 36.733

Leakage is 0.009 mW in all. Registers (their internal power, clock pin
included, and their output nets) draw 59% of the partition and the clock
network 21%, so the flops' clock is the target. A flop that holds still
draws about 5.0 uW in its own clock pin (the line loop's registers, which
never toggle on the workload, read 4.9 to 5.6 uW each) and 1.3 uW as its
share of the leaf buffer that clocks it. The 64 clock gates draw 2.6 uW each
on average.

Each group of flops (one register of the RTL) was judged by how often its
outputs toggle on the workload, which is a floor on how often it loads, and
by its load condition in the RTL:

.. list-table:: ``atvd_channel`` register groups by load rate (register and clock-leaf power)
   :header-rows: 1

   * - Load rate
     - Groups
     - Flops
     - Power
     - Share of the partition
   * - behind a gate already
     - 60
     - 1,603
     - 2.24 mW
     - 6.1%
   * - once a line or less (toggles under 0.05 a sample)
     - 154
     - 1,425
     - 9.16 mW
     - 24.9%
   * - once a sample
     - 65
     - 1,238
     - 8.14 mW
     - 22.2%
   * - more than once a sample
     - 47
     - 751
     - 6.93 mW
     - 18.9%

The largest groups that load at most once a sample and have no gate:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Power (mW)
     - Toggles a sample
   * - resampler FIFO entries
     - 464
     - 2.888
     - 0.034
   * - VSB in-phase delay line
     - 204
     - 1.369
     - 0.543
   * - VSB quadrature delay line
     - 204
     - 1.362
     - 0.633
   * - GCR banks' read data capture
     - 64
     - 0.438
     - 0.013
   * - equalizer tap delay
     - 44
     - 0.308
     - 0
   * - resampler input window
     - 48
     - 0.301
     - 0.546
   * - mixer NCO phase
     - 32
     - 0.226
     - 0.984
   * - mixer loop filter (proportional, integrator, correction)
     - 96
     - 0.652
     - 0.63
   * - line loop (error, filter, update; 10 registers)
     - about 230
     - 1.45
     - 0

The port registers (``cfg_*``, ``gcr_rd_*``, ``iq_data_q``, video and audio
outputs, 200 flops, 1.52 mW) also load rarely but stay ungated, as the plan's
Clock gating section says.

From these figures, a gate on a group saves about 6.3 uW a flop times the
share of cycles in which it stays closed (three quarters for a sample-rate
group, nearly all for a line-rate one), less 2.6 uW a gate. The groups in the
plan's table add up to about 9 mW for the partition, which leaves room for
the gates' subtrees and the part of the flops' power that follows their data.

Top
---

.. list-table:: ``mapocho_atvd``'s own cells by unit and class, mW (R014, typical corner)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Total
   * - Correlator
     - 3,135
     - 2.017
     - 3.274
     - 0.718
     - 0.032
     - 6.047
   * - Stream ports (strips)
     - 288
     - 1.597
     - 1.454
     - 0.127
     - 0
     - 3.179
   * - Register port
     - 177
     - 0.281
     - 0.559
     - 0.005
     - 0
     - 0.845
   * - Register bus
     - 59
     - 0.119
     - 0.321
     - 0.001
     - 0
     - 0.441
   * - Interrupts
     - 31
     - 0.060
     - 0.157
     - 0
     - 0
     - 0.218
   * - Partition clock pins, resets, ports
     - 7
     - 0.203
     - 0.026
     - 0.104
     - 0
     - 0.333
   * - Total
     - 3,697
     - 4.277
     - 5.792
     - 0.955
     - 0.032
     - 11.063

The sign-off command adds the four partitions at their own figure (4 x 36.73
mW), which gives the top's 158.0 mW. Its own cells' 11.06 mW split by load
rate as 2,943 flops behind gates (2.75 mW, mostly the correlator's lanes),
549 flops loading once a line or less (3.22 mW, of which the strips' port
registers are 1.6 mW) and 197 once a sample (1.41 mW, nearly all strip
registers). Outside the strips, the candidates are the SRAM wrappers' read
data (64 flops, 0.44 mW), the correlator's window read data (32, 0.22 mW),
and the register port's and bus's address, data and hold registers with the
interrupt masks and peak guards (about 230 flops, 1.1 mW), about 1.5 mW of
savings in all.

Goals
-----

The specification's 15% below R014 is within what the breakdown supports:
the partition's goal is 31.2 mW (5.5 mW to save against about 9 mW in the
table), and the top's is four times that plus its own cells at 9.35 mW, 134.2
mW. The top's own saving of about 1.5 mW is short of the 1.66 mW that 15%
of its own cells asks, so its goal is met through the partitions if it is met
at all. Both goals stand as ``power_mw`` bounds in ``signoff/atvd_channel.toml``
and ``signoff/mapocho_atvd.toml``.
