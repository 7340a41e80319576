R024: the top's setup WNS against its estimate
==============================================

The correlation check times the top's routed netlist at the slow corner twice,
once on the placement estimate that the tree stage uses and once on the route
stage's extraction, and lets the extracted setup WNS fall at most 150 ps
below the estimate. Release 2.2's run R021 (13e889e) failed it by 2 ps, and
the first release 2.2 run R020 (26fb052) passed it. Between the two the only
layout input that changed is the scan_en bound of the layout constraints
(5620d7e).

.. code-block:: text

   R020  PASS  mapocho_atvd-correlation-wns  extracted setup WNS 0.863 ns against 0.697 ns estimated (+166 ps)
   R021  FAIL  mapocho_atvd-correlation-wns  extracted setup WNS 0.556 ns against 0.708 ns estimated (-152 ps)

Cause
-----

The window bit's wire is not at fault. In both runs window bit 18 stands
beside lane 18 (table below), its net is 50 to 72 um long, and on the whole
worst path the estimate and the router agree on wire length within 2%. The
other window bits are placed alike in both runs, each 7 to 273 um from the
centre of its lane's sum registers. What changed is lane 18's logic. In R020 its carry path has
29 cells and 5.35 ns of data delay on the estimate, with 1.59 ns of slack.
In R021 the window bit drives two fanout buffers (buf_1) and an inverter
before the carry chain, 32 cells and 6.20 ns, with 0.71 ns of slack, and
this lane became the top's worst path. Extraction adds 2 to 10 ps at most of
its stages (86 ps on the data path) and moves the lane's clock against the
window's by 65 ps (launch +36 ps, capture -20 ps, common path -9 ps), so the
drop came to 152 ps. A deep chain loses more in extraction than the port
paths that were the worst in R020, whose long wires the estimate prices high.

The lanes were left deep by the bound. Before the clock tree the port's delay
counts from the ideal edge, so the 6.4 ns bound leaves 5.4 ns for the route
to the partitions' scan_en pins, and the placement built that route inside
scan_en's fanout tree to its 3,697 other loads (scan flops and clock gates).
It took 3.4 ns in R021 and 4.4 ns (15 buf_2 stages) in the build of
febb8eb. Once the tree stands the port's delay counts from the mean arrival
(2.2 to 2.5 ns), which leaves the route about 3 ns, and the tree stage's
setup repair opened on u_channel*/scan_en in R021, in the build of febb8eb
and in trial T1 below. In R021 it spent its first step sizing 1,013 cells of
that route, its buffering step was taken back, and it rebuilt 56 cones of
logic against 352 in R020, where the same repair opened on lane 18 and
rebuilt the lanes.

Fix
---

scan_en now splits behind its port buffer into two buf_16, one for the four
partitions' scan_en pins and one for the tree to the top's scan flops and
clock gates (top_scan_en_branch in the top's setup, after the first
placement). Both are fixed cells, since the repairs otherwise fold the four
pins back into the tree. The bound stays in the layout constraints unchanged
and now has 1.6 ns or more at every stage: the route takes 1.0 ns after the
tree and 1.6 ns routed. The tree stage's repair opens on a port path
(scan_out[8]), and lane 18's path has 33 cells with no buffer behind the
window bit.

The first attempt, T1 (febb8eb with a single buf_16 for the four pins, not
fixed), failed. The placement's repair folded that buffer into the tree,
the route came to 13 buf_16 stages at the tree stage, the tree stage's
repair again opened on u_channel3/scan_en (0.92 ns short in its own terms),
and the global route stage ended at -0.960 ns and the route stage at
-0.083 ns.

R024 is ``make final abstract-atvd_channel THREADS=4`` from an empty build
folder at 2806e67, then the correlation check, the slack and electrical
groups of the sign-off command on both levels and the flat timing check. It
repeated the trial build of that commit exactly, and its partition is the
same as the build of febb8eb.

.. code-block:: text

   PASS  atvd_channel-correlation-wns  extracted setup WNS 0.292 ns against 0.248 ns estimated as after the tree, on the routed netlist (+44 ps)
   PASS  mapocho_atvd-correlation-wns  extracted setup WNS 0.262 ns against 0.125 ns estimated as after the tree, on the routed netlist (+137 ps)
   PASS  flat-shift-slow-setup         WNS 3.567 ns, TNS 0.000 ns; limit at least +0.200 ns
   SIGNOFF PARTIAL mapocho_atvd (not signed off): 2 passed
   figures: period_ns=7.692 setup_slack_ns=0.6862 hold_slack_ns=0.15112

Before and after
----------------

Positions are centres in um. Lengths are the placement estimate's and the
router's, by layer (Metal2 to Metal5). Slack is the correlation check's, on
the routed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - R020 (26fb052)
     - R021 (13e889e)
     - build of febb8eb
     - R024 (2806e67)
   * - window bit 18, lane 18's sum registers
     - 3213,1949 and 3182,1983
     - 3204,1952 and 3178,1978
     - not studied
     - 2658,2047 and 2582,2029
   * - window bit 18's net, estimated, routed
     - 71 um, 72 um (M4 66)
     - 48 um, 51 um (M2 33, M3 17)
     - not studied
     - 69 um, 81 um (M2 59, M3 22)
   * - lane 18's path: cells, wire estimated and routed
     - 29, 720 and 728 um
     - 32, 903 and 920 um (M2 301, M3 388, M4 230)
     - not studied
     - 33, 735 and 762 um (M2 243, M3 377, M4 142)
   * - lane 18's path: slack estimated, extracted
     - 1.585, 1.601 ns
     - 0.708, 0.556 ns
     - not studied
     - 1.148, 1.111 ns
   * - top's worst path, estimated
     - vid_luma_pin[0] to scan_out[8]
     - window bit 18 to lane 18
     - u_top_reset to the peak finder's reset pins
     - u_top_reset to the peak finder's reset pins
   * - top correlation-wns: estimate, extracted
     - 0.697, 0.863 ns (+166 ps)
     - 0.708, 0.556 ns (-152 ps)
     - 0.255, 0.399 ns (+144 ps)
     - 0.125, 0.262 ns (+137 ps)
   * - partition correlation-wns
     - passed
     - passed
     - 0.248, 0.292 ns (+44 ps)
     - 0.248, 0.292 ns (+44 ps)
   * - scan_en route, after the tree and routed
     - unbounded (4.7 ns flat)
     - 1.9, 2.2 ns
     - 2.1, 2.7 ns
     - 1.0, 1.6 ns
   * - top setup: route stage, ECO stage
     - +0.863, +0.899 ns
     - +0.556, +0.654 ns
     - +0.399, +0.406 ns
     - +0.262, +0.787 ns
   * - top hold (fast): route stage, ECO stage
     - +0.093, +0.115 ns
     - +0.052, +0.133 ns
     - +0.069, +0.123 ns
     - +0.095, +0.121 ns
   * - top setup and hold, sign-off
     - +0.649, +0.133 ns
     - +0.529, +0.135 ns
     - not run
     - +0.686, +0.151 ns
   * - flat setup: func slow, shift slow
     - +0.376, -0.339 ns
     - +0.376, +1.588 ns
     - not run
     - +0.465, +3.567 ns
   * - flat hold (fast), func
     - +0.127 ns
     - +0.128 ns
     - not run
     - +0.130 ns

Open and unchecked
------------------

The top's worst routed path in R024, as in the build of febb8eb, runs from
the top reset synchronizer's last stage (u_top_reset.stage_q[1]) to the
peak finder's reset pins. That flop's output also feeds the next flop of
chain 8, u_io_reset.stage_q[1], 1.7 mm away in the south strip, through a
buf_1 that carries the whole wire (0.28 pF on the estimate), and the
estimate prices that stage 247 ps slow. The extraction is therefore 137 ps
above the estimate. The check passes, since it bounds only a drop, but the
figure is 37 ps outside 100 ps either way. The ECO stage mends the path
(+0.787 ns). A scan hop of that length would be better split off at the
stitch, which is shared with the partition and was not changed here. The
route stage's own setup (+0.262 ns) is below R021's, for this path.

tb/pending still lists mapocho_atvd-correlation-wns, so ``make correlation``
fails on the row that no longer fails. It must be taken out when this is
merged.

Only the slack and electrical groups of the sign-off command ran, and each
figure comes from one build at four threads. The correlation of the window
bits was not studied in the build of febb8eb. No RTL was changed.
