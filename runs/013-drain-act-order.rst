013: ACTs in bank group order
==============================

Cause
-----

After a refresh every bank of the rank is closed, and the scheduler opens
them with ACTs picked in bank order, the four banks of a group before the
next group. Run 011 saw rank 1 open only groups 0 to 3 for 116 cycles after
its first ACT at 6562, which followed its refresh at 6206. Until six or more groups have row
hits the refreshed rank cannot carry a run, so the scheduler changes back
and forth between it and the rank that drained alone through the refresh,
and the gaps of run 011 after 6611 fall in that time. Consecutive ACTs to
one group are also spaced by TRRD_L (6 cycles) rather than TRRD_S (4).

Change
------

``wdb_sched`` picks the banks that need an ACT in the order {rank, bank,
bank group}, so that the rotating pick walks the bank groups before the
banks. The bank vector is reordered by wiring before the pick and the
picked index back after it. The mask of busy ACT requests in front of the
ACT and PRE picks is dropped, because the registered needs already leave
those banks out and a request machine starts at most every other cycle, so
the picks choose as before. The rule stands in "Flathead-WDB
specification", section "Command choice".

Two earlier forms of the same change placed at -35.2 ps (the ACT pick's
rotation start ``act_start``, 20 cells deep) and at -37.3 ps (the WR choice
``next_bank``, which the change does not touch), and were not kept. This
form places within the bound. Placed slack in the scheduler moves by 20 to
30 ps between netlists that differ this little, which is more than the
5 ps that a change may cost.

Results
-------

.. code-block:: text

   same-rank WR spacing, cycles:count 4 :1366 5 :1 6 :1 7 :1 8 :10 9 :1 10 :1 12 :1 15+:1
   1424 WRs in the window, 1383 same-rank pairs, mean spacing 4.055 cycles, 4.195 over all WRs
   DRAIN SUMMARY cause tCCD_L_WR (prepared WRs only in recent groups): 5 gaps, 20 cycles lost
   DRAIN SUMMARY cause prepare pipeline latency: 6 gaps, 24 cycles lost
   DRAIN SUMMARY cause row hit, no WR requested: 5 gaps, 31 cycles lost
   DRAIN SUMMARY cause WR ready, slot not used: 1 gaps, 1 cycles lost

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
     - Run 013
   * - ``drain_cycles_per_line``, seed 1 (sign-off)
     - 4.028
     - 4.097
     - 4.055
   * - gaps / cycles lost, seed 1
     - 13 / 39
     - 24 / 131
     - 17 / 76
   * - cycles from the end of TRFC to ACTs in six groups, seed 1
     - 105 to 156
     -
     - 42 to 54
   * - mean of seeds 1 to 48
     - 4.049
     - 4.048
     - 4.040
   * - mean over all WRs, seeds 1 to 48
     - 4.208
     - 4.194
     - 4.177
   * - rank changes in a run, mean of seeds 1 to 48
     - 82.3
     - 75.1
     - 70.3
   * - placed WNS / TNS, slow corner
     - -5.96 / -5.96 ps
     - -6.75 / -11.17 ps
     - -7.26 / -11.27 ps
   * - scheduler's worst placed slack
     - +10.4 ps
     - +1.7 ps
     - -2.2 ps (``next_bank[0]``)

The refreshed rank now has ACTs in six groups 42 to 54 cycles after its
refresh ends, against 105 to 156. Over 48 seeds the prepare latency falls
from 1,072 to 935 cycles and the row hits with no WR from 656 to 435. Seed 1
still loses 20 cycles to TCCD_L_WR and 24 to prepare latency around the
refresh of rank 1 at 6341, and 31 cycles in five gaps with a row hit and no
WR requested, 11 of them in one gap at 6883 in rank 1's own recovery.

The placed worst path is ``scan_out[16]`` from ``u_slice2`` at -7.26 ps.
The scheduler's worst is the WR choice into ``next_bank[0]`` at -2.2 ps.

Checks
------

Every bench run passes at both levels (``signoff run --only
lock,design,bench``, 16 of 16 items at the top and 15 of 15 in the slice),
and coverage passes at both levels (``--only coverage``): 99.67% of lines
and 99.27% of branches at the top, 100% and 100% in the slice. The top was
synthesized and placed at 3 threads as in runs 011 and 012. Routing, mutants
and the netlist simulations were not run.
