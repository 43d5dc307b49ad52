011: trace of the gaps in the workload drain
============================================

The workload run of the testbench reads ``drain_cycles_per_line`` 4.028
against the target of at most 4.0, on the RTL frozen at 036248a. This
record traces every WR spacing above TCCD_S (4 cycles) that the figure
counts and gives its cause. Nothing in the design changed for it.

How the trace was made
----------------------

The trace is a module bound into ``wdb_sched`` (``tests/drain/drain_trace.sv``),
and ``tests/drain/run.sh`` builds it into the unchanged testbench and runs
``+test=workload`` as sign-off runs it (seed 1, 0.833 ns). It pairs the
accepted WRs as the testbench does: two WRs in a row to one rank, in the
measured window, with no PREA or REF of that rank between them. For each
pair more than 4 cycles apart it looks at the scheduler three cycles before
the slot in which the second WR could have gone, which is where that WR
would have been chosen, and records the rank, the bank groups of that rank
past TCCD_L_WR, the groups with a prepared WR, a requested WR, an open and
settled row hit and a buffered line, and what held the command port. The
trace counts 1,395 pairs where the testbench counts 1,394, because it takes
the window's first WR one edge earlier. Its mean spacing is the same.

Each gap gets the first cause in this list that fits:

.. list-table::
   :header-rows: 1

   * - Cause
     - Seen at the choice
   * - WR ready, slot not used
     - a prepared WR in a group past TCCD_L_WR, and the slot went to another
       command (here the arbiter's PREA of the other rank)
   * - TCCD_L_WR
     - prepared WRs only in groups written in the last TCCD_L_WR cycles
   * - prepare pipeline latency
     - a WR requested in an eligible group, not yet answered
   * - lookup fill stall
     - as above, with the request waiting for the read port
   * - row hit, no WR requested
     - an eligible group with an open row hit, and no WR requested for it
   * - ACT not yet issued
     - an eligible group with lines, none in an open row
   * - no line
     - no line in any eligible group

Each gap also gets the setting in which it fell: within 754 cycles
(TRFC + 400) of the rank's own REF, within the first twelve WRs after the
scheduler changed to the rank, within 754 cycles of the other rank's REF,
or a steady run.

Gaps of run 011
---------------

.. code-block:: text

   same-rank WR spacing, cycles:count 4 :1381 5 :2 6 :2 7 :3 8 :6
   1394 same-rank pairs, mean spacing 4.028 cycles, 4.155 over all WRs
   REF rank 1 at 1502, rank 0 at 2171, rank 1 at 6206, rank 0 at 6987

.. list-table::
   :header-rows: 1

   * - Cycle
     - Rank
     - Gap
     - WR of run
     - Prepared / row hits (groups)
     - Setting
     - Cause
   * - 2561
     - 0
     - 7
     - 2
     - \- / 0 1
     - own refresh 387 cycles ago
     - prepare latency
   * - 2583
     - 1
     - 6
     - 4
     - 7 / 0-7
     - after a change
     - prepare latency
   * - 6611
     - 0
     - 7
     - 4
     - 6 / 0-3 5-7
     - after a change
     - prepare latency
   * - 6643
     - 0
     - 8
     - 11
     - 0 3 5 7 / 0 1 3 5-7
     - after a change
     - row hit, no WR requested
   * - 6667
     - 0
     - 8
     - 16
     - 0 3 5 7 / 0 1 3 5 6
     - other rank's refresh
     - row hit, no WR requested
   * - 6751
     - 0
     - 8
     - 13
     - 1 3 5 / 0-3
     - other rank's refresh
     - row hit, no WR requested
   * - 6763
     - 0
     - 8
     - 15
     - 0 1 5 / 0-5
     - other rank's refresh
     - prepare latency
   * - 6784
     - 0
     - 5
     - 20
     - 0 1 7 / 0 1 3 5 6
     - other rank's refresh
     - prepare latency
   * - 6808
     - 0
     - 8
     - 25
     - 1 3 / 0 1 3 4 6
     - other rank's refresh
     - row hit, no WR requested
   * - 6831
     - 0
     - 7
     - 30
     - 1 3 4 / 0 3 4 6
     - other rank's refresh
     - prepare latency
   * - 6968
     - 1
     - 5
     - 31
     - 0 1 4-7 / 0-7
     - steady run
     - slot taken by the arbiter's PREA of rank 0
   * - 7391
     - 1
     - 6
     - 4
     - 4 / 0-7
     - after a change
     - prepare latency
   * - 7503
     - 1
     - 8
     - 31
     - 0 3 4 / 0 1 3-7
     - other rank's refresh
     - row hit, no WR requested

.. list-table::
   :header-rows: 1

   * - Cause
     - Gaps
     - Cycles lost
   * - prepare pipeline latency
     - 7
     - 18
   * - row hit, no WR requested
     - 5
     - 20
   * - WR ready, slot not used
     - 1
     - 1
   * - TCCD_L_WR, lookup fill stall, ACT not yet issued, no line
     - 0
     - 0
   * - all
     - 13
     - 39

Every gap but one falls in the 700 cycles after a REF. The runs between
the refreshes change rank every 32 WRs (RANK_RUN) with the other rank's WRs
prepared in time, and show no gap at all. The one gap outside (6968) is a
WR held for one cycle while the arbiter issued its PREA of the other rank,
which the block cannot avoid.

What happens after a refresh
----------------------------

While one rank is in refresh (TRFC, 354 cycles), the other runs alone for
some 110 WRs. When the refreshed rank gets its first row hit, that run is
far past RANK_RUN, so the scheduler switches at once: it cancels every
prepared WR of the old rank, prepares one WR of the new rank, issues it,
finds that the new rank cannot fill the next slot and changes back. The
old rank then starts again with its places settling from the cancels, and
its fourth or fifth WR comes late (2583, 6611, 7391, and 2561 the other way
round). This is the run with the scheduler's switch lines:

.. code-block:: text

   DRAIN SWITCH cycle 6588 to rank 1 after 111 WRs of rank 0, 13 cycles after its last; prepared 0 new, 0 old
   DRAIN SWITCH cycle 6596 to rank 0 after 1 WRs of rank 1, 8 cycles after its last; prepared 2 new, 0 old
   DRAIN GAP cycle 6611 rank 0 gap 7 to bg7, run WR 4, REF 4437/402 ago: prepare pipeline latency; after a rank change
   DRAIN GAP   places of eligible groups with row hits: slice0: settling r1g1 prepared r1g1

In the run that follows, the old rank has row hits in five to six bank
groups only, because it drained alone through the refresh while the
refreshed rank's lines filled the slices and held ``wr_ready`` low. The
refreshed rank meanwhile gets WRs prepared, one place in a slice at most,
in each slice where the old rank had no request at that moment. Such a WR
then keeps its place until the next rank change, 20 to 32 WRs later, so
that the slice serves its two bank groups of the old rank with one place.
Five of the gaps (6643 to 6808, 7503) show this:

.. code-block:: text

   DRAIN GAP cycle 6643 rank 0 gap 8 to bg0, run WR 11, REF 4468/433 ago: row hit, no WR requested; after a rank change
   DRAIN GAP   at cycle 6636: past tCCD_L_WR 124, prepared 0357, requested 56 (fill wait -), open row hits 013567, lines 0123567, ACT requests -, port 6642 ACT
   DRAIN GAP   places of eligible groups with row hits: slice0: prepared r0g0 prepared r1g1

The refreshed rank opens its banks with ACTs in bank order, the four banks
of group 0 first, so it reaches row hits in six groups only some 100 cycles
after its refresh ends (the ACTs to rank 1 after 6562 go to groups 0 to 3
until 6672).

Other seeds
-----------

The same trace over seeds 1 to 24 of the workload gives a mean of 4.040
(4.012 to 4.168), so seed 1 is a typical run. Summed over the 24 runs, the
lost cycles fall as follows.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cycles lost
     - Largest cause
   * - other rank's refresh
     - 516
     - TCCD_L_WR (258), the running rank has row hits in fewer than six groups
   * - after a change
     - 383
     - prepare latency (266)
   * - own refresh
     - 228
     - prepare latency (101)
   * - steady run
     - 173
     - row hit, no WR requested (60), and 18 slots taken by the arbiter

Baseline placement
------------------

The top was synthesized and placed at 3 threads on this RTL, on the slice
laid out in the same build, as the baseline for the changes that follow.
The same flow run twice on the same netlist gave the same figures.

.. code-block:: text

   tns max -5.96
   wns max -5.96
   scan_out[16] (output)                 474.80  480.76   -5.96 (VIOLATED)
   u_sched.next_col[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  767.25  756.82   10.43 (MET)

The worst path is the scan output ``scan_out[16]`` from ``u_slice2``. The
scheduler's worst endpoint is ``next_col[1]`` at +10.4 ps, from an endpoint
report of the placed database. Hold reads -0.62 ps at the fast corner
before the clock tree, and the instances take 64,142 um2.

Not checked
-----------

The trace judges each gap at a single cycle, three cycles before the lost
slot, and a gap with two causes in turn is counted under the one seen there.
The other-seed figures are the trace's own runs and are not sign-off
figures. Only the workload run was traced.
