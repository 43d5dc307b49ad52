036: release 1.2
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
12d8a91 with an empty build folder, from 00:38 to 02:04 on 2026-12-25. It
synthesized and routed both levels, ran both ECO stages, drew the register
files' pins into the slice's layout, merged the top, ran the whole sign-off
run of each level, and then the project's checks, the netlist and power
simulations and every bad case. Two earlier starts of the same run were
stopped and are not counted: the first because its ECO stage was about to
be changed (run 035), the second because a process of the first wrote into
its build folder, so that the slice's sign-off refused the folder.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN wdb_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN wdb_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  levels       fail wdb_slice: build/so_wdb_slice_full/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        fail bench_drain_cycles_per_line: 4.003 (at most 4)
   PASS  drc          3 of 3 items passed, 2103 s      (top)

Neither level is signed off, so no ``--release`` run was made. The top's DRC
passes with no M4.W.3 marker, since the slice's layout now carries the
register files' pins, and the ``tool:`` row of that rule is gone. The slice
is open on its mutant score, which the scheduler change lowered from 26 to
25 of 30 (the row in ``signoff/pending`` gives the survivor), and the top's
levels check follows the slice's verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (031)
     - This run
   * - Slice setup, slow, func / shift
     - +6.5 ps / +2,280.1 ps
     - +11.2 ps / +2,274.2 ps
   * - Slice hold, fast
     - +8.2 ps
     - +6.9 ps
   * - Top setup, slow, func / shift
     - +8.8 ps / +696.8 ps
     - +6.8 ps / +651.8 ps
   * - Top hold, fast
     - +7.6 ps
     - +5.8 ps
   * - Placed WNS, slow (flow, detailed placement)
     - slice +24.4 ps, top +4.7 ps
     - slice +22.1 ps, top -45.3 ps
   * - ``drain_cycles_per_line`` / over all WRs
     - 4.010 / 4.145
     - 4.003 / 4.107
   * - Top cells (synthesis)
     - 31,430
     - 31,923
   * - Mutants caught, slice / top, all and control
     - 26 and 17 / 26 and 14
     - 25 and 17 / 26 and 14
   * - IR drop, slice / top
     - 0.290% / 1.170%
     - 0.293% / 1.153%
   * - Idle ratio
     - 13.08%
     - 13.81%
   * - Top DRC
     - 469 markers of M4.W.3
     - clean

The top's placed slack misses the plan's budget of 5% of the period
(-41.7 ps) by 3.6 ps. The paths are the scheduler's WR choice
(``place_ok`` to ``next_col`` and ``next_bank``, 22 cells, 2.5 ps of wire),
which placed at +0.2 ps in run 034 with the slice views of release 1.1.
Here synthesis read the new slice's views (the slice's placement repair
buffered 9 of its input ports again) and mapped the top with 2.8% SLVT in
place of 3.3%. Repair after the tree closes it: the flow's top has +3.8 ps
of setup after routing, and sign-off +6.8 ps. The idle ratio rose by 0.73
points, and ``tests/power/power_groups.py`` was not run on it.

Project checks
--------------

.. code-block:: text

   check flat timing: PASS  setup 12.0 ps (slice to top, slow_func), hold 5.8 ps (top only, fast_func) between registers; port paths 9.3 ps
   check slice budgets: PASS  slow_func worst 216.4 ps of 249.9, 0 over, 0 untimed; fast_func worst 125.3 ps of 249.9, 0 over, 0 untimed
   check slice skew: PASS  slow_func worst +8.0 ps (u_slice1); fast_func worst +2.5 ps (u_slice2), budget 30 ps
   check SLVT share: PASS  wdb_slice 7.3%, wdb_top 16.6%, block 9.5%, at most 32%
   check utilization and channels: PASS  routed slice utilization 66.8% (reported), widest channel 11.87 um (at most 12)
   scan result: PASS, 41 chains shifted through
   reset result: PASS, no control output unknown after reset      (RTL and netlist)
   gate: 11 of 12 runs passed
   idle ratio: PASS, 13.81% (at most 15%)
   checks_bad: 10 of 10 checks failed on their bad input as they must
   gds_cells_bad: 6 of 6 cases failed as they must

Two steps failed:

- ``make sim-gate``, the slice clock gating bench in the four-state
  simulator, fails ``test=core_reset``: writes are not taken after 20,000
  cycles, and 217 lines stay buffered. From cycle 8598 the block presents an
  ACT to bank 1 of rank 0, and the bench's arbiter never accepts it, because
  it has held rank 0 for a REF since cycle 3719 (PREA issued, REF waiting
  while a bank of rank 0 is open) and reserves the rank for that REF. No
  command voids the presented ACT, so nothing moves. The same test passes in
  sign-off's bench, whose simulator gives other random traffic, and the
  RTL of release 1.1 passes it in the gating bench. Which open bank keeps
  the REF from being legal was not found. This is listed as open: it may be
  a deadlock that the new scheduler reaches and the old one did not, and it
  is not mended.
- ``make eco-bad`` stopped when its planting script tried to swap the
  flavour of a kept port buffer (``ODB-0368``). Commit 7903659 makes it skip
  dont-touch cells, and it was run again on this build: ``eco-bad: the
  check failed the planted slice without repair, as it must`` and
  ``eco-bad: the ECO repaired the planted slice``.

Not run
-------

``signoff run --release`` (both levels are open), ``make handoff`` and the
hand-off's bad cases, and a renewal of the integration notes' tables from
this run, which still give run 031 where they name it. CI's ``.ci/run`` on
a clean clone of 12d8a91 passed (``12 passed, 0 failed``); on e89aac8, before
the slice's mutant row, it failed on that score alone.
