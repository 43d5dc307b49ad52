043: timed STATUS reads of test=drain_empty, and the round-robin start
=====================================================================

Timed reads
-----------

``test=drain_empty`` drains one to three lines at a time from each slice at
five write latencies and reads STATUS once in each drain, at a cycle near
the EMPTY bound, so that reads land with a line held, past the bound and at
the bound itself. Release 1.3 listed it as failing seeds 7, 10 and 11 in
Verilator on its own check, "timed STATUS reads did not cover both sides of
the EMPTY bound". Over seeds 1 to 48 it failed more:

.. list-table::
   :header-rows: 1

   * - Bench
     - Failing seeds
     - Fewest reads held, past, at the bound, between
   * - Verilator, before
     - 7, 10, 11, 25, 36, 39, 43
     - 23, 11, 0, 12
   * - Gating bench, before
     - 5, 24, 38
     - 23, 13, 0, 13
   * - Verilator, after
     - none
     - 20, 20, 2, 2
   * - Gating bench, after
     - none
     - 24, 22, 1, 3

Both sides always had their ten reads, and only the read at the bound was
missing. A STATUS access can start only at a falling ``reg_clk`` edge, so the
core cycles that a read can sample lie about six apart, and the bench
started each read from a fixed estimate of the access delay. The sampled
cycle then fell anywhere in a window of six, and the bound cycle itself was
hit in two to five drains of sixty, or none. This was a fault of the bench.

``flush_timed`` now predicts the core cycle that a read started at each
coming ``reg_clk`` edge will sample (``status_sample_cycle``, with the edge
rule of ``status_read_timed`` and a 3 ps margin), takes the edge that reaches
the bound cycle where there is one, and otherwise follows a plan of four
drains: the last cycle with a line held, the first cycle past the bound,
held again, then the old sweep. While the reads still miss a side after the
sixty drains, up to 48 more drains run at the last write latency. The check
itself and its thresholds (ten reads on each side, one at the bound) are
unchanged. Every read landed on its planned cycle in both benches, no seed
of 1 to 400 in Verilator needed an extra drain, and the other tests' ``+trace``
logs are the same line for line. A copy of the bench that reads one side
only still fails the check on seeds 1 to 12, after its 48 extra drains. The
existing bad inputs ``+empty_bound_less=1`` and ``+empty_hold_more=13`` still
fail. The gating bench passes its default set, 12 of 12.

A seed can still end without a read at the bound, about one in 50,000 by
the hit rates seen; the check then fails, as it should.

Round-robin start
-----------------

Release 1.3 listed that ``rtl/wdb_sched.sv`` computed the next round-robin
start twice, in ``group_start_next`` and in the update of ``group_start``.
The register now takes ``group_start_next`` (3eb95ce). The scheduler alone
was synthesized from the new RTL and proven equal to the RTL before the
change by the equivalence checker (exit 0), and a copy whose start was off
by one was proven unequal (exit 1). ``test=workload`` on seed 1 still gives
4.003 cycles a line and 4.107 over all WRs, in sign-off's bench run of the
top on the new RTL and bench.
