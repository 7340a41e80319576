R036: release 4.2's steps (line loop, GCR capture, top flow)
============================================================

Release 4.1's line loop took a later jump's whole phase error as a rate
error, and its GCR capture declared done at sum 1,023 of the last field
whatever the fields had given (design review, DC-5 and DC-6). This record
keeps each step that decided something. Layout figures are from the
development build at 8 threads, on the flow's extraction unless they say
sign-off.

Line loop in the model
----------------------

Grids of starts, 40 lines of clean standard frames each with the
recommended registers (``signals.synthesize`` and
``signals.recommended_registers``): 61 starts 0.15 line apart over the
first nine lines of each field's vertical interval and 12 starts in the
picture, per standard and line rate. A start counts as locked from the
hsync after which every line holds exactly N outputs.

.. list-table::
   :header-rows: 1

   * - Model
     - Worst lock, hsync number (of 134 starts a grid)
     - Final ``|e|`` at nominal rate, samples
   * - release 4.1
     - 39 at 525 nominal; 16, 16, 15 and 15 starts of the four vertical
       interval grids still cut lines after the 31st hsync
     - up to 225
   * - rate error less ``e - (e >> kp)``, within N/8
     - at most 10 at nominal, but 39 at +6%: four starts per standard
       stayed at ``e`` = +224 samples
     - up to 3.2
   * - the same within N/4
     - at most 10 at nominal, +6% and -6%
     - up to 3.2
   * - within N/4, residual after the clipped step (release 4.2)
     - at most 10 at nominal, +6% and -6%, both standards
     - up to 0.24 (median 0.04)

The N/8 gate trapped lines 6% long after a wrong first edge had set the step
to -6.25%: the true rate error against that step was 12.3% of a line, over
the gate, so every later jump set the phase only. A line in range against a
step at the far end of its range gives at most an eighth of a line, so the
gate now stands at a quarter. The residual of a track is what the phase
step left after ``mu``'s clip at the due sample. With ``e - (e >> kp)``,
which ignores the clip, the first jump after a negative track took a rate
error about 1.6 samples too large, and ``e`` hung at 3 to 5 samples for 30
lines. At +6% and -6% the final ``e`` of about 0.9 sample comes from the
truncated rate factor ((4096 << 6) / N rounds 152.76 to 152), as in
release 4.1.

The RTL matches the model in every partition and top run. The partition's
``start`` case kept its locked input, on which the loop now settles in two
edges, so no sample after an edge sample lacks an output there. That corner
moved to the new ``update_wait`` run (lines 4% long from line 3.3, two such
edges).

Development build
-----------------

The first build of the mended RTL (ae7d79f) routed both levels cleanly. The
partition holds 72 registers more after synthesis (4,236) and 547,564 um2 of
placed cells, 63.04% of its fixed outline, where the floorplan check's
window stood at 61.5% to 62.0%. The window moved to 62.5% to 63.5% with the
reason in the design plan, "Partition outline". The layout check then
failed at the top's placement:

.. code-block:: text

   FAIL  mapocho_atvd place: -0.409 ns setup WNS, not listed in tb/pending

The path ran from ``u_io.aud_valid_pin[2]``, the last flop of chain 8 at
(3,147, 38) um in the south strip's south-east corner, to ``scan_out[8]`` at
(40, 1,990) um. The serpentine's last band had turned east with the count of
bands. The stitch now turns the first band so that the last one ends at the
side of its port (744f060), and the top's placement came to +1.016 ns.

That placement left sign-off's slack check at +0.156 ns on the
correlator's profile write data, against +0.351 ns on the flow's extraction
after the ECO round:

.. code-block:: text

   u_corr.index_q[5] -> _17883_ (inv_2, 294 fF) -> ... -> rebuffer4687..4690 (four buf_1 in series, 8 loads each)
     -> _22608_ -> _22612_ -> rebuffer4781 (buf_1, 121 fF) -> _22613_ -> u_corr.sram_wdata_q[13]/D   slack +0.156 ns

The top's ECO round now repairs to 0.45 ns, as the partition's does to
0.35 ns: flat timing's floor of +0.20 ns, the 0.195 ns that sign-off read
below the flow and 0.06 ns for the spread between builds. The first rebuild
with that target reran from floorplan to global route and left the ECO
round as it was, because the route, ECO and abstract stamps did not hold
the level's setup files; they do now.

.. list-table::
   :header-rows: 1

   * - Build
     - Top place WNS
     - Top ECO WNS / hold
     - Sign-off slack check, top setup / hold
   * - ae7d79f
     - -0.409 ns
     - +0.812 / +0.142 ns
     - not run
   * - chain 8 at its port's side
     - +1.016 ns
     - +0.351 / +0.138 ns
     - +0.156 / +0.160 ns
   * - 744f060 (ECO target 0.45 ns)
     - +1.016 ns
     - +0.563 / +0.138 ns
     - +0.482 / +0.160 ns

The partition was the same in all three: ECO +0.352 ns setup and +0.135 ns
hold, sign-off's slack check +0.356 and +0.146 ns. On 744f060's development
build every item of ``make layout-checks`` passed, with the equivalence
proof of each level and the gate-level runs among them.

First release run
-----------------

The first ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of 744f060 stopped at the partition:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1725 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 18 (all): rtl/channel/ch_linepll.sv:157: bit 3 of '(line_ki > 4'd10) ? 4'd10 : line_ki' stuck at 0, in the logic of u_linepll.factor
           note: survivor 22 (all): rtl/channel/ch_linepll.sv:153: u_linepll.standard_625 stuck at 0
   SIGNOFF FAIL atvd_channel (not signed off): 27 passed; failed: mutants

The other three survivors of the draw (5, 7 and 20) and the control
survivor (97) are release 4.1's. Every run used ki 6, and no rate error came
near a quarter line, so neither new mutant could show. The partition's new
``loop_gains`` run (7b83327) reads the factor at ki 9 and 12 and puts a 625
rate error of 431.5 samples between the two standards' windows; it fails on
both mutants written by hand and passes on the RTL. The top was not reached
in that run.

