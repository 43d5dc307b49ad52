037: the core_reset stall of the gating bench
=============================================

Release 1.2 (run 036) left the slice clock gating bench failing
``test=core_reset``: from cycle 8597 the block presented an ACT to bank 1 of
rank 0, the bench's arbiter model neither accepted nor voided it, and 217
lines stayed buffered. This run found the cause in the bench, mended it in
``tb/wdb_arbiter.sv`` and gave the arbiter model two checks that fail on it.
The RTL is that of 12d8a91 throughout (main's RTL, unchanged), except in
"The bank tracker's fix and the reset report test". The bench is
that of a504b82 before the change, 95e969e with the checks alone, and a6453c8
with the checks and the fix. The gating bench ran in the four-state simulator
through ``tests/gate/run.sh`` (``+test=core_reset``, and ``+seed=N``, which the
script passes on; without it the bench takes seed 1). Sign-off's bench ran in
Verilator, built as ``tests/drain/run.sh`` builds it, and through ``signoff run
signoff/wdb_top.toml --only lock,design,bench``, whose own binary gave the same
results on all 48 seeds.

Cause
-----

The arbiter model's refresh sequencer issues a rank's PREA and then, in
``refresh_stage`` 2, tries only the REF, which is legal only with every bank
of the rank closed. From the PREA on it refuses the block's ACTs and WRs to
the rank (``reserved``), and its random source sends nothing to the rank. Its
directed queue was not held back. ``core_reset_mid_traffic`` queues one
directed ACT (or RD, for an open bank) for the first cycle after each core
reset, and mutes the sequencer for 12 cycles after the reset. On seed 1 the
third reset ran from cycle 3701 to 3765; rank 0's refresh fell due in cycle
3719 and its PREA went in 3756, while the block was in reset. The directed
ACT waited for TRP after the PREA and went in 3776, the same cycle from which
the REF was legal, and the mute kept the sequencer out of that cycle:

.. code-block:: text

   [3756] mon PREA rank 0 row 0
   [3776] mon ACT r0 bg6 b2 row 460 row 460
   [8597] presented ACT r0 bg0 b1 row 41061 row 41061

Bank 2 of bank group 6 stayed open on row 460 for the rest of the run, so the
REF was never legal and rank 0 stayed reserved. Nothing of the block closed
the bank: the block sends a PRE only to a bank with a buffered line that the
open row misses, and it had none there. From cycle 8597 it presented an ACT to
rank 0, which the model refused, and the interface has the block hold a
presented command until it is accepted or voided. No other source sends
anything to a rank in refresh, so nothing voided it, and the one command port
stayed blocked. The block kept the interface's rules: it is the arbiter that
must close every bank of a rank by PREA or PRE before its REF
("Flathead-WDB interface", section "Monitor port").

The same hazard recovers when the block holds a line of the opened bank in
another row: it then sends that bank a PRE, which the model accepts in
refresh, and the REF follows. In Verilator, seed 12 opened r1 bg3 b3 in cycle
2871, 20 cycles after rank 1's PREA; the block closed it in 3206 and the REF
went in 3292. The run stalls only when the block presents an ACT or a WR to
the rank first. The hazard is not the new scheduler's: the RTL of release 1.1
(eab19cf) with the bench of a504b82 stalls the same way on seed 34 of the
gating bench (a directed ACT in cycle 2453, 21 cycles after rank 0's PREA).
Release 1.1 passed seed 1 because its traffic on that seed differs.

Change
------

``directed_command`` now holds back a directed ACT while its rank's refresh
is under way (``refresh_stage`` not 0), as ``random_command`` holds back every
random command. A directed RD, WR or PRE opens no bank and is left as it was.
The held ACT goes once the REF is done and TRFC has passed. Of the bench's
tests, only ``core_reset`` queues directed ACTs with refresh running, so no
other test changes.

Two checks were added to the arbiter model, in commit 95e969e before the fix:

- An ACT of any source (the directed queue, the random source, the read
  stream, or the block's accepted command) to a rank whose PREA has gone and
  whose REF is still wanted fails the run and names the source.
- Liveness: a command that the block presents and that is neither accepted
  nor voided for more than the bound fails the run with ``$error``, after
  printing each rank's refresh state, the REF's legality and the rank's open
  banks. A deliberate hold (``hold_all``, ``hold_bank``, ``hold_wr_bank``, or
  a muted sequencer while the command's rank is reserved) and a void start the
  count anew. Each run ends with a line giving its longest wait.

The bound comes from the arbiter model's own timing. A command to a rank whose
refresh falls due is still accepted for the 300 cycles of the reservation,
then not before the REF, which voids it. The PREA waits TRAS after the
rank's last ACT and WLAT + 4 + TWR after its last WR. The REF waits TRP after
the PREA and TRFC after the rank's last REF. TFAW covers a wait on another
source's ACTs, and a margin of 100 cycles covers the cycles that
``ready_percent`` refuses. At the reset values that is 300 + 39 + 59 + 20 +
354 + 16 + 100 = 888 cycles. The bound follows the programmed registers, and
it comes well before the bench's own time-outs (20,000 cycles for the writes
to be taken, 10,000 for the flush that failed in run 036). The longest legal
waits seen were 57 cycles at the default seed in every run but ``core_reset``.
In ``core_reset`` they reach 252 cycles over the 48 seeds. There a REF
reported while the block was in reset leaves the block's first ACT after the
reset waiting out TRFC. On Verilator's seed 1 the ACT was presented in cycle
11076, 132 cycles after the REF, and accepted in 11298. On its seed 39 it
waited 252 cycles, from 10762 to 11014, after a REF in 10660.
With the holds not exempted, the longest waits at the default seed
were 166 cycles (``onegroup``'s full slice) and 98 (``drain_empty``), so today's
holds stay below the bound anyway.

The gating bench wraps ``tb/wdb_tb.sv``, so both benches run the checks: the
gating bench's logs and sign-off's own bench logs
(``build/so_wdb_top_bench/bench/run.test=*.log``) carry the run's
``arbiter:`` line. The one line added to ``tb/wdb_tb.sv`` prints it in
``finish_run``.

Fail-once demonstrations
------------------------

On the bench of 95e969e (checks, no fix), the gating bench fails
``test=core_reset`` on seed 1 with both checks. The liveness check fires in
cycle 9486, long before the bench's own time-out in cycle 29019:

.. code-block:: text

   BENCH FAIL: arbiter model issued a directed ACT r0 bg6 b2 row 460 in cycle 3776, after rank 0's PREA in cycle 3756 and before its REF (cycle 3776)
   [9486] liveness: rank 0: refresh stage 2, due since cycle 3719, PREA in cycle 3756, REF wanted (REF not legal: REF with a bank open); open banks: bg6 b2 row 460 (ACT in cycle 3776)
   [9486] liveness: rank 1: refresh idle, next due in cycle 9964; open banks:
   BENCH FAIL: liveness: the block has presented ACT r0 bg0 b1 row 41061 since cycle 8597, neither accepted nor voided for 889 cycles (bound 888) (cycle 9486)
   BENCH FAIL: writes not taken after 20000 cycles (cycle 29019)

Over seeds 1 to 48 on that bench, the ACT check fails seeds 1, 9, 12, 20, 26,
36, 40, 43 and 45 in the gating bench and seeds 12, 19, 24, 32 and 46 in
Verilator. The liveness check fires on gating seeds 1, 9, 43 and 45. Seeds 9
and 43 passed on the old bench only because a later core reset of the test
(cycles 3759 and 2976) withdrew the held ACT after more than 889 cycles. The
block then took the opened bank as unknown and closed it, and the REF
followed (cycles 4103 and 3340). In Verilator, runs with ``+soft`` go past
the first error, and on its five seeds they show no wait over 224 cycles.
Each time the block closed the opened bank with a PRE of its own, in cycles
2146 to 3221, before it presented a command that the rank's reservation
held.

Results over seeds 1 to 48
--------------------------

``test=core_reset``, RTL of 12d8a91:

.. list-table::
   :header-rows: 1

   * - Bench
     - Gating bench (four-state)
     - Sign-off's bench (Verilator)
   * - a504b82 (before)
     - 45 of 48; 1 and 45 stall, 36 fails on a REF after a reset (below)
     - 48 of 48
   * - a6453c8 (checks and fix)
     - 48 of 48
     - 48 of 48

After the fix no run exceeds a wait of 251 cycles in the gating bench or 252
in Verilator.

Why the simulators differ
-------------------------

The bench seeds ``$urandom`` with ``+seed``, and the two simulators draw
different sequences from the same seed. A probe that seeds as the bench does
gives:

.. code-block:: text

   four-state simulator: seed 1: phase draw 2114, then $urandom_range(63) x4: 23 10 22 14
   Verilator:            seed 1: phase draw 4003, then $urandom_range(63) x4: 51 45 55 25

The ``reg_clk`` phase (2.11 ns against 4.00 ns) and every traffic draw
differ, so the runs part from the first register access ("reset values
checked" in cycle 667 against 669). The first traffic window of seed 1 ends
in cycle 1089 in the four-state simulator and in 1403 in Verilator. The
directed commands after the three mid-traffic resets were RD r1 bg4 b0 (cycle
1248), ACT r0 bg2 b1 (2453) and ACT r0 bg6 b2 (3776, rank 0 in refresh) in
the first, and ACT r0 bg2 b3 (1640), RD r0 bg5 b0 (2778) and ACT r1 bg6 b2
(4043) in Verilator, with neither rank in refresh. The hazard needs a
refresh to fall due during a core reset and the directed command to be an
ACT to that rank, so each simulator meets it on its own seeds (above), and
sign-off's seed 1 is not one of Verilator's.

Workload and the other runs
---------------------------

``test=workload`` on seed 1, with the bench of a6453c8, the RTL of 12d8a91,
in Verilator at ``+period_ns=0.833`` (``tests/drain/run.sh`` also gave 4.003):

.. code-block:: text

   FIGURE drain_cycles_per_line 4.003
   FIGURE drain_cycles_per_line_all 4.107
   [9704] arbiter: no presented command waited (liveness bound 888 cycles)
   BENCH PASS

The new code draws no random number, and the fix touches directed ACTs
alone, which the workload has none of. The ``+trace`` log of the workload,
every block and other-source command with its cycle, is the same line for
line as on a504b82 in Verilator, bar the new ``arbiter:`` line. So are those
of the other 11 runs at the default seed. All 12 runs of ``designs/wdb_top.json``
pass in Verilator (own build and ``signoff run ... --only lock,design,bench``:
``PASS bench 16 of 16 items``, with ``bench_drain_cycles_per_line=4.003``),
and ``make sim-gate`` passes 12 of 12. ``make sim-gate-bad`` still fails both
bad inputs as it must.

Sign-off's function checks on a6453c8 (``signoff run signoff/LEVEL.toml
--only lock,design,bench,coverage,mutants -j 4``) give the mutant scores of
run 036. At the top, 26 of 30 and 14 of 20 control mutants are caught, so the
check passes. The slice catches 25 of 30 and 17 of 20, still open under its
pending row. Bench and coverage pass at both levels:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 578 s                      (wdb_top)
   OPEN  mutants      1 of 2 items passed, 640 s                      (wdb_slice)
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

A REF right after a core reset
------------------------------

Gating seed 36 on a504b82 failed on something else, which the fix hides only
by changing that seed's traffic. The core reset of the handshake sweep let
``core_rst_n`` rise for cycle 8536, and the sequencer reported rank 1's REF
in cycle 8538. The reset of the block's bank tracker (``dut.u_banks.rst``)
was still high at the edge that ends cycle 8539, as the reset pipeline of
"Flathead-WDB specification", section "Core reset pipeline", has it (top
units out of reset at edge *b*\ +4). The tracker took no report of cycles
8536 to 8539 and kept rank 1's banks unknown. A probe of the debug copy of
the gating bench shows it:

.. code-block:: text

   [8538] DBG probe core_rst_n 1 u_banks.rst 1 mon_valid 1 mon_type 5 monitor_valid 0 unknown[63:32] ffffffff
   BENCH FAIL: block presented PRE r1 bg0 b0 to a bank that is closed since cycle 8538 (cycle 8866)
   BENCH FAIL: block presented ACT r1 bg0 b1 row 194069 in cycle 8889: ACT 351 cycles after REF, TRFC 354 (cycle 8889)

The block then sent PREs to 16 closed banks of rank 1 and presented an ACT
351 cycles after the REF with TRFC 354. The arbiter model held it until cycle
8892. That breaks the interface's rule that the block presents a command
only when it is legal against every command reported on ``mon_`` up to cycle
*x*\ -2 ("Flathead-WDB interface", section "Command port": an ACT must be at
least TRFC after the rank's REF).
The interface does not exempt reports of the first cycles after
``core_rst_n`` rises. The RTL of release 1.1 fails the same way on gating
seed 43, where ``core_rst_n`` rose for cycle 8763 and the REF was reported in
8764. The bench fix alone left this fault in the RTL. The next section
gives the fix and the test that now covers it.

The bank tracker's fix and the reset report test
------------------------------------------------

Commit af291e0 starts every timer of the bank tracker at zero in reset, as
if every command had been issued in its last reset cycle. Its first PRE to a
bank after a core reset then waits TRAS and WLAT + 4 + TWR from that cycle,
and its first ACT to a rank waits TRFC and TFAW, so the block's commands are
legal against the reports that the tracker did not take. Commit e5907e1
states the rule in "Flathead-WDB interface", section "Clocks and resets".

The bench could not see the fault on its own. Its DDR5 checker judged the
block's commands against a view that dropped every report made while
``core_rst_n`` was low and every timer at both edges of the reset. Commit
b4e65c6 keeps every report. A report from the fall of ``core_rst_n`` to the
third cycle after its rise sets the timers and leaves the banks' states
unknown, because the tracker takes reports from edge *b*\ +4 on. A later
report is taken as before, and a PRE to a bank in unknown state now keeps
TRAS and WLAT + 4 + TWR. With this change alone, ``test=core_reset`` fails
the tracker of fe9f288 on 10 of seeds 1 to 16 in Verilator, on REFs that the
sequencer reported during a reset (seed 1, cycle 4342: ACT 321 cycles after
REF, TRFC 354).

Commit 3f975ab adds ``reports_around_reset`` at the end of
``test_core_reset``, so sign-off's ``core_reset`` run and the gating bench
both run it. It makes 21 core resets of 64 cycles with the buffer empty and
refresh off. In each, the directed queue reports a PREA and a REF of one
rank, and on the other rank ACTs to six banks (four of them within TFAW), a
WR to one of them and a PRE to another, all within 70 cycles before and 2
after the REF. The REF goes in a cycle from 66 before the rise of
``core_rst_n`` (2 before its fall) to 10 after it: 66, 64, 63, 62, 40, 20 and
4 to 1 before, the rise itself, and 1 to 10 after. ``lkp_ready`` rose 7
cycles after the rise in every reset. During the reset the bench offers a
line in another row to each of those banks and to two banks of the REF's
rank, and writes WMARK with HIGH 1, which the block performs after the
reset, so the block drains the lines at once. The test fails when a report
misses its planned cycle, when ``core_rst_n`` rises in another cycle than
planned, when ``lkp_ready`` rises after the last REF, and when the lines are
not written within 3000 cycles of the rise. Each of these failed once on a
scratch copy of the bench that broke it.

On the tracker of fe9f288 the test fails in all 21 resets, with 38 errors
on every seed, because its traffic is directed. Every reset with the REF
from 66 cycles before to 3 after the rise fails on TRFC. Those from 40
before to 2 after also fail on WLAT + 4 + TWR, and those from 3 to 10 after
fail on TRAS of ACTs reported up to 3 cycles after the rise. Verilator, seed
2, with ``+soft``:

.. code-block:: text

   [14197] ERROR: block presented ACT r0 bg0 b0 row 2000 in cycle 14197: ACT 114 cycles after REF, TRFC 354
   [14510] reset reports around cycle -66 from the rise, REF of rank 0: lkp_ready at 7, first PRE at 16, first ACT at 38
   [17085] ERROR: block presented PRE r1 bg1 b2 in cycle 17085: PRE 57 cycles after WR, WLAT+4+TWR 59
   [24987] ERROR: block presented PRE r1 bg1 b2 in cycle 24987: PRE 37 cycles after ACT, TRAS 39
   BENCH FAIL: 38 errors, first: block presented ACT r0 bg0 b0 row 2000 in cycle 14197: ACT 114 cycles after REF, TRFC 354

On the RTL of af291e0 every reset gives the same figures, with the first PRE
at 66 and the first ACT at 366 cycles after the rise:

.. code-block:: text

   [26151] reset reports around cycle 3 from the rise, REF of rank 1: lkp_ready at 7, first PRE at 66, first ACT at 366

.. list-table::
   :header-rows: 1

   * - Bank tracker
     - Sign-off's bench (Verilator)
     - Gating bench (four-state)
   * - fe9f288
     - fails seeds 1 to 16
     - fails seed 1 (ACT 114 cycles after REF)
   * - af291e0
     - passes seeds 1 to 48
     - passes seeds 1 to 8, 36 and 43

Without b4e65c6 the test finds no fault of the old tracker in the resets
with the REF from 66 to 3 cycles before the rise. It also fails the new RTL
with 12 PREs "to a bank that is closed" in the resets with the REF from 2
before to 3 after the rise, closed by reports that the block does not take.
TFAW and the TRP after another source's PRE never bind. The block's first
ACT follows its own PRE by TRP and comes 38 or more cycles after the rise on
either tracker, later than either rule allows.

``signoff run signoff/wdb_top.toml --only lock,design,bench`` on 3f975ab
passes (``PASS bench 16 of 16 items``, with
``bench_drain_cycles_per_line=4.003``), with ``core_reset`` in 3.7 s and all
12 runs in 22.7 s. The slice's passes too (``PASS bench 15 of 15 items``),
and ``make sim-gate`` passes 12 of 12 runs. The +trace logs of the other 11
runs at the default seed are the same line for line as before b4e65c6, and
so is ``core_reset`` up to the new test. ``test=workload`` on seed 1 still
gives 4.003 and 4.107. On
the bench of a504b82, gating seed 36 passes on the RTL of af291e0 and fails
on that of fe9f288 with the PRE to a closed bank in cycle 8866, as above.
That seed's traffic differs between the two RTLs, so it shows no more than
the new test does.

Changes to the bench since 48d3530
----------------------------------

``git log 48d3530..HEAD -- tb/`` lists no commit before this run. This run
adds:

- 95e969e: the arbiter model's checks, so that an ACT after a PREA before its
  REF, and a presented command that waits past any legal wait, fail the run
  where they happen instead of as a time-out thousands of cycles later; the
  REFRESH_RESERVE constant names the 300 cycles that ``reserved`` already
  used; one line in ``tb/wdb_tb.sv`` prints the run's longest wait.
- a6453c8: directed ACTs held back while their rank is in refresh, which
  ends the stall.
- b4e65c6 and 3f975ab: the DDR5 checker's view keeps the reports of a core
  reset, and ``test=core_reset`` gets the reset report test (see "The bank
  tracker's fix and the reset report test").

``runs/runs.csv`` gets no row. Its columns hold timing and area and a
``figures`` kind from the flow, sign-off, synthesis or a check of ``make
checks``, and this run measured none of them.

Not checked
-----------

- Seeds beyond 48, and tests other than ``core_reset`` and ``workload`` on
  more than the default seed.
- The gate-level simulations of sign-off's ``gatesim``, which reseed
  ``$urandom``.
- The bound is not shown to be tight. A test that programs TRFC, TRAS, TWR
  or TRP near their field limits, or sets ``ready_percent`` low for long,
  would need it checked again. ``hold_bank`` is set by no test, so its
  exemption is untried.
- ``signoff/pending`` (``wdb_top.gate.core_reset``), the README and
  ``doc/design_review.rst`` still give the core_reset failure as open. This
  run did not change them.
- For the reset report test: sign-off's ``gatesim``, ``coverage`` and
  ``mutants`` were not run, the gating bench ran the old tracker on seed 1
  alone, and the scratch builds with the old tracker and the broken checks
  are not kept in the repository.
- After b4e65c6 the other 11 runs pass seeds 1 to 16 in Verilator, except
  ``test=drain_empty`` on seeds 7, 10 and 11 ("timed STATUS reads did not
  cover both sides of the EMPTY bound"), which fails the same way on the
  bench before it. Sign-off runs seed 1, which passes. This was not looked
  into.
