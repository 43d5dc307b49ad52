041: release 1.3
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
86d9e3d with an empty build folder, from 05:24 to 06:34 on 2026-12-25. It
synthesized and routed both levels, ran both ECO stages, drew the register
files' pins into the slice's layout, merged the top, ran the whole sign-off
run of each level, and then the project's checks, the netlist and power
simulations and every bad case. It exited 0. The slice's ``--release`` run
followed on the same build from 06:34 to 06:52, and ``make handoff`` built
the hand-off views.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wdb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  goals        1 of 2 items passed, 0 s
         fail bench_drain_cycles_per_line: 4.003 (at most 4)
   PASS  mutants      2 of 2 items passed      (slice: 27 of 30, 17 of 20; top: 26 of 30, 14 of 20)
   PASS  drc          3 of 3 items passed, 1673 s      (top)

The slice's ``--release`` run on the same build, which also compares the
recorded figures, passes too:

.. code-block:: text

   SIGNOFF PASS wdb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)

The slice is signed off again. The top is open on the drain goal alone, which
``signoff/pending`` lists with its best figure and cause; its levels check
now passes, since it follows the slice. No ``--release`` run of the top was
made, because that row is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (036)
     - This run
   * - Slice setup, slow, func / shift
     - +11.2 ps / +2,274.2 ps
     - +11.2 ps / +2,274.2 ps
   * - Slice hold, fast
     - +6.9 ps
     - +6.9 ps
   * - Top setup, slow, func / shift
     - +6.8 ps / +651.8 ps
     - +28.1 ps / +639.0 ps (corrected in run 044; +4,257.3 ps was the ``scan_en`` setup)
   * - Top hold, fast
     - +5.8 ps
     - +8.7 ps
   * - Placed WNS, slow (flow, detailed placement)
     - slice +22.1 ps, top -45.3 ps
     - slice +22.1 ps, top -15.8 ps
   * - ``drain_cycles_per_line`` / over all WRs, seed 1
     - 4.003 / 4.107
     - 4.003 / 4.107
   * - Top cells (sign-off's count)
     - 31,923
     - 31,494
   * - Mutants caught, slice / top, all and control
     - 25 and 17 / 26 and 14
     - 27 and 17 / 26 and 14
   * - Coverage, top lines and branches
     - 99.68% / 99.30%
     - 99.68% / 99.30%
   * - IR drop, slice / top
     - 0.293% / 1.153%
     - 0.293% / 1.394%
   * - Idle ratio
     - 13.81%
     - 12.60%
   * - Gating bench
     - 11 of 12
     - 12 of 12

The slice's RTL, flow inputs and layout are those of release 1.2, and its
figures are the same. The top's placed slack is within the budget of 5% of
the period (-41.7 ps). Its worst placed paths are a scan output of
``u_slice3`` (-15.8 ps, see run 040 for why the scan ports stay timed in the
functional mode) and the bank tracker's PRE check (``wr2pre_m2`` to
``pre_ok``, -14.1 ps); the WR pick is no longer among them. The top's IR drop
rose to 1.394% on VSS, below its 1.6% share, with the worst point at a leaf
buffer of ``core_clk`` beside the staging macros.

Project checks
--------------

.. code-block:: text

   check flat timing: PASS  setup 28.3 ps (top to slice, slow_func), hold 6.9 ps (slice internal, fast_func) between registers; port paths 14.9 ps
   check slice budgets: PASS  slow_func worst 217.0 ps of 249.9, 0 over, 0 untimed; fast_func worst 125.0 ps of 249.9, 0 over, 0 untimed
   check slice skew: PASS  slow_func worst +13.3 ps (u_slice0); fast_func worst +10.3 ps (u_slice0), budget 30 ps
   check SLVT share: PASS  wdb_slice 7.3%, wdb_top 14.3%, block 8.9%, at most 32%
   check utilization and channels: PASS  routed slice utilization 66.8% (reported), widest channel 11.87 um (at most 12)
   scan result: PASS, 41 chains shifted through
   reset result: PASS, no control output unknown after reset      (RTL and netlist)
   gate: 12 of 12 runs passed in 33 s
   idle ratio: PASS, 12.60% (at most 15%)
   checks_bad: 10 of 10 checks failed on their bad input as they must
   gds_cells_bad: 6 of 6 cases failed as they must
   eco-bad: the check failed the planted slice without repair, as it must

``make handoff`` then built the hand-off views of both levels from the same
build:

.. code-block:: text

   handoff_manifest: wrote build/handoff/manifest.csv, 22 views at 86d9e3dbb40eb1b6535b86a86ad21392b76c7dd6+modified
   handoff_readback: PASS, both layouts and 30 timing sessions read back, 78 input hold groups met
   handoff: views in build/handoff, exit 0 after 197 s

The manifest marks the tree as modified because sign-off's ``--record``
had rewritten ``runs/signoff.csv`` in the clone, and ``make doc/layout.png``
had drawn the new picture there. Neither file is an input of a view.

``make scan-enable`` gives the top an insertion of 168.9 to 1,357.5 ps at the
slow corner, setup +4,257.4 ps and hold +46.1 ps at the fast corner, and the
slice 127.1 to 579.8 ps with hold +28.7 ps.

Drain rate
----------

The workload and its traffic are those of release 1.1. On a Verilator build
of commit 86d9e3d, ``tests/drain/seeds.sh`` over seeds 1 to 48 and
``tests/drain/floor.py`` give the figures of run 034 again:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - ``drain_cycles_per_line``, seed 1 (sign-off's seed)
     - 4.003
   * - ``drain_cycles_per_line_all``, seed 1
     - 4.107
   * - mean of seeds 2 to 48
     - 4.009
   * - mean over all WRs, seeds 1 to 48, and its floor
     - 4.117, floor 4.109 (scheduler loss 0.008)
   * - cycles lost, seeds 1 to 48
     - 574
   * - seeds at 4.000, of 48
     - 5

The bench of this release with the RTL of release 1.2 (commit 12d8a91) gives
the same figures on seed 1, 4.003 and 4.107, so the workload's traffic is
unchanged by the bench's new tests and checks.

Changes to the bench
--------------------

Every change to ``tb/`` since commit 48d3530, in order, with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 95e969e
     - The arbiter model fails a run on any ACT between a rank's PREA and its
       REF, and on a presented command that waits past the liveness bound.
     - New checks for the core_reset stall (run 037).
   * - a6453c8
     - A directed ACT waits while its rank's refresh is under way.
     - Bench fault behind the core_reset stall (run 037).
   * - 36077ca, 23b4e6e
     - ``test=slice_entries``, and runs may join tests with '+'.
     - New test for the slice's survivors 6 and 7 (run 038).
   * - b4e65c6
     - The DDR5 checker keeps the reports made during a core reset.
     - Bench fault: it could not see the tracker's reset fault (run 037).
   * - 3f975ab
     - ``reports_around_reset`` in ``test=core_reset``.
     - New test for the tracker's reset fault (run 037).
   * - e61d471
     - The entry sweep's bound counts from the block's hold-off after a core
       reset.
     - Follows the interface's new reset rule (run 038).
   * - aa63df8
     - ``test=empty_lookups``.
     - New test for design review M9 (run 038).

Idle ratio
----------

The ratio fell by 1.21 points. ``tests/power/power_groups.py`` with the power
runs of run 036 as before and this run's as after puts 0.94 points in the
top's clock tree buffers (331 cells to 278) and 0.12 points each in the top's
clock gates and its logic and registers; the slices' groups are unchanged.
The top's tree was built for a new placement, as in run 039, and its builder
made fewer leaves this time. The ratio therefore moves with the tree builder's
leaf count, in both directions, and no design change here aimed at it.

Not run or not clean
--------------------

- The top's ``--release`` run, which the drain goal prevents.
- ``test=drain_empty`` fails seeds 7, 10 and 11 in Verilator on a check of
  the test itself ("timed STATUS reads did not cover both sides of the EMPTY
  bound"), on the bench of release 1.2 as on this one. Sign-off runs the
  default seed, which passes. The test's timed reads are not fixed.
- The bench's new STATUS read with a sampled cycle repeated the timing loop
  of an older check. After this run both share one task (commit 617f057); the +trace logs of the two runs that use it are the same line
  for line, and sign-off's bench passes at both levels.
- The scheduler computes the next round-robin start twice, in
  ``group_start_next`` and in the register's own update. One expression
  should feed both. It is left as it is, because an RTL change after this
  run would change the layouts that it judged.
- Gate-level simulation of the new reset report test runs only in sign-off's
  own gatesim, at its default seed.
