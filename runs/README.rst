Run table
=========

``runs.csv`` has one row for each level that a run measured, in run order.
Each run with a number has a record in this folder under that number, and
the trial synthesis has the record ``synth_trial.rst``. ``signoff.csv``
holds the figures that sign-off's ``--record`` wrote.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - run
     - the run's name, as its record names it
   * - stage reached
     - the last stage that the figures describe
   * - WNS, TNS, hold
     - worst setup slack, total negative setup slack and worst hold slack in
       ns, at the slow and fast corners
   * - overflow, DRC count
     - global route overflow and the router's DRC violations, from the flow
   * - area
     - area in um2 as the run's record gives it, with or without macros as
       the record states
   * - commit
     - the commit whose tree made the figures
   * - figures
     - what the timing and area come from: ``flow`` for the flow's own
       reports, ``sign-off`` for a sign-off run, ``synthesis`` for the
       synthesis estimate of the layout, and ``flat check`` or ``power
       check`` for the project's own checks in ``make checks``

The trial synthesis gives the estimated setup slack alone. The top row of
run 008 has the flow's setup, since its sign-off setup was not kept, and the
hold of its sign-off run. Runs 019, 022 and 038 measured function and
power, and run 051 function alone, so their timing columns are empty. Run 033 read the power runs of
runs 023 and 031 again and measured nothing of its own, so it has no row,
and neither has run 039, which read those of runs 031 and 036. Run 043 changed the
bench and proved a scheduler change equal, and has no row either. The rows
of run 042 are layout trials judged by the flow's own figures.

The second row of run 045 is the sign-off setup of the first release 1.5
attempt, whose hold figure was not kept. The trial row of run 047 is the
top built with the single-width clock rule, timed by sign-off's timing
checks alone. Runs 047 and 048 come from one build. Run 049's row is the
top of a development build whose sign-off run missed the bench's newest test;
run 050 judged the same layout inputs again from a clean clone.

Run numbers 009, 016, 017, 018 and 020 have no record and no row. No commit
in the history names them, so there are no figures of theirs to give, and
nothing in the project rests on them.
