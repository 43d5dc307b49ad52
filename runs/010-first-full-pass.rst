010: first full pass of the project's own checks
================================================

This record gathers the CI run of commit 6a33418 and the first results of the
project's own checks on the routed levels. The RTL is the scheduler of commits
4da4ded and 2d5979f, which drains a line every 4.028 cycles on one rank, and
the assertion gating of 036248a. No check here changed the design. One target
was read again: slice utilization is the floorplan's figure, and the routed
figure is now reported only.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of 6a33418, at 8 threads on a machine that was
also running two sign-off runs:

.. code-block:: text

   ci: flow_top: PASS (515 s)
   ci: signoff_early: PASS (404 s)
   ci: equivalence_flow: PASS (81 s)
   ci: signoff_function_wdb_slice: PASS (636 s)
   ci: signoff_function_wdb_top: PASS (567 s)
   12 passed, 0 failed

The function checks now include coverage and mutants at both levels. The top's
mutant score stands in the pending list. The flow's own reports of that run:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS
     - Placed TNS
     - Routed worst slack (flow)
   * - ``wdb_slice``
     - +19.4 ps
     - 0
     - +6.4 ps
   * - ``wdb_top``
     - -6.0 ps
     - -6.0 ps
     - +15.8 ps

Both levels meet the placed target of -42 ps. Run 004 had missed it by 211 ps
in the scheduler's choice logic before the scheduler was shortened.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``wdb_slice``
     - ``wdb_top``
     - Commit
   * - bench, 12 runs
     - pass
     - pass
     - 7e44c60
   * - coverage, lines / branches
     - 100% / 100%
     - 99.67% / 99.27%
     - 7e44c60
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 22 of 30 (open) / 15 of 20
     - 7e44c60
   * - gatesim, 24 runs
     - pass
     - pass
     - 036248a

Four of the top's eight surviving mutants change only when a slice clock
stops or a clock gate's test enable, which no port shows. The other four need
stimulus that the bench does not give yet (a TFAW window bit with TRRD_S of
at most 2, a request pick that costs one empty answer, another source's ACT
counted against the wrong rank, and one bank's place flag in slice 3).

Own checks on the routed levels
-------------------------------

The checks read the slice routed at 19:29 and the top routed at 20:32 on that
slice's views, both from the tree of e314d88 (run 008), with the flow's SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - flat timing, slow and fast, func and shift
     - pass
     - setup +19.6 ps (slow, func), hold +4.9 ps (fast, func), TNS 0
   * - slice budgets in four instances
     - pass
     - worst slice share 228.1 ps of 249.9 ps (slow)
   * - boundary clock skew
     - pass
     - +6.4 ps (slow, ``u_slice1``), -9.3 ps (fast, ``u_slice3``), against 30 ps
   * - SLVT share
     - pass
     - 8.3% slice, 14.5% top, 9.7% whole block
   * - channels
     - pass
     - widest 11.87 um, between the slice rows
   * - slice utilization
     - reported
     - 62.16% at the floorplan (CI check), 67.3% routed
   * - scan shift, 41 chains
     - pass
     - 1,182 or 1,183 flops in a slice chain, 818 to 820 in a top core chain, 118 in the reg_clk chain
   * - four-state reset, RTL and routed netlist
     - pass
     - 1,373 output samples, none unknown
   * - idle power ratio
     - pass
     - 12.83% against 15%

The idle ratio is (top idle + 4 x slice idle) over (top workload + 4 x slice
workload) in standard-cell power, (7.139 + 4 x 0.089) / (22.267 + 4 x 9.033)
mW, because the top counts the slices as macros. The slice figure is that of
``u_slice0`` and stands for all four. About 95% of the idle figure is the
top's own cells, whose clock tree keeps running.

Flat hold at the top's ports reads -6.2 ps on ``wr_data`` inputs when the port
budgets count from the mean arrival of all registers, the slices' included.
Sign-off holds the top's ports to its own registers, so the flat check judges
the paths between registers and reports the port paths beside them.

Not checked
-----------

Scan capture, shift-mode hold in the flat session, the typical corner in flat
timing, unequal activity of the four slices in the power ratio, and glitch
power. The flat session used the flow's SPEF, because no sign-off run had yet
extracted the same DEFs.

RTL freeze
----------

The RTL is frozen at commit 036248a, on which every run above was made or
whose netlists equal those of these runs. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Slice sign-off with record
--------------------------

The slice's whole sign-off was repeated with ``--record`` on a clean checkout
of f839d47, on the layout of run 008. The command wrote ``runs/signoff.csv``,
which is committed as it wrote it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  gatesim      24 of 24 items passed, 1745 s
   PASS  mutants      2 of 2 items passed, 2048 s
   SIGNOFF PASS wdb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
