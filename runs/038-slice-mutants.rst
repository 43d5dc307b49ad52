038: slice mutants
==================

Release 1.2 left the slice open on its mutant score: sign-off's bench,
which tests ``wdb_slice`` where it stands as ``dut.u_slice0`` in the
top-level bench, caught 25 of the 30 drawn mutants against a bar of 26, and
17 of 20 in control logic against 14 (run 036, ``so_wdb_slice_full``). This
run adds one test to the bench, ``test=slice_entries``, which catches
survivors 6 and 7, and works the other six survivors through on the RTL.
The RTL is unchanged since 12d8a91. The bench of commit 1d9ca8a gave 27 of
30 and 17 of 20, and the slice's pending row is removed (commit 3ff4ed0).
The top's score stays at 26 of 30 and 14 of 20.

Survivors of release 1.2
------------------------

.. code-block:: text

   6,all,survived,,"rtl/wdb_slice_age.sv:83: bit 49 of 'hit_others & same_bank' inverted in '|(hit_others & same_bank)', in the logic of u_age.new_hit_blocked ..."
   7,all,survived,,rtl/wdb_slice_age.sv:109: u_age.in_bank[840] stuck at 0
   8,all,survived,,"rtl/wdb_slice_ctrl.sv:414: u_ctrl.phase[0] stuck at 0 in 'phase <= IDLE;', in the logic of u_ctrl.phase (Yosys's $mux, pin A, bit 0 of 2)"
   19,all,survived,,"rtl/wdb_slice_age.sv:89: u_age.new_ready_blocked stuck at 1 in 'if (new_entry[i]) begin', in the logic of u_age.ready_blocked"
   21,all,survived,,"rtl/wdb_slice_ctrl.sv:488: 'assign pipeline_idle = ~wr_valid & ~lkp_valid & ~sel_valid & ~cmt_valid & ~lookup_hit' stuck at 1, ..."
   96,control,survived,,"rtl/wdb_slice_ctrl.sv:489: '~prep_act_valid' stuck at 1, in the logic of u_ctrl.pipeline_idle"
   103,control,survived,,"rtl/wdb_slice_ctrl.sv:260: '~next_free_any' stuck at 1 in 'allocate | ~next_free_any', in the logic of u_ctrl.next_free"
   106,control,survived,,"rtl/wdb_slice_ctrl.sv:434: 'phase == SETUP' stuck at 1 as the condition of 'if (phase == SETUP) begin', in the logic of u_ctrl.engine_col"

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it does
     - Outcome
   * - 7
     - ``in_bank`` is 16 rows of 64; bit 840 is entry 8 of local bank 13
       (rank 1, bank group 1, bank 1 in slice 0). While that entry holds
       the bank's only line, the slice offers the bank neither as a row hit
       nor as ready, so the line is never drained
     - caught by ``test=slice_entries`` (entry sweep)
   * - 6
     - in the cycle after a new line takes an entry, the age matrix has no
       row for it yet and ``new_hit_blocked`` stands in. With bit 49 inverted
       it is 1 when entry 49 is no older row hit of the bank, and 0 when
       entry 49 is the only one
     - caught by ``test=slice_entries`` (lock beside a new line)
   * - 8
     - the FILL arm holds ``phase``; bit 0 of the held value stuck at 0
     - equivalent
   * - 19
     - a new line is not the oldest VALID line of its bank in the cycle
       after it takes its entry
     - not reachable from the top
   * - 21
     - ``sts_empty`` ignores writes, lookups, requests and commits in S1 and
       a lookup hit
     - redundant at the top, apart from a lookup case in which the RTL
       departs from the interface (below)
   * - 96
     - ``sts_empty`` ignores an ACT answer
     - redundant at the top
   * - 103
     - the next free entry is picked again in every cycle
     - not reachable from the top
   * - 106
     - ``engine_col`` is loaded in every cycle, not only in SETUP
     - equivalent

The test
--------

``test=slice_entries`` (commit 36077ca) uses the ports alone. The bench may
not read ``dut`` (sign-off's ``bench/inside`` rule, run 019), so what each
round reaches is worked out from the RTL, and what the bench checks is what
the command and DFI ports show. It has two parts.

**Entry sweep.** The slice picks its next entry a write ahead: at each
write that takes an entry, it picks the lowest FREE entry other than the
one being taken (``free_candidate`` in ``wdb_slice_ctrl.sv``), and it keeps
that pick until the next such write. After a core reset the pick is entry 0.
So a round of writes into an empty slice whose pick is *p*, with nothing
freed while it is written, takes entry *p* and then the lowest entries in
order, and leaves the lowest entry it did not take as the next pick. The
bench follows this pick from a core reset on. Each round holds every
command at the arbiter (``hold_all``) until its writes are taken, so that
nothing is freed under it, then lets the idle timer (IDLE_CYCLES 16) drain
it. Within a round each of up to 16 local banks of slice 0 gets one line
written after every other line of its bank, on the same row, so by rules 4
and 9 of the entry life cycle it drains last in its bank, and while it
waits it is the only line through which the slice can offer that bank. The
bench counts an entry and bank as reached only when that line was seen on
the command port to drain after every other line of its bank in the round,
and every line must be accepted within 12 cycles a line plus 300 of the
release. Rounds of 16, 32, 48 and 63 lines reach the entries below 16, 32,
48 and 63, with the banks of each entry turned round from round to round.
Entry 63 is reached by a round of one line after a round that took entries
0 to 62 and left it as the pick; a round of 64 lines would leave no FREE
entry, and the pick after it would be whichever entry drains first. On seed 1 the sweep made 80 rounds of 2,605 lines
and reached all 1,024 entries and banks; the last WR of a round came at
most 786 cycles after its release, against a bound of 1,056 for 63 lines.

To show that the sweep reaches every bit of ``in_bank``, and not only bit
840, a copy of the slice's RTL outside the repository (in the build folder)
held ``in_bank[b][e]`` at 0 for a bank and entry chosen at run time. The
test failed for all 1,024 choices, each in the entry sweep:

.. code-block:: text

   1024 of 1024: BENCH FAIL: entry sweep, round N of K lines from entry P: buffer not empty after ... cycles (1 lines, occupancy 1 0 0 0)

**Lock beside a new line.** A round of 49 or 50 lines (entries 0 to 48, one
of them opening row 300 of local bank 13) brings the pick to entry 49. The
next line of bank 13 and row 300 (column 1) takes entry 49 and is the
bank's only VALID row hit. A second line of that bank and row (column 2) is
written *d* cycles after IDLE_CYCLES ran out, for *d* from 1 to 5. At one
offset, 3 on this RTL, it takes its entry in the cycle before the idle
drain's lock, when the age matrix has no row for it yet. The line in entry
49 is the older, so the lock must take it alone and its WR must carry
column 1; the second line follows. With mutant 6 the lock takes both, and
the WR carries column 3, the two columns ORed. In a first, wider form of
the test the mutant passed offsets -4 to 2 and failed at 3. The test costs
about 800 cycles an offset.

Both parts together ran 43,337 cycles (36 us) in 2.9 s on the RTL. On the
unmutated RTL the test passed on seeds 1, 2 and 3.

Twelve runs
-----------

Sign-off allows a bench at most twelve runs (``bench/runs``), and both
design files already list twelve, so the new test cannot have a run of its
own. It follows the onegroup tests in one run, ``+test=onegroup+slice_entries``
(commit 1d9ca8a), listed in the plusargs of both ``designs/wdb_slice.json``
and ``designs/wdb_top.json``, so it counts at ``--release`` at both levels.
The bench's dispatch runs the tests of a name joined by ``+`` one after
another (``run_tests``). The onegroup tests run first and as before: the
first 17 lines of the joined run's log equal those of ``+test=onegroup``
alone, up to ``slice 1 holds 63 lines with no command taken``. The joined
run took 4.0 s and 50 us in sign-off's bench, against 1.3 s and 14 us for
onegroup alone; all twelve runs took 24.8 s at the slice and 26.7 s at the
top (21.7 s before, on this machine), under the 40 s that sign-off aims at.
``make sim-gate``, whose four-state simulator runs each run of the design
file within its 40 s, passed the joined run in 3 s and gave 11 of 12 runs,
as at the release (``test=core_reset`` fails there as in run 036).

Caught by the test alone
------------------------

The mutants.csv of the run below names the joined run for both. Run alone
on that run's mutant build (``so_slice_mut2/mutants/bench0``), the new test
catches both and the onegroup tests catch neither:

.. code-block:: text

   mutant 6 test=slice_entries: BENCH FAIL: block presented WR r1 bg1 b1 col 3 for line 25004b03 (r1 bg1 b1 row 300 col 3), which is not buffered (cycle 41631)
   mutant 6 test=onegroup:      BENCH PASS
   mutant 7 test=slice_entries: BENCH FAIL: entry sweep, round 5 of 17 lines from entry 16: buffer not empty after 504 cycles (1 lines, occupancy 1 0 0 0) (cycle 2748)
   mutant 7 test=onegroup:      BENCH PASS
   no mutant test=slice_entries: BENCH PASS

Sign-off
--------

``signoff run signoff/wdb_slice.toml --only lock,design,bench,mutants -j 4
--out build/so_slice_mut`` on 1d9ca8a drew the same 50 mutants as run 036
and caught 6 and 7; its only failing item was the pending row, which had
nothing left under it. With the row removed (3ff4ed0), ``--out
build/so_slice_mut2``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 541 s
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

``signoff run signoff/wdb_top.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_top_mut`` on 3ff4ed0
passed every check. It drew the same mutants as run 036 with the same
verdict for each: 26 of 30 and 14 of 20, survivors 10, 16, 17 and 24 and,
in control, 90, 93, 95, 96, 104 and 109. ``signoff run
signoff/wdb_slice.toml --only coverage -j 4 --out build/so_slice_cov``
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (run 036, bench of 12d8a91)
     - After (bench of 1d9ca8a, runs above)
   * - slice mutants, all
     - 25 of 30 (83.3%), open
     - 27 of 30 (90.0%), pass
   * - slice mutants, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - top mutants, all / control
     - 26 of 30 / 14 of 20
     - 26 of 30 / 14 of 20
   * - slice survivors
     - 6, 7, 8, 19, 21; control 96, 103, 106
     - 8, 19, 21; control 96, 103, 106
   * - slice coverage, lines / branches
     - 100% / 100%
     - 100% (375 of 375) / 100% (141 of 141)
   * - top coverage, lines / branches
     - 99.68% / 99.30%
     - 99.68% (1,557 of 1,562) / 99.30% (565 of 569)
   * - bench, slice and top
     - pass, pass
     - pass (15 of 15), pass (16 of 16)

The drain figure is unchanged. ``tests/drain/run.sh`` built the bench of
36077ca with the trace and ran ``test=workload`` at ``+period_ns=0.833``, and
``tests/drain/seeds.sh build/drain/trace 1`` ran seed 1:

.. code-block:: text

   FIGURE drain_cycles_per_line 4.003
   FIGURE drain_cycles_per_line_all 4.107
   drain seeds: seed 1 figure 4.003 all WRs 4.107 lost 4 BENCH PASS

Survivors left
--------------

**8, equivalent.** Line 414 is the FILL arm, ``default: if (fill_grant)
phase <= IDLE;``, whose mux holds ``phase`` when ``fill_grant`` is low. The
arm runs in FILL (2'b10), where bit 0 is 0 already, and in the unused code
2'b11. Reset gives IDLE, and IDLE, SETUP and FILL only move to each other,
so 2'b11 is never reached and the mutant changes nothing.

**106, equivalent.** ``engine_col`` is read only by ``prep_wr_col``, at the
edge after ``answer_fill``. From SETUP to that edge ``locked_entry`` stays,
since a new lock needs IDLE and ``phase`` only returns to IDLE at the edge
that raises ``answer_fill``, and the locked entry's address stays, since a
LOCKED entry is neither FREE nor the next pick. So loading the column in
every cycle gives the value of SETUP. The same holds for the top's control
survivor 93 (``slot_index``).

**19, not reachable from the top.** In the cycle after a line takes its
entry, ``new_ready_blocked`` stands in for its age row, and only an ACT
request in that very cycle, to a bank with no other VALID line, reads it.
The top asks for an ACT only for a closed bank that the slice's registered
``ofr_ready`` showed waiting for a row; the need is registered, an ACT
machine starts, and the request reaches the slice's S1 four edges after the
offer, so a request cannot stem from the new line itself. It would have to
stem from an older line that has left VALID since, and a VALID line leaves
only by a lock, which needs a WR request, which the top sends only for a
bank open on the line's row and settled for 12 cycles, far later than the
ACT request arrives. A core reset resets the top's requests too.

**21, redundant at the top.** At the top, ``sts_empty`` feeds the slice's
clock gate and ``STATUS.EMPTY`` through ``slice_busy``. Writes are covered
there by ``writes_in_flight`` and ``slice_traffic`` for 8 cycles, WR and ACT
requests and commits by the top's places, ACT machines and streams, and a
lookup hit needs a VALID or LOCKED entry, which ``sts_count`` counts. What
is left is a lookup that reaches an empty slice whose clock runs: the RTL
then drops ``sts_empty`` for a cycle, as ``doc/slice_ports.rst`` asks
("nothing in the input pipeline"), and the mutant does not. At the top this
shows only in ``STATUS.EMPTY``, where the mutant is the one that keeps to
the interface. A copy of the bench with one more test (not committed) wrote
a line to slice 0, flushed it, kept lookups going to slice 0 every cycle
(which keep its clock running) and read STATUS four times after the buffer
had been empty for 200 cycles, on the mutant build of run 036:

.. code-block:: text

   no mutant:  STATUS 1 1 1 1 with lookups to empty slice 0, 2 after they stop, 2 with lookups after the clock stopped
   mutant 21:  STATUS 2 2 2 2 with lookups to empty slice 0, 2 after they stop, 2 with lookups after the clock stopped
   mutant 96:  as no mutant

So the RTL reads EMPTY 0 and DRAIN 1, and (by ``wdb_regs.sv``, which
clears FLUSH on the same flag) keeps CTRL.FLUSH at 1, with nothing buffered
for as long as lookups keep reaching a running slice; the
interface says that EMPTY is 1 when no line is buffered and no WR is in
flight. No test that keeps to the interface can catch mutant 21, and one
that required the RTL's behaviour would require a departure from it. The
finding is in the design review (M9); the RTL is not changed here.

**96, redundant at the top.** ``prep_act_valid`` answers an ACT request,
which the top sends only for a bank whose line waits for that ACT. That
line cannot drain before the ACT, nor, after another source's ACT to its
row, before the bank has settled for 12 cycles, so ``sts_count`` is above 0 in the answer's cycle and
``sts_empty`` is 0 either way; the top's ACT machine also counts as busy
until the answer.

**103, not reachable from the top.** With two or more FREE entries the
mutant moves the pick between the two lowest in every idle cycle, with its
index, which no port shows. With one FREE entry and no write, it drops the
pick for a cycle (``next_free`` takes ``freed``, which is empty), and a write
taking an entry in the next cycle would be lost. But ``wr_ready`` counts a
slice as its last ``sts_count`` seen plus the writes steered in the last
three cycles plus two, so the top takes a write into a slice with one FREE
entry only in the cycle right after the write that took the other one, and
at that write the mutant picks as the RTL does. A first form of the test
filled slice 0 to its last entry with writes 1, 2 and 3 cycles apart under
``hold_all`` (64, 63 and 63 lines), then let it drain while each write came
1 to 4 cycles after the take of the one before; the mutant passed all of
it, and that part was not kept.

Not checked
-----------

- The interface does not state which FREE entry a write takes. If the pick
  changes, the sweep still checks that each bank's last line drains last and
  within its bound, but it may no longer reach every entry; the count of
  1,024 is the bench's account of the entries, not something a port shows.
- The lock beside a new line is made for entry 49 of local bank 13 only, at
  offsets 1 to 5 after IDLE_CYCLES. If the idle drain's lock moves by more
  than two cycles, the test no longer meets the race and passes without it.
- The test drives slice 0 only, so at the top it reaches no mutant of
  another slice's age matrix. The top's score is unchanged.
- Gate-level simulation (``gatesim``) was not run. The joined run is now 50
  us of simulated time, near ``test=drain_empty`` (52 us), the longest run
  before.
- Survivors 19 and 103 are argued from the RTL and the top's rules, not
  proved; sign-off's proof did not decide them within its time.
- The EMPTY departure (M9) is fixed by b1b5409 on its own branch, not on
  the RTL of this run's commits (below).

The sweep after a core reset
----------------------------

Since af291e0 the block counts every DDR5 rule from its last reset cycle,
as the interface now states in "Flathead-WDB interface", section "Clocks and
resets". The sweep starts with a core reset, and on that RTL its first round
failed:

.. code-block:: text

   BENCH FAIL: entry sweep, round 0 of 16 lines from entry 0: buffer not empty after 492 cycles (3 lines, occupancy 3 0 0 0) (cycle 17569)

A trace of ``+test=slice_entries`` alone (seed 1) shows why. ``core_rst_n``
rose in cycle 733, the 16 lines of round 0 were released in cycle 800, and
the bound of 12 cycles a line plus 300 ran out in cycle 1292. The PREs to
the 16 banks came in cycles 823 to 840, as before, but the first ACT had to
wait for TRFC (354) from the block's last reset cycle and came in cycle
1099, 366 cycles after the rise, where it had come in cycle 845 before
af291e0. From the first ACT the round drained as fast as before. Rank 1's
eight lines are in two bank groups, so TCCD_L_WR paces them at 12 cycles a
line, and the last WR came in cycle 1296, with its data on DFI until cycle
1318. The hold-off delayed the round by 254 cycles, more than the 246
cycles by which it had met its bound before.

.. code-block:: text

   [823] accepted PRE r0 bg0 b0
   [840] accepted PRE r1 bg1 b3
   [1099] accepted ACT r0 bg0 b0 row 200
   [1280] accepted WR r1 bg0 b3 col 11
   BENCH FAIL: entry sweep, round 0 of 16 lines from entry 0: buffer not empty after 492 cycles (3 lines, occupancy 3 0 0 0) (cycle 1292)

Commit e61d471 counts a round's bound from its release or from the first
cycle in which the interface allows an ACT after the last core reset,
whichever is later. That cycle is the rise of ``core_rst_n`` plus 8 (the
block has left reset when ``lkp_ready`` rises), plus the largest of TRFC,
TFAW and max(TRAS, WLAT + 4 + TWR) + TRP, taken from the timing registers
in force. At the reset values it is 362 cycles after the rise, so round 0's
bound starts 295 cycles after its release. Every later round is released
long after the hold-off and keeps its bound as before.

.. list-table::
   :header-rows: 1

   * - Round 0, seed 1
     - RTL before af291e0
     - RTL of af291e0
   * - first ACT
     - cycle 845
     - cycle 1099
   * - last WR
     - cycle 1046
     - cycle 1296
   * - end of the bound, bench of 1d9ca8a
     - 1292, pass
     - 1292, fail
   * - end of the bound, bench of e61d471
     - 1587, pass
     - 1587, pass

The RTL before af291e0 was a copy with ``wdb_banks.sv`` of fe9f288 in the
build folder. On the RTL of this branch the joined run passes on seeds 1, 2
and 3 and still reaches every entry and bank:

.. code-block:: text

   [17076] entry sweep, round 0 of 16 lines from entry 0: released 67 cycles after the core reset, bound counted from cycle 17372, 295 cycles later
   [55759] entry sweep: 80 rounds, 2605 lines, 1024 of 1024 entries and banks reached, last WR of a round 786 cycles after the start of its bound at most
   BENCH PASS

Copies of the RTL in the build folder show that the test still catches
both survivors. Mutant 6 was built without assertions, because with them
the slice's own check of a single lock stops the run before the bench sees
the WR:

.. code-block:: text

   in_bank[840] held at 0 (mutant 7), +test=onegroup+slice_entries: BENCH FAIL: entry sweep, round 5 of 17 lines from entry 16: buffer not empty after 504 cycles (1 lines, occupancy 1 0 0 0) (cycle 19275)
   bit 49 inverted (mutant 6), +test=onegroup+slice_entries:        BENCH FAIL: block presented WR r1 bg1 b1 col 3 for line 25004b03 (r1 bg1 b1 row 300 col 3), which is not buffered (cycle 58154)
   in_bank[0][0] held at 0, +test=slice_entries:                    BENCH FAIL: entry sweep, round 0 of 16 lines from entry 0: buffer not empty after 787 cycles (1 lines, occupancy 1 0 0 0) (cycle 1587)
   both mutants, +test=onegroup:                                    BENCH PASS

The third line shows that round 0 still fails when a line is never
offered, with the hold-off added to its bound.

STATUS with lookups to an empty slice
-------------------------------------

Survivor 21's probe is now a bench test, ``test=empty_lookups`` (commit
aa63df8). It writes eight lines to slice 0, sets CTRL.FLUSH with a lookup to
slice 0 offered in every cycle, and keeps the lookups going after the buffer
has drained. A STATUS read is started 10 cycles before the EMPTY bound after
the last DFI beat (6 cycles at WLAT 19), so that the core samples it 1 to 6
cycles past the bound, and must give EMPTY 1. The interface bounds only the
rise of EMPTY, so the CTRL and STATUS reads that follow it must give FLUSH 0
and DRAIN 0. The same reads are made 200 cycles later, after the lookups
stop, and after a second flush with no lookups. The test fails when fewer
than half of the cycles of the reads took a lookup, so that it cannot pass
with the lookups gone. A copy of the bench with the lookup source held off
failed that way:

.. code-block:: text

   [981] ERROR: empty lookups, lookups running: 0 lookups taken in the 141 cycles of the reads

It follows the csr tests in the run ``+test=csr+empty_lookups`` of both
design files (commit d7cbf75), which takes 3.4 s in Verilator, within the
40 s. On the RTL of this branch the run fails:

.. code-block:: text

   BENCH FAIL: empty lookups, lookups running: STATUS.EMPTY 0 sampled 10 cycles after the last DFI beat, then CTRL.FLUSH 1, STATUS.EMPTY 0 and STATUS.DRAIN 1, 142 lookups in 142 cycles, expected EMPTY 1 from 6 cycles on, then FLUSH 0, EMPTY 1 and DRAIN 0 (cycle 45687)

The bench stops at its first failure, so the test was also run alone with
``+soft``, which reports every failure and goes on. With a lookup in every
cycle the RTL reads EMPTY 0 and DRAIN 1 and keeps FLUSH at 1 for as long as
the lookups go on, and every read gives EMPTY 1, DRAIN 0 and FLUSH 0 once
they stop:

.. code-block:: text

   [987] ERROR: empty lookups, lookups running: STATUS.EMPTY 0 sampled 10 cycles after the last DFI beat, then CTRL.FLUSH 1, STATUS.EMPTY 0 and STATUS.DRAIN 1, 142 lookups in 142 cycles, expected EMPTY 1 from 6 cycles on, then FLUSH 0, EMPTY 1 and DRAIN 0
   [1328] ERROR: empty lookups, lookups running, 200 cycles later: STATUS.EMPTY 0 sampled 352 cycles after the last DFI beat, then CTRL.FLUSH 1, STATUS.EMPTY 0 and STATUS.DRAIN 1, 142 lookups in 142 cycles, expected EMPTY 1 from 6 cycles on, then FLUSH 0, EMPTY 1 and DRAIN 0
   [1484] empty lookups, lookups stopped: EMPTY 1 sampled 508 cycles after the last DFI beat, then FLUSH 0, EMPTY 1 and DRAIN 0, 0 lookups in 141 cycles
   [1796] empty lookups, no lookups: EMPTY 1 sampled 8 cycles after the last DFI beat, then FLUSH 0, EMPTY 1 and DRAIN 0, 0 lookups in 140 cycles
   BENCH FAIL: 2 errors, first: empty lookups, lookups running: ...

Commit b1b5409 on branch ``emptyfix`` changes ``wdb_sched.sv`` alone:
STATUS.EMPTY counts each slice's lines (``sts_count``) in place of its
empty flag, which still keeps the slice's clock running. With that file in
a copy of the RTL, the joined run passes:

.. code-block:: text

   [45687] empty lookups, lookups running: EMPTY 1 sampled 10 cycles after the last DFI beat, then FLUSH 0, EMPTY 1 and DRAIN 0, 142 lookups in 142 cycles
   [46028] empty lookups, lookups running, 200 cycles later: EMPTY 1 sampled 352 cycles after the last DFI beat, then FLUSH 0, EMPTY 1 and DRAIN 0, 142 lookups in 142 cycles
   [46184] empty lookups, lookups stopped: EMPTY 1 sampled 508 cycles after the last DFI beat, then FLUSH 0, EMPTY 1 and DRAIN 0, 0 lookups in 141 cycles
   [46496] empty lookups, no lookups: EMPTY 1 sampled 9 cycles after the last DFI beat, then FLUSH 0, EMPTY 1 and DRAIN 0, 0 lookups in 140 cycles
   BENCH PASS

``+test=empty_lookups`` alone on seeds 1 to 12 sampled the first read 7
to 12 cycles after the last beat and failed on every seed on this RTL and
passed on every seed with b1b5409.

Every run with the scheduler of b1b5409
---------------------------------------

Every bench run of the design files, built as ``tests/drain/run.sh`` builds
the bench (Verilator, default seed), on this branch's bench:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of this branch
     - with ``wdb_sched.sv`` of b1b5409
   * - ``+test=csr+empty_lookups``
     - fail (3.4 s)
     - pass (3.4 s)
   * - ``+test=onegroup+slice_entries``
     - pass (3.3 s)
     - pass (3.2 s)
   * - the other ten runs
     - pass, 0.7 to 2.7 s each
     - pass, 0.7 to 2.8 s each

``test=workload`` on seed 1 gives the same figure on both, in the plain
bench and in ``tests/drain/run.sh`` with ``tests/drain/seeds.sh``:

.. code-block:: text

   FIGURE drain_cycles_per_line 4.003
   FIGURE drain_cycles_per_line_all 4.107
   drain seeds: seed 1 figure 4.003 all WRs 4.107 lost 4 BENCH PASS

``make sim-gate``'s script ran the two changed runs on this branch's RTL,
and all twelve runs on a clone of the branch with b1b5409's
``wdb_sched.sv``, in the four-state simulator:

.. code-block:: text

   this branch:  +test=csr+empty_lookups FAILED in 3 s: GATE CHECK FAIL, ... 0 errors (the bench's failure above)
   this branch:  +test=onegroup+slice_entries passed in 2 s
   with b1b5409: 12 of 12 runs passed in 41 s

Sign-off ran on that clone (``--out build/so_slice`` with ``--only
lock,design,bench,mutants -j 4``). The lock check was not applicable in the
clone, which has no lock to compare with.

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 485 s
   6,all,caught,test=onegroup+slice_entries,...
   7,all,caught,test=onegroup+slice_entries,rtl/wdb_slice_age.sv:109: u_age.in_bank[840] stuck at 0

The slice catches 27 of 30 and 17 of 20 in control, with survivors 8, 19,
21, 96, 103 and 106 as before. With b1b5409, STATUS.EMPTY no longer reads
``sts_empty``, so mutant 21 changes only when a slice's clock stops, which
the sign-off bench may not see.

At the top (``--out build/so_top`` with ``--only
lock,design,bench,coverage,mutants -j 4``) every check that ran passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 530 s
           99.679 % (at least 90), 1551 of 1556 covered
           99.297 % (at least 90), 565 of 569 covered
           86.667 % (at least 85), 26 of 30 caught
           70 % (at least 70), 14 of 20 caught

The top's survivors are those of run 036: 10, 16, 17 and 24 and, in
control, 90, 93, 95, 96, 104 and 109. The line count differs from the
1,562 above because b1b5409 changes the scheduler's lines.

Left open by these two changes:

- The sign-off bench of this branch fails ``+test=csr+empty_lookups`` until
  b1b5409 is merged. Nothing in this branch changes the RTL.
- The hold-off in the sweep's bound takes the block's last reset cycle as
  8 cycles after ``core_rst_n`` rises, the latest that the interface's
  ``lkp_ready`` rule allows, not the cycle that the RTL uses.
- DRAIN and FLUSH are required at 0 only in the two reads after the timed
  STATUS read, about 45 and 90 cycles later, because the interface gives
  them no bound in cycles of their own.
- Gate-level simulation (``gatesim``) was not run.
