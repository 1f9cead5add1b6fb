Whole sign-off run of 2e7b900, stopped at the route stage's memory guard
========================================================================

Run ``signoff-11``: ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a
fresh worktree of 2e7b900 (the clock, global route and route stages of
``cts-13`` and the ECO stage of ``eco-8``) with an empty build folder,
signoff 1.6d. It did not reach the sign-off command.

How the run went
----------------

The stages up to global route ran from the empty build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 6 min
     - ``synth.v`` identical to ``signoff-10``'s
   * - floorplan to placement
     - 18 min
     - ``5_place.odb`` byte for byte ``signoff-10``'s (and ``route-9``'s)
   * - clock stage
     - 19 min
     - ``6_cts.odb`` byte for byte that of trial ``cts-13``
   * - global route
     - 68 min
     - setup +1.4 ps at SS, hold +9.7 ps at SS and +1.2 ps at FF, no
       overflow: the figures of ``cts-13``

The route stage then stopped before detailed routing, at its own memory
guard (``check_route_memory`` in ``flow/backend.tcl``)::

    detailed route: 179790 instances need about 44 GB, 41 GB available
    Error: route.tcl, 69 detailed route needs about 44 GB and only 41 GB are available

The 3 GB that were missing were held by a trial's global route (run
``route-10``), which had been started beside the clean run during its
placement and clock stages and was still running. The guard did what it
is there for: it stopped the stage before the router could run the machine
out of memory. The target ended with status 2, and neither the sign-off
command nor ``make checks`` ran.

The run was not resumed. ``make signoff`` empties the build folder first,
so a second start rebuilds every stage (about 6 h 20 min with the sign-off
command), which did not fit in the time that was left. No sign-off figure
comes from this run; ``runs/signoff.csv`` is still ``signoff-10``'s.

What it shows
-------------

- Synthesis, floorplan and placement repeat ``signoff-10`` exactly, and the
  clock and global route stages repeat ``cts-13`` exactly, from an empty
  build folder.
- Nothing may run beside a clean run's route stage: the guard leaves no
  room for a trial's 3 to 5 GB. A trial's stages before detailed routing
  may only run beside a clean run's stages before global route ends.
