R008: estimate figures that follow the detailed route
=====================================================

The third attempt makes the estimate follow where and how far the router
actually takes each net. The global route is 0.95 times the routed length in
the partition and 1.07 times at the top (medians), and it gives a net's main
layer a different layer from the router's for 28% and 34% of the nets
(R006, baseline). The run started from b9f54a2 with the new ``ch_vsb.sv``
coefficients and the figures of this record in force
(``flow/tech/rc_routed.tsv``, as first fitted), built with ``make final``
and judged with ``make correlation``. The section at 7f4a73d gives the
figures in force now.

Method
------

``flow/tech/fit_rc.py --method routed`` works in two steps on the baseline
layouts of R006. First, one resistance and one capacitance a layer are
fitted to extraction on the routed lengths of the DEF, so that each figure
is the cost of a um of routed wire on that layer (a via's resistance too).
Each net's routed cost then follows it onto the global route: a layer's
figure is the routed cost of the nets on it, each shared out by the net's
estimated length on that layer, over the estimated length of the layer. A
layer that the global route uses more than the router gets a figure
closer to the layers that the router moved those nets to.

In the partition this evens the layers out (0.134 to 0.146 fF/um). At the
top TopMetal1 gets 0.145 ohm/um, since the nets that use it for a stretch
are routed mostly on Metal2 to Metal5.

Result
------

.. list-table:: Nets over 100 um, estimate against extraction by main layer (C median, C within 10%, R within 10%)
   :header-rows: 1

   * - Level, layer
     - Stock (R006 baseline)
     - Routed
   * - partition, Metal2
     - 1.096, 46.8%, 0.0%
     - 0.901, 46.6%, 47.8%
   * - partition, Metal3
     - 0.960, 36.6%, 0.0%
     - 0.882, 40.9%, 42.5%
   * - partition, Metal4
     - 1.167, 31.5%, 0.0%
     - 0.964, 50.4%, 82.3%
   * - partition, Metal5
     - 0.901, 35.7%, 0.0%
     - 0.987, 48.2%, 85.1%
   * - partition, all
     - 1.073, 34.8%, 0.0%
     - 0.930, 47.3%, 69.5%
   * - top, Metal2
     - 1.085, 48.8%, 0.5%
     - 0.902, 46.1%, 73.6%
   * - top, Metal3
     - 0.918, 31.2%, 0.2%
     - 0.891, 40.2%, 69.5%
   * - top, Metal4
     - 1.108, 36.8%, 0.2%
     - 0.912, 46.3%, 66.7%
   * - top, Metal5
     - 0.783, 17.1%, 0.1%
     - 0.917, 42.1%, 20.5%
   * - top, TopMetal1
     - 0.973, 48.9%, 0.0%
     - 0.977, 43.6%, 2.8%
   * - top, all
     - 0.907, 28.7%, 0.2%
     - 0.907, 42.3%, 47.8%

The medians come out 7 to 9% low at both levels. Sharing a net's cost by
its estimated length is right on average over a layer's nets, but the fit
that gives the routed cost is one of least relative error, whose own median
is under 1 (0.99 in the partition, 0.95 at the top), and the transfer adds
the spread of the routed length. The share within 10% stays under the
fitted figures of R006 at both levels. At the top, resistance is worse than
the stock figure's on TopMetal1 and Metal5, because a net's resistance
lies mostly in its thin layers however little of its length they carry.

Timing agrees best of the three attempts: on the routed netlist the
estimate after the tree is within 15 ps (partition) and 146 ps (top,
pessimistic) of extraction. The route stage's extraction, read back, gives
+0.393 ns and +0.520 ns, and the ECO ends at +0.393 ns and +0.839 ns with
hold at +0.143 and +0.120 ns, no router violation and no antenna violation.

In these runs the flow's extraction took each via's resistance from the
estimate figures in force instead of the kit's 20 ohm a cut (mended in
416d9e5). The resistance columns compare the estimate with that
extraction.

At 7f4a73d
----------

Two changes reached the flow during this work: the extraction now takes
the kit's 20 ohm a via cut (416d9e5), and the top's south strip has a
clock tree of its own (c8f3142). Both levels were built again at 7f4a73d
with the stock figures, the figures were fitted again by the same method
on those layouts, and both levels were built with them. These are the
figures in force (``flow/tech/rc_routed.tsv``). A via now fits at 20 ohm,
and set_wire_rc takes 1.70 ohm/um (partition) and 0.68 ohm/um (top), since
the placement estimate has no via of its own to carry that resistance.

.. list-table:: Nets over 100 um at 7f4a73d (C median, C within 10%, R within 10%)
   :header-rows: 1

   * - Level, layer
     - Stock
     - Routed
   * - partition, Metal2
     - 1.096, 46.8%, 1.4%
     - 0.902, 44.4%, 25.6%
   * - partition, Metal3
     - 0.960, 36.6%, 1.5%
     - 0.889, 44.1%, 26.2%
   * - partition, Metal4
     - 1.167, 31.5%, 4.2%
     - 0.985, 51.0%, 54.3%
   * - partition, Metal5
     - 0.901, 35.7%, 0.7%
     - 1.001, 52.3%, 63.7%
   * - partition, all
     - 1.073, 34.8%, 2.7%
     - 0.947, 48.9%, 46.3%
   * - top, Metal2
     - 1.085, 52.0%, 2.0%
     - 0.904, 47.0%, 26.5%
   * - top, Metal3
     - 0.946, 35.2%, 9.0%
     - 0.913, 47.4%, 33.1%
   * - top, Metal4
     - 1.089, 37.4%, 3.9%
     - 0.951, 55.2%, 47.7%
   * - top, Metal5
     - 0.743, 13.8%, 18.7%
     - 0.931, 42.9%, 39.5%
   * - top, TopMetal1
     - 0.965, 46.5%, 10.6%
     - 1.028, 50.8%, 28.7%
   * - top, all
     - 0.908, 29.0%, 11.6%
     - 0.928, 46.9%, 37.1%

.. list-table:: Setup WNS at the slow corner at 7f4a73d (ns)
   :header-rows: 1

   * - Level, figures
     - Routed netlist, estimate
     - Routed netlist, extracted
     - Extracted less estimate
     - ECO, setup and hold
   * - partition, stock
     - -0.226
     - +0.319
     - +545 ps
     - +0.305, +0.145
   * - partition, routed
     - +0.286
     - +0.309
     - +23 ps
     - +0.301, +0.145
   * - top, stock
     - +0.248
     - +0.353
     - +105 ps
     - +0.618, +0.121
   * - top, routed
     - -0.434
     - +0.061
     - +495 ps
     - +0.599, +0.120

The route stage meets timing on its extraction at both levels, though the
top keeps only 61 ps, on the reset paths from ``u_top_reset`` to the
correlator. No router or antenna violation is left. The top's incremental
global route after repair leaves one gcell edge over its tracks near
(1569.6, 1900.8) um, which the detailed route clears.

Not checked here: sign-off's own extraction and corners, which were not
run on this layout.

Not kept in force
-----------------

Sign-off's electrical check was then run on trial builds of the whole flow
with this table in force (commits ba8f674 and e619a28, both levels to GDS,
``signoff run --only electrical,slack,clocks,antenna``). The partition
passed both times. At the top the ECO twice left partition outputs driving
about 1.6 mm of wire to their first buffer::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst wire11443/A 3.472 ns (at most 2.507)
    fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew12179/A 3.76 ns (at most 2.507)

The lower wire resistance of the table let repair at placement space the
repeaters of these nets further apart than the routed wires allow, and the
ECO's buffering did not recover it. The stock figures, with which both
levels had passed the same checks, were put back in force (RC_TABLE in
flow/tech/make_tech.py), and the table stays beside them for a later
attempt together with a repair margin on long nets.
