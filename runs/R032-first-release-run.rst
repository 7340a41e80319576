R032: first release run of 4.0
==============================

The first release run of the 140 MHz grade ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone of bc93fdc with an empty build
folder, with a CI run of 25a809c beside it. It signed off both levels:

.. code-block:: text

   SIGNOFF PASS atvd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mapocho_atvd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

One own check failed:

.. code-block:: text

   FAIL  mapocho_atvd-channels  least 32.58 um (u_channel0 to u_channel1); 11 channels,
                                planned 35 um; limit 34.5 um at least

The layout targets still held the top's channels to release 3.0's plan
(35 um, at least 34.5 um), while the outline derived again for 4.0 gives
32.58 um channels in the same die (the plan, Floorplan). 8e86598 holds them
to the new plan (32.58 um, at least 32.1 um), and the layout faults still
catch a partition moved 0.6 um closer (31.98 um) on this run's layout.
Every other own check passed: flat timing +0.314 ns setup and +0.131 ns
hold, port skew 96 ps, both WNS correlation rows, the floorplan, scan,
gate-level and equivalence checks. The capacitance rows read 52.7% and
50.0% (open in tb/pending).

The run was stopped in its power runs, after the checks above and before
its runs without ``--record``, and the release run R033 started from a clean
clone of 8e86598, which changes nothing that the build reads.
