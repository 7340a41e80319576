R005: whole sign-off of both levels at RTL freeze
=================================================

Commit 7692392 (RTL frozen at c444709), built from a clean worktree with
``make final abstract-atvd_channel`` and judged with ``signoff run
signoff/LEVEL.toml -j 8 --record``, the partition first. Both runs end in
SIGNOFF PASS, every check at every mode (func, shift) and corner (slow, typ,
fast). The figures are in runs/signoff.csv, and the check lines in
runs/signoff-atvd_channel.txt and runs/signoff-mapocho_atvd.txt::

    SIGNOFF PASS atvd_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapocho_atvd: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - atvd_channel
     - mapocho_atvd
   * - setup WNS (slow, func)
     - +0.398 ns
     - +0.616 ns
   * - hold WNS (fast)
     - +0.150 ns
     - +0.084 ns
   * - port skew (limit 0.3 / 0.5 ns)
     - 0.049 ns
     - 0.396 ns
   * - clock latency, slow
     - 1.21 ns
     - 2.67 ns
   * - cells placed (synthesized)
     - 40,830 (35,263)
     - 28,437 (19,234); 154,323 logic cells at all levels
   * - cell area
     - 644,437 um2
     - 475,783 um2
   * - die
     - 783 x 1,714 um
     - 3,300 x 2,121 um, 6.9993 mm2
   * - power on the workload
     - 36.9 mW
     - 167.4 mW (partitions not counted)
   * - static IR drop
     - 0.646 mV (0.054%)
     - 3.16 mV (0.26%)
   * - DRC, LVS, antennas, router violations
     - 0
     - 0
   * - mutants caught (all, control)
     - 96.7%, 90%
     - 90%, 95%
   * - lines, branches covered
     - 98.0%, 95.9%
     - 98.6%, 96.6%

The project's own checks ran on the same layouts (runs/layout-checks.txt,
runs/own-checks.txt). Scan shift through all ten chains, the four-state
reset check, equivalence of both final netlists, the floorplan and scan
targets, flat timing across the hierarchy at every mode and corner (worst
setup +0.373 ns, worst hold +0.001 ns at the fast corner), port-register
skew across the partitions and the top (494 ps from the mean, limit 500),
channel widths, TM2.bR and current density (66% of the limit at worst) pass.

Three own targets are open and listed in signoff/pending:

- The IR drop of both levels added cannot be read, because the top's power
  run gives the partitions no current. The two levels' own figures add to
  3.8 mV, a tenth of the 36 mV allowed, and the top's drop would have to grow
  tenfold with the partitions' 148 mW to reach it.
- The correlation of estimated and extracted wire capacitance is 35.2%
  (partition) and 28.8% (top) of nets over 100 um within 10%, against 90%.
  Estimates take one capacitance a layer, and coupling to each net's
  neighbours moves the extracted value by more than that. The extracted
  setup WNS against the post-CTS estimate passes at both levels.

Not checked here: the flat hold slack at the fast corner is +1 ps, which is
within the partition's own 0.15 ns but leaves no margin between levels; it
is the figure to watch if either level changes.
