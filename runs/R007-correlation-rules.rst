R007: estimate figures from the kit's extraction rules
======================================================

The second attempt at the estimate takes no figure from an extraction. The
capacitance of each layer comes from the kit's extraction rules, evaluated
at the widths, spacings and surroundings that the router drew in the
baseline layouts of R006. The run started from b9f54a2 with the new
``ch_vsb.sv`` coefficients and the figures of this record in force
(``flow/tech/rc_rules.tsv``), and was built with ``make final`` and judged
with ``make correlation``.

Method
------

``flow/tech/fit_rc.py --method rules`` reads every straight piece of wire
in the routed DEF, signal and supply. For each side of each signal wire it
finds the nearest metal on the same layer and the length along the wire
that faces it, out to 2.52 um, where the rules' tables end. The rules give
coupling and fringe capacitance per side at that spacing, interpolated
between rows, for a wire over the nearest metal below and under the nearest
metal above. Each layer below and above is taken with its drawn density
(Metal1 as full, since it holds the rails and the cells' own shapes). The
resistance is the rules' figure over the substrate (0.44 ohm/um on Metal2
to Metal5). The rules give vias no resistance, so a via stays at the
platform's 2 ohm.

A first version counted the blocks' abstracts as metal below TopMetal1.
That gave the top's TopMetal1 0.175 fF/um, half as much again as the fit on
routed lengths (0.117), so only drawn metal counts now.

.. list-table:: Derived against fitted on the routed lengths (fF/um)
   :header-rows: 1

   * - Layer
     - Partition, rules
     - Partition, fit
     - Top, rules
     - Top, fit
   * - Metal2
     - 0.1433
     - 0.1452
     - 0.1404
     - 0.1490
   * - Metal3
     - 0.1366
     - 0.1537
     - 0.1548
     - 0.1742
   * - Metal4
     - 0.1227
     - 0.1242
     - 0.1204
     - 0.1400
   * - Metal5
     - 0.1081
     - 0.1179
     - 0.1461
     - 0.1501
   * - TopMetal1
     -
     -
     - 0.1160
     - 0.1166

Result
------

The rules describe a um of routed wire well, within 1 to 11% in the
partition. The estimate is not routed wire, though. In the partition the
global route is 0.95 times the routed length at the median and puts 1.3
times the routed length on Metal5, where the rules give the least. The
extraction also carries 0.07 to 0.10 fF a via (fitted with the routed
lengths), which the estimate cannot hold. The partition's medians therefore
fall to 0.78 to 0.88, and its share within 10% falls below the stock
figures'. Resistance is the best of the three attempts.

.. list-table:: Nets over 100 um, estimate against extraction by main layer (C median, C within 10%, R within 10%)
   :header-rows: 1

   * - Level, layer
     - Stock (R006 baseline)
     - Rules
   * - partition, Metal2
     - 1.096, 46.8%, 0.0%
     - 0.842, 25.3%, 55.5%
   * - partition, Metal3
     - 0.960, 36.6%, 0.0%
     - 0.784, 11.7%, 54.9%
   * - partition, Metal4
     - 1.167, 31.5%, 0.0%
     - 0.877, 37.6%, 90.9%
   * - partition, Metal5
     - 0.901, 35.7%, 0.0%
     - 0.828, 26.7%, 93.4%
   * - partition, all
     - 1.073, 34.8%, 0.0%
     - 0.838, 28.5%, 79.4%
   * - top, Metal2
     - 1.085, 48.8%, 0.5%
     - 0.864, 28.6%, 54.3%
   * - top, Metal3
     - 0.918, 31.2%, 0.2%
     - 0.910, 43.8%, 67.3%
   * - top, Metal4
     - 1.108, 36.8%, 0.2%
     - 0.877, 36.4%, 88.3%
   * - top, Metal5
     - 0.783, 17.1%, 0.1%
     - 0.968, 50.7%, 94.2%
   * - top, TopMetal1
     - 0.973, 48.9%, 0.0%
     - 1.026, 52.7%, 74.5%
   * - top, all
     - 0.923, 28.7%, 0.2%
     - 0.926, 45.0%, 80.1%

Timing stays met. On the routed netlist the estimate after the tree comes
within 13 ps (partition) and 221 ps (top, pessimistic) of extraction. The
route stage's own extraction, read back, gives +0.353 ns and +0.692 ns, and
the ECO ends at +0.365 ns and +0.854 ns with hold at +0.143 and +0.125 ns,
no router violation and no antenna violation.

In these runs the flow's extraction took each via's resistance from the
estimate figures in force, 2 ohm here, instead of the kit's 20 ohm a cut
(mended in 416d9e5). The resistance columns compare the estimate with that
extraction.

Not checked here: sign-off's own extraction and corners, which were not
run on this layout.
