040: the WR pick and the top's placed slack
==========================================

The top of release 1.2 (run 036-release-1.2, commit 12d8a91) placed at
-45.3 ps against the specification's budget of 5% of the period
(-41.7 ps). Its worst path ran from ``place_ok`` to ``next_col`` through 22
cells, all of them the scheduler's WR pick: the pool's bank groups were ORed
together, a rotating pick encoded the winning group as an index, each place
decoded that index again, a second pick encoded the winning place, and the
index then selected the place's bank and column. Run 034 had placed the same
cone at +0.2 ps, so a new synthesis alone had moved it by some 45 ps.

Every input of the pick is a register, so the pick itself can be made
shallow. The pick takes the place with the lowest key, which is, in order,
whether its slice is not among the fullest, whether its bank group lies
below the round-robin start, its bank group, and its index. A place's bank
group always lies in the place's own slice, so the fullest-slice flag of a
group and of its places is the same. The flow now registers each place's
bank group together with its side of the round-robin start, computed from
the start that holds after the edge. The order of every pair of places then
follows from registers alone at the start of the cycle, each pool only masks
that order, and the bank and column are selected one-hot. The pick was
proven equal to the old one with the SAT solver of the open synthesis tool,
on every input with the two invariants that the registers keep (each
place's bank group in its own slice, and the registered side equal to the
comparison with the current start), and the proof failed as it must on a
copy whose order ignored the place index. ``test=workload`` on seed 1 again
gives 4.003 cycles a line and 4.107 over all WRs.

Each trial below is a placement of the top with the routed slice views of
run 036, run with ``make top-place`` at 8 threads.

.. code-block:: text

   run 036, worst placed path (3_detailed_place.rpt)
     u_sched.place_ok[1] -> u_sched.next_col[0]     -45.31 ps, 22 cells
   kept pick, worst placed paths (flow/scripts/report_worst_paths.tcl)
     paths: setup WNS 5.0 ps, TNS 0.0 ps; hold WNS -3.4 ps
     paths: slack     5.0 ps, 10 cells  595.0 ps, wires   78.0 ps: u_slice2/scan_out[0] -> scan_out[16]
     paths: slack    16.4 ps, 20 cells  747.9 ps, wires    2.3 ps: u_sched.guard_valid[7]$_DFFE_PP_/QN -> u_sched.request_start[3][3]$_DFFE_PP_/D
     paths: slack    20.7 ps, 20 cells  939.7 ps, wires   27.0 ps: u_slice2/prep_wr_tag[0] -> u_sched.place_state[4][2]$_DFFE_PP_/D
     paths: slack    40.8 ps, 12 cells  734.7 ps, wires    5.9 ps: u_sched.place_group[3][1]$_DFFE_PP_/QN -> u_sched.next_bank[2]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Top placement
     - Worst setup
     - TNS
     - WR pick's worst path
     - SLVT, placed
   * - run 036 (commit 12d8a91)
     - -45.3 ps
     - -1,097 ps
     - -45.3 ps, 22 cells
     - not read
   * - one-hot pick (trial, not kept)
     - -49.8 ps
     - -1,275 ps
     - -49.8 ps, 23 cells
     - not read
   * - pair order (kept, commit 1ddb8fa)
     - +5.0 ps
     - 0
     - +40.8 ps, 12 cells
     - 4.3% of 41,852 cells
   * - pair order with a scheduler region (trial, not kept)
     - -68.7 ps
     - -829 ps
     - -45.6 ps, 15 cells
     - 6.7% of 42,505 cells

The first trial kept the old structure and carried the group and the place
one-hot, in place of encoded indices. Synthesis mapped it to 23 cells again,
so that step was replaced by the pair order.

Scheduler region
----------------

The layout of release 1.2 shows the spine's logic clumped west of the
middle, and the east slices' paths into the scheduler have the least slack
at the boundary (``ofr_`` of ``u_slice2`` +31.6 ps, against +112.9 ps for
``u_slice0``, in run 036's slice budgets). In the kept placement the
scheduler's registers sit 50 um west of the spine's middle (mean x 187.7 um
against 237.9 um) and the bank tracker's 64 um west, pulled toward the
register port's timing parameters on the west edge.

The trial put the 2,885 registers of ``u_sched`` and ``u_banks`` into a
region of 64 by 80 um at the middle of the spine, filled after the scan
swap, since the swap makes every register anew and a group filled in the
floorplan script lost all of them. The registers stayed in the region (mean
x 216.9 um for the scheduler and 243.3 um for the bank tracker), but the
combinational cells, which synthesis does not name by module, did not
follow them, and the paths from the bank tracker's open-row registers to the
scheduler's place states grew to -42.8 ps. The scan outputs of ``u_slice2``
fell to -68.7 ps. The region was dropped, and the scheduler keeps the place
that the timing-driven placer gives it.

Scan ports in the functional mode
---------------------------------

The functional constraints time the scan ports at 40% of the core period,
and the path from a west scan port through the spine to a scan pin of
``u_slice2`` or ``u_slice3`` is the longest wire of the top. In run 034 the
path from ``scan_in`` to ``u_slice2/scan_in`` placed at -25.8 ps, and in the
kept placement ``u_slice2/scan_out[0]`` to ``scan_out[16]`` is the worst
path at +5.0 ps. These paths stay timed in the functional mode. The
specification's limits give the scan ports a budget in both modes, and
sign-off requires each mode's constraints to set at least that budget, so a
false path in the flow would only hide from repair what sign-off checks. The
ports carry no function while ``scan_en`` is 0, and repair meets them with
buffers on the wire.

Routed trials
-------------

The kept placement was carried through the tree, routing and the ECO stage
at 8 threads. The ECO stage found nothing to repair (slow setup +11.8 ps,
fast hold +1.7 ps), and sign-off's timing and electrical groups
(``signoff run --only slack,electrical``) passed on its layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        42 of 42 items passed, 282 s
   figures: period_ns=0.833 setup_slack_ns=0.016327 hold_slack_ns=0.008593

The bank tracker's reset fix (commit af291e0, run 037) changed the top's
netlist again (31,581 cells, the same with 4 and 8 synthesis threads). Its
top places at -11.0 ps, within the budget, on the PRE candidate's rotating
pick (``pre_start`` to ``pre_start``, 21 cells), and the WR pick no longer
appears among the failing endpoints:

.. code-block:: text

   paths: setup WNS -11.0 ps, TNS -36.4 ps; hold WNS -2.4 ps
   paths:     2 endpoints, worst   -11.0 ps  u_sched.pre_start[*] -> u_sched.pre_start[*]
   paths:     2 endpoints, worst    -8.4 ps  scan_in[*] -> u_slice2/scan_in[*]
   paths:     1 endpoints, worst    -2.7 ps  u_slice3/scan_out[*] -> scan_out[*]

Routed, the flow's ECO stage read slow setup +13.2 ps and fast hold +8.0 ps
and repaired nothing.

Not checked here
----------------

The release run builds both levels from a clean checkout and gives the
routed sign-off figures of the final netlist. The trials' SLVT shares are of placed cells, without fill
and tap cells, and not sign-off's count.
