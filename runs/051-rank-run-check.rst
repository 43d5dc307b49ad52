051: rank-run judgement in the base testbench
=============================================

Release 1.6 uses a RANK_RUN of 0 as 255 in the RTL, but its testbench
checked only two things about such runs with its own run tracker: that a
run takes more WRs while the other rank waits than a limit of 1 allows, and
that a streamed run reaches 255. It did not check the rule of "Flathead-WDB
interface", section "Drain behaviour", that the block stays on one rank
while that rank can fill the next slot. The bench package and the DDR5
checker now carry that rule (commit 45a113a): the package uses a RANK_RUN
of 0 as 255, and the checker judges each run that ends short of RANK_RUN.
Such an end fails when the ending rank still has a row hit, settled 20
cycles before the slot, in a bank group whose TCCD_L_WR has passed. An end
within 20 cycles of another source's command is counted as skipped.

Commit a16ca26 has ``test=rank_run_zero`` start that judgement before its
flush and before its stream. It fails when the flush gives the checker no
run end to judge, and it prints the ends judged and skipped. The timing
update in ``tb/wdb_tb.sv`` no longer applies a RANK_RUN rule of its own.
The test's run-length checks are unchanged. The RTL and the layout are
those of run 050: the flow rebuilt both levels' final netlists with the
same content as that run's.

Results
-------

The top's sign-off run ``--only lock,design,bench,gatesim,coverage,mutants``
at commit 0060437 (``so_top_func_s20``), and the slice's ``--only
lock,design,bench`` (``so_slice_bench_s20``):

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Slice
   * - lock
     - 3 of 3
     - 3 of 3
   * - bench (RTL)
     - 16 of 16
     - 15 of 15
   * - gatesim (synthesized and final netlists)
     - 24 of 24, each from three random starts and from all ones
     - not run
   * - coverage
     - lines 99.68%, branches 99.30%
     - not run
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - not run

The test prints the same runs on the RTL and on the final netlist:

.. code-block:: text

   rank run with RANK_RUN 0: runs 120, then 88; at most 85 WRs of a run while the other rank waited, 5 with a limit of 1
   rank run with RANK_RUN 0: the checker judged 1 run ends short of RANK_RUN and skipped 0 near another source's command
   rank run with RANK_RUN 0, streamed: runs 255 25, then 208
   rank run with RANK_RUN 0, streamed: the checker judged 1 run ends short of RANK_RUN and skipped 0 near another source's command

The drain figures are unchanged: 4.003 cycles a line in ``test=workload``,
4.107 over all its WRs.

Bad inputs
----------

Both new failures were seen once, in runs of ``test=rank_run_zero`` alone
built by the simulator outside sign-off:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - RTL that uses a RANK_RUN of 0 as 40
     - fails: "rank 1 run ended after 40 of RANK_RUN 255 WRs by a WR to
       rank 0 in cycle 1720, while these row hits could fill the slot of
       cycle 1716: bg0 b0 (row 432) bg1 b0 (row 436) bg2 b0 (row 440)"
   * - a copy of the test whose 176 row hits all go to rank 1, the rank of
       the run in progress, so that the flush ends no run
     - fails: "no run ended short of RANK_RUN where the checker could judge
       it"

Not checked
-----------

Each part of the test gives the checker one run end to judge. The rule is
not judged on runs that end within 20 cycles of another source's command,
and no other test starts the judgement. The bench's own run tracker, which
counts the WRs that a run takes while the other rank waits and holds
``test=rank_run`` to its limit, does not restart at a core reset. No test
that uses it applies one.

After this run
--------------

The testbench kept a second list of the ended runs beside the checker's.
A later commit reads the lengths that the test prints and checks from the
checker's list alone. The test prints the same runs as above, and the
sign-off bench passes again at both levels (16 of 16 and 15 of 15, RTL
only).
