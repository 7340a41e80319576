R012: estimate figures for release 2.0, and a spacing rule for long nets
========================================================================

Release 2.0 chooses its estimate figures in two parts: the per-layer R and
C that price the global route (``set_layer_rc``, table ``RC_LAYERS``) and
the wire figures that placement and the clock tree's repair use
(``set_wire_rc``, table ``RC_WIRES``). Every build here is both levels from
RTL to GDS with ``make final`` on the commit named, judged with ``make
correlation``. All builds carry the top's new clock and long-net steps
(record R013), so the figures compare like with like.

Candidates
----------

R006 to R008 had three sets beside the platform's. The fitted one gave the
best capacitance correlation (54.3% and 50.1%), but it broke the top's
route stage (-0.214 ns) and correlation-wns (-481 ps) on reset nets of about
2 mm driven by small cells, and the routed-length set left six partition
outputs driving 1.6 mm unbuffered (slew). Both causes are now mended in the
top's flow (R013): the reset nets are trees, and every net over 1 mm, or over
600 um from a partition output, gets a buffer beside its driver. The
fitted set was fitted again on this flow's own layouts (build of 3d04254 with
the platform's figures) by ``flow/tech/fit_rc.py --method fitted``, which
wrote ``flow/tech/rc_fitted.tsv``. Its ``set_wire_rc`` figures are fitted on
the placement estimate's lengths: 0.660 ohm/um and 0.154 fF/um at the top,
against the platform's 2.07 ohm/um and 0.173 fF/um.

.. list-table:: Both levels, platform's figures against the fitted set (flow extraction, slow corner)
   :header-rows: 1

   * - Figure
     - Platform's (3d04254)
     - Fitted (8ac2cee)
   * - partition: nets over 100 um within 10% (C)
     - 32.4% of 3,114
     - 52.4% of 3,131
   * - top: nets over 100 um within 10% (C)
     - 28.3% of 3,561
     - 51.9% of 3,561
   * - partition: correlation-wns (extracted less post-CTS estimate)
     - +267 ps
     - +238 ps
   * - top: correlation-wns
     - +88 ps
     - +374 ps
   * - partition: route stage setup, hold
     - +0.320 ns, +0.093 ns
     - +0.312 ns, +0.099 ns
   * - top: route stage setup, hold
     - +0.633 ns, +0.085 ns
     - +0.605 ns, +0.067 ns
   * - top: cells placed, after the tree, routed, after the ECO
     - 22,683; 24,978; 26,398; 28,294
     - 22,375; 24,398; 25,983; 27,614
   * - top: standard-cell area after the ECO
     - 463,450 um2
     - 457,401 um2
   * - top: own power, typical corner (flow estimate, 10% input activity)
     - 23.1 mW
     - 18.3 mW
   * - router violations, antenna faults, both levels
     - 0, 0
     - 0, 0

Both sets keep correlation-wns passing and the route stage positive at both
levels, so the one with the better capacitance correlation is in force: the
fitted set, for the layers and for ``set_wire_rc`` alike (``RC_LAYERS`` and
``RC_WIRES`` in the Makefile). The top synthesizes to 19,175 cells. With
the fitted wire figure its repair adds 8,439 cells to GDS where the
platform's added 9,119, and R009 (platform's figures, release 1.0 flow)
went from 19,228 to 27,795. The power figures are the flow's own
``report_power`` on the top's cells alone with a default activity, an
estimate for comparison only; sign-off's figure on the workload is in the
README.

The fitted set puts about half of the nets within 10%, as R006 did. The
scatter is what remains: the extracted capacitance per routed um of a layer
still spans about 0.8 to 1.2 of its median from the 10th to the 90th
percentile, since half of it is coupling to neighbours that come and go.

Attempt: twice the spacing on long nets
---------------------------------------

The attempt aims at that scatter. Before the global route each signal net
whose pins span 80 um or more got a non-default rule with twice the layer's
spacing (``create_ndr -spacing *2``, ``assign_ndr``), so that its
coupling is smaller and steadier. The trial (own build folder, commit
3d04254 with the rule added at both levels and the platform's figures)
gave:

.. list-table:: Partition, nets over 100 um by main layer
   :header-rows: 1

   * - Layer
     - Extracted fF/um, without and with the rule
     - 10th to 90th percentile of estimate over extraction, without and with
   * - Metal2
     - 0.1480, 0.1236
     - 0.959 to 1.277, 0.906 to 1.316
   * - Metal3
     - 0.1528, 0.1250
     - 0.685 to 1.189, 0.785 to 1.251
   * - Metal4
     - 0.1321, 0.1132
     - 0.955 to 1.425, 0.942 to 1.300
   * - Metal5
     - 0.1338, 0.1138
     - 0.686 to 1.166, 0.759 to 1.171

With the platform's figures the partition reached 42.3% of 3,416 nets within
10% (32.4% without the rule), and with figures fitted to that same layout
57.6%, against 52.4% for the fitted set without the rule. The partition's
detailed route took 67 s against 4 to 8 s, its route stage setup fell from
+0.320 to +0.163 ns, and hold after the ECO from +0.134 to +0.008 ns. At the
top the rule took 4,371 nets, and the router's first pass left 195,871
violations after five minutes, so the run was stopped as not converging.

The rule is not kept: it raised the partition's figure by about five points,
far short of 90%, cost setup and hold margin there, and the top does not
route with it. The correlation rows stay in signoff/pending with the fitted
set's figures. What limits them is unchanged from R006: one capacitance a
layer cannot follow each net's coupling, and the global route's length is
within 10% of the routed length for about two thirds of the nets.

Not checked here: sign-off's own extraction and corners (the release run,
R014, has them), and a second build of the top with a longer threshold for
the rule.
