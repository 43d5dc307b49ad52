012: a WR of the other rank gives up its place
===============================================

Cause
-----

Run 011 found five gaps (20 cycles) in which the rank in use had a row hit
in an eligible bank group and no WR requested for it, because one of the
two places of that slice held a prepared WR of the other rank. A slice gives
the other rank a place whenever the rank in use has no request there at
that moment, and such a WR then keeps its place until the next rank change,
20 to 32 WRs later. The slice meanwhile serves its two bank groups of the
rank in use with one place. The old rule cancelled such a WR only when both
places of the slice held the other rank.

Change
------

``wdb_sched`` registers, for each slice, that the request pick found a row
hit of the requested rank while both places of the slice were in use. Outside
the lead into a rank change, a prepared WR of the other rank in such a slice
is then cancelled like a crowded one, and its line stays buffered. The flag
is taken from the pick's found bit rather than from the 16 candidates, so
that it puts no load on the candidate nets. A first version that read the
candidates placed at -27.9 ps, with the request pick (``sel_bank``,
``request_start``) and the load into ``place_state`` 14 to 28 ps short, and
was not kept. The rule stands in "Flathead-WDB specification", section
"WR places".

Results
-------

.. code-block:: text

   same-rank WR spacing, cycles:count 4 :1332 5 :3 6 :4 7 :2 8 :7 10 :2 12 :3 14 :1 15+:2
   1405 WRs in the window, 1356 same-rank pairs, mean spacing 4.097 cycles, 4.251 over all WRs
   DRAIN SUMMARY cause tCCD_L_WR (prepared WRs only in recent groups): 11 gaps, 88 cycles lost
   DRAIN SUMMARY cause prepare pipeline latency: 11 gaps, 32 cycles lost
   DRAIN SUMMARY cause row hit, no WR requested: 1 gaps, 10 cycles lost
   DRAIN SUMMARY cause WR ready, slot not used: 1 gaps, 1 cycles lost

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - ``drain_cycles_per_line``, seed 1 (sign-off)
     - 4.028
     - 4.097
   * - gaps / cycles lost, seed 1
     - 13 / 39
     - 24 / 131
   * - of them row hit, no WR requested
     - 5 / 20
     - 1 / 10
   * - mean of seeds 1 to 48
     - 4.049
     - 4.048
   * - mean over all WRs, seeds 1 to 48
     - 4.208
     - 4.194
   * - rank changes in a run, mean of seeds 1 to 48
     - 82.3
     - 75.1
   * - placed WNS / TNS, slow corner
     - -5.96 / -5.96 ps
     - -6.75 / -11.17 ps
   * - scheduler's worst placed slack
     - +10.4 ps
     - +1.7 ps
   * - placed hold WNS, fast corner
     - -0.62 ps
     - -0.65 ps
   * - instance area
     - 64,142 um2
     - 64,152 um2

The change removes most of its target. Over 48 seeds the gaps of that cause
fall from 913 to 656 cycles, and the mean over all WRs gains 0.014 cycles a
line with seven fewer rank changes a run. The sign-off figure of seed 1 gets
worse, by where the refreshes now fall: while rank 1 is in refresh from
6208, rank 0 drains alone with row hits in five bank groups or fewer and
loses 88 cycles to TCCD_L_WR (6359 to 6575). Run 011 had no
such gap inside a refresh. The 48-seed mean does not move, so the change
alone does not meet the goal.

The placed worst path is the scan output ``scan_out[16]`` from
``u_slice2``, as before. The scheduler's worst is ``request_start[2][2]``
at +1.7 ps.

Checks
------

Every bench run passes at both levels (``signoff run --only
lock,design,bench``, 16 of 16 items at the top and 15 of 15 in the slice),
and coverage passes at both levels (``--only coverage``): 99.67% of lines
and 99.27% of branches at the top, 100% and 100% in the slice, as before.
The top was synthesized and placed at 3 threads on the slice of this build,
as the baseline of run 011. Routing, mutants and the netlist simulations
were not run.
