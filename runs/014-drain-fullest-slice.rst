014: WRs from the fullest slice first
=====================================

Cause
-----

Run 011 found that, while one rank is in refresh, the other drains alone
and runs short of bank groups with row hits (five or six in its gaps after
6611). Run 012 lost 88 cycles to TCCD_L_WR inside one such refresh, with
row hits in five groups or fewer. The refreshed rank's lines fill the
slices during TRFC, and ``wr_ready`` follows the fullest slice, so writes
come in only as fast as that slice frees entries. The bank-group rotation
took no account of this and drained all slices alike, so the rank that
drains alone got few new lines to refill its open rows.

Change
------

``wdb_sched`` registers which slices hold the most lines, by the
``sts_count`` values that it already reads for drain mode. The round robin
over bank groups first looks only at the groups of those slices that have a
legal prepared WR, from the group after the last, and then at all groups as
before. Both picks run side by side, and the first one's found bit selects
between them, so that the WR choice gains one multiplexer. The rule stands
in "Flathead-WDB specification", section "Bank-group rotation".

Results
-------

.. code-block:: text

   same-rank WR spacing, cycles:count 4 :1393 5 :1 6 :3 7 :1 8 :1
   1440 WRs in the window, 1399 same-rank pairs, mean spacing 4.010 cycles, 4.145 over all WRs
   DRAIN SUMMARY context after a rank change, cause prepare pipeline latency: 5 gaps, 10 cycles lost
   DRAIN SUMMARY context steady run, cause row hit, no WR requested: 1 gaps, 4 cycles lost

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 013
     - Run 014
   * - ``drain_cycles_per_line``, seed 1 (sign-off)
     - 4.028
     - 4.055
     - 4.010
   * - ``drain_cycles_per_line_all``, seed 1
     - 4.155
     - 4.195
     - 4.145
   * - gaps / cycles lost, seed 1
     - 13 / 39
     - 17 / 76
     - 7 / 14
   * - mean of seeds 1 to 48
     - 4.049
     - 4.040
     - 4.028
   * - mean over all WRs, seeds 1 to 48
     - 4.208
     - 4.177
     - 4.169
   * - cycles lost inside the other rank's refresh, seeds 1 to 48
     - 838
     - 968
     - 539
   * - placed WNS / TNS, slow corner
     - -5.96 / -5.96 ps
     - -7.26 / -11.27 ps
     - +2.02 / 0 ps
   * - scheduler's worst placed slack
     - +10.4 ps
     - -2.2 ps
     - +2.0 ps (``next_col[0]``)
   * - placed hold WNS, fast corner
     - -0.62 ps
     - +3.03 ps
     - +1.95 ps
   * - instance area
     - 64,142 um2
     - 64,109 um2
     - 64,125 um2

Seed 1 loses no cycle inside a refresh now, and the cycles lost there over
48 seeds fall from 968 to 539. The placed top has no failing setup
endpoint. Its worst path is the WR choice from ``place_preferred[3]`` to
``next_col[0]``, at +2.0 ps.

What is left
------------

The goal of at most 4.0 is still missed, at 4.010 on the sign-off run, and
this is the third change. Of the 14 cycles left, 10 come from one step that
recurs after each refresh (2657 and 2668, 6433 and 6451, 7358). The rank
that drained alone is far past RANK_RUN when the refreshed rank gets its
first row hit, so the scheduler changes rank at once and cancels every
prepared WR of the old rank. The refreshed rank has only one or two WRs
ready, and the scheduler changes back after them. The old rank then starts
again from places that are still settling from the cancels, and one of its
first WRs comes one to three cycles late:

.. code-block:: text

   DRAIN SWITCH cycle 6415 to rank 1 after 111 WRs of rank 0, 19 cycles after its last; prepared 1 new, 0 old
   DRAIN SWITCH cycle 6427 to rank 0 after 2 WRs of rank 1, 8 cycles after its last; prepared 0 new, 0 old
   DRAIN GAP cycle 6433 rank 0 gap 6 to bg6, run WR 2, REF 4179/404 ago: prepare pipeline latency; after a rank change

The other 4 cycles are one gap in a steady run (6811). Slice 0 held two
WRs of bank group 1, and slice 2 had one place still settling from a
reclaimed WR of the other rank, so no place was free for the eligible
groups 0 and 4. Trials in simulation on the design of run 011 that delayed this change of rank until the refreshed
rank had a prepared WR, or row hits in two slices, or that kept the old
rank's prepared WRs, gave worse means over 24 seeds (4.061 to 4.260
against 4.040) and were not taken further.

Checks
------

Every bench run passes at both levels (``signoff run --only
lock,design,bench``, 16 of 16 items at the top and 15 of 15 in the slice),
and coverage passes at both levels (``--only coverage``): 99.67% of lines
and 99.28% of branches at the top, 100% and 100% in the slice. The top was
synthesized and placed at 3 threads as in runs 011 to 013. Routing, mutants
and the netlist simulations were not run, and the other-seed figures are the
trace's own runs, not sign-off figures.
