R010: first runs of the AGC's ECO
=================================

Release 1.1 changes the AGC's sync-tip measurement (design review DR-23) by
a functional ECO on the release 1.0 partition (eco/). These runs built the
ECO stage on a copy of the release build folder (run R009's layouts, the same
bit for bit) and decided how the ECO is done. Timing is the flow's own, on
its extraction, at the slow corner (setup) and the fast one (hold).

The layout tool's own ECO command
---------------------------------

The layout tool has a command that takes a routed design to a new netlist.
Given the patched RTL's synthesized netlist on a copy of the release
database, it returned 11,331 changed nets, took all 4,988 scan flops back to
plain flops and removed 6,644 cells, among them the clock tree and the
repair buffers, which the synthesized netlist does not have (log excerpt in
tools/). It does not serve a scan-stitched, repaired layout, so the project
copies the changed cones itself (eco/cones.py, eco/lib/edit.tcl).

Finding the changed registers
-----------------------------

Synthesis maps the whole partition at once, so the frozen and the patched
netlists differ in structure at 3,504 registers outside the AGC and at 148
inside it. Inside the AGC the cones that differ are first tried on 1,024
random patterns, and those that agree are proved equal by a solver with a
time limit of 5 s each: 69 were proved or left undecided after agreeing (8,
all in the multiplier), and kept. That leaves 18 new registers (the tip sum
and its valid flag), 79 changed ones (the gain and clamp loop, the
back-porch sum and count, ``pos[0]``) and 14 removed (the line minimum and
the top bits of the shorter back-porch sum and count). Registers outside the
AGC keep their cones; the equivalence proofs of the final netlist cover
them. The patch as released, with the fixes of DR-28 and DR-31, adds two
more registers (``level_valid`` and ``sync_missing``): 20 new, 79 changed
and 14 removed, with 436 gates copied and 45 gates of the start database
reused.

Trials and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Fix
   * - clocks ideal at the start database
     - setup -0.169 ns at the global route, on a path with an ideal clock
     - the start and patch databases are read as tree stages, with the
       clocks propagated: setup +0.018 ns at the global route
   * - first routed ECO
     - setup +0.120 ns, hold -0.031 ns: the new registers' scan enable hung
       on the port's net with no buffer
     - scan enable and other loads join the nearest net of their net's
       buffer tree: hold +0.105 ns
   * - first sign-off run of the ECO partition
     - ``structure``: a hold buffer of the removed ``tip[9]``'s scan path
       left with an undriven input; ``electrical``: 19 loads on the scan
       enable's input buffer in the shift mode; ``power``, ``ir`` and
       ``gatesim``: the workload failed on the final netlist; the project's
       equivalence proof: not equivalent at ``cfg_rdata[6]``
     - the removal sweeps the buffers of a removed register's scan path; a
       net of a buffer tree takes a new load only below the fanout limit of
       8, else a new buffer takes over one of its sinks; a gate of the
       start database is reused by name only if it agrees with the patched
       netlist on the random patterns (the release repair had rebuilt
       ``_40388_``, so ``gain[6]`` took an inverted input)
   * - second sign-off run of the ECO partition
     - every check passed (setup +0.221 ns, hold +0.128 ns, power 36.34
       mW against 36.16 mW of release 1.0) but ``record``, which has no row
       for the ECO configuration until a release run writes one
     - none needed
   * - the patch with the fixes of DR-28 and DR-31 (two more registers)
     - setup -0.020 ns on the flow's extraction: the new sum registers hung
       on a clock leaf that also drives a clock gate, which the tree had
       made 0.7 ns early
     - new registers join only leaves that drive registers alone: setup
       +0.119 ns
   * - sign-off's ``frozen`` check on that run
     - two buffers of the start database moved: repair had taken them out
       and put in new ones of the same names
     - repair keeps every buffer of the start database
       (``-skip_buffer_removal``), and the list of changes is taken against
       the start's names, fill aside

With the patch as released the ECO added 525 cells and removed 419 (405 dead
gates swept), resized and moved none, rerouted 1,380 nets, and routed with
no DRC or antenna violation: setup +0.082 ns and hold +0.117 ns on the
flow's extraction, against +0.456 and +0.143 ns of the release database
timed the same way. After the first release run (R011) the new registers
were put on leaves of the AGC's own registers, which gave 533 cells added,
419 removed, 1,385 nets rerouted, setup +0.148 ns and hold +0.062 ns; the
size goals of the ECO configuration were set from these figures.

Unchecked here
--------------

These runs worked on a copy of the release build folder, not on a clean
checkout. The release run of 1.1 (R011) rebuilds everything from committed
files.
