R006: correlation record, and estimate figures fitted to extraction
====================================================================

The customer asks that the estimates before routing put the wire
capacitance of 90% of the nets over 100 um within 10% of extraction, and
that the extracted setup WNS falls no more than 150 ps below the estimate
after the clock tree. This record covers the new correlation record
(``make correlation RECORD=1`` writes runs/correlation.rst), what it showed
about the two sides, the timing figure, and the first of three attempts at
the figures: one resistance and one capacitance a layer fitted to the
design's own extraction. R007 and R008 hold the other two.

Both levels were built in a folder of their own with ``make final`` and
judged with ``make correlation``. The first build, at b9f54a2 as
committed, gave the figures of R005 again (35.2% and 28.8% of nets within
10%). The new ``ch_vsb.sv`` coefficients then arrived, and every figure
below is on that RTL: the baseline (stock figures) and each attempt.

What the record holds
---------------------

For each level and each net's main routed layer, the record gives the
median of estimate over extraction, its 10th and 90th percentile and the
share within 10%, for capacitance and for resistance. Beside it stand the
wire length of each layer as the router drew it and as the estimate prices
it, the best single capacitance a layer on either length, and what each
side counts. The estimate's own lengths come from the estimate itself: it
is linear in each layer's figure, so one run a layer at 1 fF/um (the other
layers at next to nothing) gives every net's length on that layer.

What the two sides count
------------------------

Both sides count the same things, with one exception (vias), and both are
at the nominal corner:

- Couplings are in both D_NET totals. In extraction 46% (partition) and
  55% (top) of the total are couplings kept by pairs, and couplings under
  the threshold are grounded into the net. The estimate has none, so its
  figure a layer has to carry them.
- Pin capacitance is out on both sides: both files say ``PIN_CAP NONE``,
  and the timer reports the D_NET total of a net as its wire capacitance
  with the pins apart (0.2516 pF of wire and 0.0042 to 0.0050 pF of pins
  on the top's ``u_top_reset.stage_q[1]``).
- Vias carry 0.074 fF (partition) and 0.099 fF (top) each in extraction,
  fitted with the routed lengths, from their landing metal. The estimate
  counts none: a capacitance given to the via layers left the top's
  estimate unchanged. At some 16 vias a net that is up to a tenth of a
  100 um net.
- The flow extracts with the kit's ``IHP_rcx_patterns.rules``, which hold
  one nominal model. The stock figures are the platform's, correlated by
  the platform against the same rules on other designs. Sign-off's slow
  corner (1.12 times the capacitance) is outside this comparison.
- The global route is not the routed wire. The estimate's length of a net
  is 0.95 times the routed length in the partition (0.86 to 1.09, 67% of
  nets within 10%) and 1.07 times at the top (0.96 to 1.27, 56%). The
  partition's global route puts 1.30 times the routed length on Metal5 and
  0.66 times on Metal3, and a net's main layer differs for 28% (partition)
  and 34% (top) of the nets.

The stock figures have systematic errors: medians of 1.10 (Metal2), 0.96,
1.17 and 0.90 (Metal5) in the partition, and 0.78 on the top's Metal5,
whose stock figure (0.086 fF/um) is half its extraction. Their resistance
is 1.6 to 2.4 times extraction's, which gives about 0.45 ohm/um on Metal2
to Metal5, as the rules' 0.44 does. In these runs the extraction also took
each via's resistance from the estimate figures in force instead of the
kit's 20 ohm a cut (mended in 416d9e5), so the resistance columns of R006
to R008 compare the estimate with that extraction.

The scatter is larger still, and it sets the limit. The extracted
capacitance per routed um is within 10% of its layer's median for only 47%
of the nets at both levels, since half of it is coupling to neighbours that
come and go along the net. With the routed lengths known exactly, the best
single capacitance a layer brings 51% (partition) and 46% (top) of the nets
within 10%. No set of figures a layer can reach 90%.

Attempt 1: figures fitted to the design's extraction
----------------------------------------------------

``flow/tech/fit_rc.py --method fitted`` fits one capacitance a layer to the
baseline's extraction on the estimate's own lengths, by least squares of
the relative error, and one resistance a layer with a via resistance the
same way. The set_wire_rc figures, which the tree stage's estimate uses,
are fitted on the placement estimate's lengths. Each level has its own
figures, since the top's wires see more coupling (Metal3 0.174 against
0.154 fF/um on routed lengths). ``flow/tech/make_tech.py`` writes them into
rc.tcl, one block a level.

The first build fitted set_wire_rc by relative error too, which gave the
top 0.19 ohm/um: most of its nets over 100 um run on TopMetal1. Nets over
1 mm show 0.37 ohm/um. The second build fits set_wire_rc by plain least
squares, so that long nets weigh by their size (0.37 ohm/um and 0.140
fF/um at the top). ``flow/tech/rc_fitted.tsv`` holds these figures.

.. list-table:: Nets over 100 um, estimate against extraction by main layer (C median, C within 10%, R within 10%)
   :header-rows: 1

   * - Level, layer
     - Stock (baseline)
     - Fitted, second build
   * - partition, Metal2
     - 1.096, 46.8%, 0.0%
     - 0.943, 62.6%, 21.5%
   * - partition, Metal3
     - 0.960, 36.6%, 0.0%
     - 0.932, 57.0%, 14.1%
   * - partition, Metal4
     - 1.167, 31.5%, 0.0%
     - 0.987, 53.7%, 65.7%
   * - partition, Metal5
     - 0.901, 35.7%, 0.0%
     - 1.047, 48.7%, 47.3%
   * - partition, all
     - 1.073, 34.8%, 0.0%
     - 0.975, 54.3%, 47.0%
   * - top, Metal2
     - 1.085, 48.8%, 0.5%
     - 0.935, 47.5%, 81.7%
   * - top, Metal3
     - 0.918, 31.2%, 0.2%
     - 0.927, 49.8%, 80.5%
   * - top, Metal4
     - 1.108, 36.8%, 0.2%
     - 0.928, 49.4%, 77.1%
   * - top, Metal5
     - 0.783, 17.1%, 0.1%
     - 0.950, 46.9%, 48.4%
   * - top, TopMetal1
     - 0.973, 48.9%, 0.0%
     - 0.968, 57.9%, 72.5%
   * - top, all
     - 0.923, 28.7%, 0.2%
     - 0.937, 48.9%, 67.6%

The first build gave 52.5% (partition) and 50.1% (top). The fit removes
the systematic errors (medians 0.93 to 1.05) and comes close to the limit
above, but the per-net scatter stays: the 10th to 90th percentile still
spans 0.80 to 1.20.

Timing is where this attempt fails. Both builds left the top's extracted
route-stage WNS negative, at -0.077 ns and -0.214 ns, against +0.262 ns
with the stock figures, on the reset paths from ``u_core_reset`` to the
partitions and from ``u_top_reset`` to the correlator's clock gates. These
run through nets of 2 mm or so, driven by small cells, where the estimate
of a single net is off by 15 to 40%. The second build's WNS figure fails
too:

::

    FAIL  mapocho_atvd-correlation-wns       extracted setup WNS -0.214 ns against 0.267 ns estimated as after the tree, on the routed netlist (-481 ps); limit 150 ps below at most

The ECO repairs both levels (+0.396 ns and +0.916 ns, hold +0.145 and
+0.121 ns, no router or antenna violation), but the route stage must meet
timing on its own, so these figures are not kept. The figures of R008 are
in force.

Setup WNS after the tree against extraction
-------------------------------------------

At b9f54a2 the top's post-CTS WNS was -0.778 ns and its route-stage WNS
+1.154 ns. Three things separate the two, and only the last is the
estimate's own error:

- The route stage times no wire. It extracts and writes the SPEF but does
  not read it back, and the router's timer sees no wire until it does. Read
  back on the same database, the top gives -0.151 ns (not +1.154) and hold
  +0.091 ns (not -0.541), and the partition +0.346 ns (not +0.420).
- The netlists differ. The global-route stage repairs at the route margins
  (0.25 ns setup) between the two and adds 1,725 cells at the top, among
  them buffers on the worst path's long nets.
- After the tree the stage reads the constraints again, which sources the
  estimate figures anew and ends the rules forecast that the tool hook
  (tools/) sets at every stage's load. The post-CTS estimate is the only
  one on the stock figures, and their resistance is four to five times
  extraction's. On the worst path, ``u_core_reset.stage_q[2]`` to
  ``u_channel0/rst_core_n``, one buf_1 took 0.736 ns behind some 1.8 mm of
  wire, against 0.144 ns extracted.

The port budgets follow the tree's mean arrival on both sides, and scan_en,
which the layout flow times and sign-off holds at 0, set neither WNS: the
tree stage's figure is -0.778 ns either way.

The check now times both sides itself (scripts/correlation_slack.tcl),
with the functional constraints as sign-off reads them (scan_en at 0), the
slow corner, propagated clocks and no repair margin. The verdict compares
the routed netlist estimated as the tree stage estimates it with the same
netlist's extraction, read back. The tree stage's own netlist and the
stages' own figures stand beside it in the record.

.. list-table:: Setup WNS at the slow corner (ns), stock figures
   :header-rows: 1

   * - Level
     - Tree stage, estimate
     - Routed netlist, estimate
     - Routed netlist, extracted
     - Stage figures, cts and route
   * - atvd_channel, b9f54a2
     - 0.180
     - 0.152
     - 0.346
     - 0.179, 0.420
   * - mapocho_atvd, b9f54a2
     - -0.778
     - -0.947
     - -0.151
     - -0.778, 1.154
   * - atvd_channel, new coefficients
     - 0.167
     - -0.226
     - 0.338
     - 0.157, 0.411
   * - mapocho_atvd, new coefficients
     - -0.722
     - -0.313
     - 0.262
     - -0.722, 0.902

On the same netlist the stock estimate is 0.11 to 0.80 ns pessimistic
(0.55 and 0.11 ns at 7f4a73d). The figure passes, since the requirement
bounds only a fall. With the figures of R008 at 7f4a73d the two sides
agree within 23 ps in the partition, and at the top the estimate is 495 ps
pessimistic. At the top a few nets of 2 mm or so set the worst path, and
the estimate of each is off by 15 to 40%, so the figure moves by half a
nanosecond from one layout to the next.

Not checked here: sign-off's own extraction and corners, and the layout
faults other than correlation's, which need a whole sign-off run.
