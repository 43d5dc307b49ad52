019: top mutants and STATUS.EMPTY timing
========================================

The top's mutant check caught 22 of the 30 drawn mutants against a bar of 26
(control 15 of 20, bar 14), on the RTL frozen at 036248a and the bench of
2481c37. The run was ``signoff run signoff/wdb_top.toml --only
lock,design,mutants -j 2``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1170 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

.. list-table:: Survivors of the draw
   :header-rows: 1

   * - Mutant
     - Change
     - What it does
   * - 4
     - ``rtl/wdb_banks.sv:406``, bit 3 of ``window_oldest`` stuck at 1 after the block's own first ACT of rank 1
     - lets a fifth ACT of rank 1 into TFAW when three ACTs fell in the 8 cycles before the block's ACT
   * - 5
     - ``rtl/wdb_sched.sv:143``, bit 2 of one 16-way pick of ``request_bank`` stuck at 0
     - sends one WR request of slice 2 to a bank without a row hit, which costs one request that finds nothing
   * - 10
     - ``rtl/wdb_top.sv:183``, ``slice_traffic[0]`` stuck at 1 in ``slice_quiet``
     - keeps slice 0's clock running
   * - 16
     - ``rtl/wdb_icg.sv:11``, test enable of ``u_icg1`` inverted
     - keeps slice 1's clock running
   * - 17
     - ``rtl/wdb_slice_ctrl.sv:488``, ``~data_busy`` stuck at 1 in slice 2's ``pipeline_idle``
     - lets slice 2 report ``sts_empty`` while its data path is busy
   * - 19
     - ``rtl/wdb_banks.sv:356``, ``monitor_bank[5]`` inverted in ``rank_act_other`` of rank 1
     - counts another source's ACT to rank 0 against rank 1 for TRRD_S, so rank 1's ACTs come late
   * - 21
     - bit 53 of ``has_place`` inverted where a place of slice 2 joins it
     - while that place is in use, marks bank 53 (rank 1, bank group 5, bank 1) as having a place when it has none, so its WR request waits
   * - 25
     - ``rtl/wdb_ingress.sv:179``, ``slice_wr_valid[s] || slice_lkp_valid[s]`` stuck at 1
     - keeps every slice clock running

Mutants 4, 5, 19 and 21 move a command by one cycle or more, or make one
illegal, but only in cases that the bench did not make. The bench now makes
them and judges the exact cycle of the commands there:

- Bank sweep (``test=drain_empty``). An idle drain of lines on open rows
  runs at a fixed pace, now stated in the interface: the first WR
  IDLE_CYCLES + 15 cycles after the last write, each further WR in the first
  cycle that TCCD_S and TCCD_L_WR allow (within 13 cycles for a slice's
  second WR when only that slice has lines). The sweep now also runs one
  slice at a time and with lines in both bank groups of a slice, in both
  orders. 768 WRs are held to their cycle. Mutant 5 presents a WR 6 cycles
  late, and mutant 21 one cycle late.
- ACT rounds (``test=csr``). Two row misses of one rank are drained by the
  idle timer, once alone and then beside two ACTs of another source to the
  other rank, from 16 offsets, for each rank. Every round without a
  reported command in a presented cycle must give the block's ACTs and WRs
  the same cycles as the round alone, as the interface now states. Mutant 19
  moves rank 1's ACT from cycle 13 to 14. Then, at TRRD_S 2 and TFAW 12,
  three ACTs of another source two cycles apart meet the block's two ACTs of
  the same rank, so that the block's second ACT is the fifth in the window.
  Mutant 4 presents it 9 cycles after the first of the five, and the DDR5
  checker fails it.

.. code-block:: text

   mutant 5:  BENCH FAIL: WR r0 bg5 b3 col 32 presented in cycle 41259, 21 cycles after IDLE_CYCLES ran out, expected in cycle 41253
   mutant 21: BENCH FAIL: WR r1 bg5 b1 col 15 presented in cycle 57234, 44 cycles after IDLE_CYCLES ran out, expected in cycle 57233
   mutant 19: BENCH FAIL: rank 1 commands moved by ACTs of rank 0 from offset 2: ACT@14 ACT@20 WR@37 WR@43, alone: ACT@13 ACT@19 WR@36 WR@42
   mutant 4:  BENCH FAIL: block presented ACT r1 bg2 b1 row 486 in cycle 41896: fifth ACT of the rank 9 cycles after the first, TFAW 12

Slice clock gating
------------------

Mutants 10, 16 and 25 keep a slice clock running, and 17 could at most let
slice 2's clock stop early. A running clock that should stop changes no output, so no port
shows these mutants. A probe at the slice clock pins is not open to the
sign-off bench: with one probe of ``dut.u_slice0.core_clk`` in the bench,
``signoff run --only design`` failed:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/wdb_tb.sv:114 dut.u_slice0

The mutant simulation also reads the design as one flattened module, in
which no ``u_slice0`` instance is left to probe. The four stay survivors of
the sign-off draw.

The gating rule is checked instead by ``tb/wdb_gate_tb.sv``, a bench that
sign-off does not read. It runs the top-level bench inside it, counts the
edges at each ``dut.u_sliceN.core_clk`` pin in every cycle, and fails when
a slice's clock has no edge while the slice holds a line (from the second
cycle after the write that brought it) or streams a WR accepted up to 4
cycles before, or has an edge more than 16 cycles after its last write,
lookup and WR acceptance while it holds no line. The real RTL passes all 12
runs. The longest run of edges after a slice went idle was 13 cycles, in
``test=collide`` where a cancelled WR place settles, and 11 elsewhere.
``+gate_test_enable`` holds slice 1's gate open by its test enable, as
mutant 16 does, and ``+gate_shut`` holds slice 2's clock pin low once it
holds lines. Both fail in ``test=idle``:

.. code-block:: text

   +gate_test_enable: BENCH FAIL: slice clock gating: slice 1 clock runs in cycle 155, idle and empty since the reset
   +gate_shut:        BENCH FAIL: slice clock gating: slice 2 clock stopped in cycle 722 with a line held since cycle 720

The gating bench now runs from ``make sim-gate``. It builds the bench on the
RTL files of the design with a model of the clock gate cell
(``ICGx4_ASAP7_75t_R``) written from the kit's Liberty, as the reset check
does, and runs each test of the sign-off bench within the bench's 40 s
time-out. A test passes only with its ``GATE CHECK PASS`` line and a clean
exit of the simulator. On the RTL and bench of f81e91a, all 12 tests passed
and the whole target took 30 s on two cores (1 to 3 s a test, the rest in
writing the cell model). The longest runs after going idle were those given
above. ``make sim-gate-bad`` runs ``test=idle`` with each bad input and
passes only when the check fails there on the slice that the input breaks.
It took 15 s:

.. code-block:: text

   +gate_shut:        GATE CHECK FAIL, 85008 slice cycles judged, ... 20688 errors
                      BENCH FAIL: slice clock gating: slice 2 clock stopped in cycle 717 with a line held since cycle 715
   +gate_test_enable: GATE CHECK FAIL, 33592 slice cycles judged, stopped 0 0 0 0 cycles, ... 21714 errors
                      BENCH FAIL: slice clock gating: slice 0 clock runs in cycle 153, idle and empty since the reset

In this simulator the force on the test enable of ``u_icg1`` reaches the
``scan_en`` net that all four gates share, so every slice clock runs, not
only slice 1's as in mutant 16. The target still requires slice 1's errors
in the log. The failing cycles differ from those of the run by hand above,
whose simulator command was not recorded.

STATUS.EMPTY
------------

With a temporary probe of the scheduler's empty flag (not committed), EMPTY
rose exactly max(t + 28, t + WLAT + 5) for a last WR accepted in cycle *t*,
which is max(2, 25 - WLAT) cycles after the last DFI beat (13 at WLAT 12, 6
at 19, 2 at 28), in every drain of the 12 runs. The 25-stage delay line
that times each WR's DFI data keeps the staging FIFO busy for its whole
length. The rule now stands in the interface's register section.

``test=drain_empty`` reads STATUS once in each of its 60 flushes, timed to
land between four cycles before the last beat and five cycles past the
bound. The bench finds the cycle in which the core takes the value (the
third ``core_clk`` edge after the second ``reg_clk`` edge at which
``csr_req`` is high) and fails a read of 1 while a line or beat is held and
a read of 0 at or past the bound. On seed 1, 27 reads fell while data was
held, 18 past the bound (3 exactly at it), and 15 in between. Both sides
fail on a bad input:

.. code-block:: text

   +empty_bound_less=1: BENCH FAIL: drain of 3 lines in slice 2: STATUS.EMPTY reads 0 in cycle 18756, 1 cycles after the last DFI beat, at most 1 at WLAT 28
   +empty_hold_more=13: BENCH FAIL: drain of 1 lines in slice 1: STATUS.EMPTY reads 1 in cycle 1789 with a line held (last DFI beat in cycle 1781)

The probe also showed EMPTY at 0 in the two cycles before ``lkp_ready``
rises after a core reset, with nothing buffered, because each slice resets
its ``sts_empty`` to 0. The interface now says so. No bench run checks it.

Results
-------

The same command on the bench of ac07ec3 (the RTL unchanged) gave:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 946 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
           fail pending/all: nothing fails under the pending row wdb_top:mutants:all: remove the row

The only failing item is the pending row of the old score, which must go.
The survivors of the draw are now mutants 10, 16, 17 and 25, and the
control survivors are unchanged (90, 94, 96, 97, 105). ``--only
lock,design,bench`` passed at both levels (top 16 of 16 items, slice 15 of
15), and ``--only coverage`` gave the same figures as before at both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (bench 2481c37)
     - After (bench ac07ec3)
   * - mutants, all
     - 22 of 30 (73.3%)
     - 26 of 30 (86.7%)
   * - mutants, control
     - 15 of 20
     - 15 of 20
   * - bench, top and slice
     - pass, pass
     - pass, pass
   * - coverage at the top, lines / branches
     - 99.67% / 99.27%
     - 99.67% / 99.27%
   * - coverage of the slice, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - CPU time of ``test=csr`` / ``test=drain_empty`` in the mutant runs' unmutated pass
     - 0.62 s / 0.47 s
     - 1.10 s / 0.76 s

After the scheduler changes
---------------------------

The three scheduler changes of runs 012 to 014 moved the draw. On the
merged tree at 1f32e9b, with the bench of run 019, ``signoff run
signoff/wdb_top.toml --only lock,design,bench,coverage,mutants`` passed
its bench and coverage (99.67% of lines, 99.28% of branches) and gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 584 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control draw passed at 14 of 20 (survivors 90, 93, 94, 96, 97, 105).
Mutants 10, 16, 17 and 24 are the clock-gating survivors described above,
under new numbers. The two new survivors are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does
   * - 0
     - ``rtl/wdb_slice_age.sv:70``, bit 4 of ``~new_entry`` stuck at 1 in row 25 of slice 1's age matrix
     - when entry 4 is taken again, entry 25 keeps it as an older entry of its bank
   * - 27
     - ``rtl/wdb_sched.sv:339``, ``slice_short[0]`` stuck at 0 in ``place_crowded``
     - slice 0 no longer cancels a prepared WR of the other rank when a row hit of the rank in use finds no place

The draw's text for mutant 0 names the expression, which the loop over the
rows repeats once per row. The mutated netlist shows that the draw took the
copy of row 25. A first form of the new test, which reused entries 2 to 8
with the younger line in entry 0, passed with the mutant and was not kept.
A temporary probe of slice 1's allocations (not committed) showed the
entries taken in the order that the test assumes.

Mutant 0 needs the entries of a slice in a set order. After a core reset a
slice takes its free entries from entry 0 up, one chosen a write ahead, so
``test=core_reset`` now resets the core and writes lines L0 to L24 of slice
1 (L4 in rank 0, bank group 2, bank 1), flushes them, and then writes B and
lines D0 to D3 and C to that bank's open row. B takes entry 25 and C takes
entry 4. With the mutant B and C each wait for the other as the older line,
so the bank never drains. The same sequence runs for entries 12 and 2 and
for 40 and 7.

Mutant 27 only costs pace. ``test=drain_empty`` now holds, in each slice, a
WR of rank 0 at the arbiter (``cmd_ready`` low for its bank) beside a
prepared WR of rank 1 in the slice's other place, with RANK_GAP at 200 so
that the rank 1 WR cannot be presented. It writes a rank 0 line to the
slice's other bank group 40 cycles into the hold and releases the hold 40
cycles later. The slice must give the rank 1 place to the new line, whose
WR then follows the held WR after TCCD_S. The interface now states this
rule. The real RTL presents it after exactly 4 cycles in all four slices.

.. code-block:: text

   mutant 0:  BENCH FAIL: entry reuse 25 to 4, lines of one bank: buffer not empty after 2000 cycles (6 lines, occupancy 0 6 0 0)
   mutant 27: BENCH FAIL: held WR in slice 0: WR r0 bg1 b0 col 1 presented in cycle 58971, 13 cycles after the held WR, expected WR r0 bg1 after 4

The run on the bench of 99fe531 caught 26 of 30 (control 14 of 20). After
the change to ``test=void`` described below, the run on the bench of
9c8df67, ``signoff run signoff/wdb_top.toml --only lock,design,mutants
-j 4``, gave the following (the lock item did not apply in this checkout):

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  mutants      2 of 2 items passed, 692 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

In that run mutant 27 failed first in ``test=void``, where the flush after
the storm left one line of slice 3 buffered for 12000 cycles, and mutant 0
failed in ``test=core_reset`` with the line above. The control survivors
are 90, 93, 94, 96, 97 and 105, as before.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (bench 1f32e9b)
     - After (bench 9c8df67)
   * - mutants, all
     - 24 of 30 (80.0%)
     - 26 of 30 (86.7%)
   * - mutants, control
     - 14 of 20
     - 14 of 20
   * - bench, top and slice
     - pass, not run
     - pass (16 of 16 items), pass (15 of 15)
   * - coverage at the top, lines / branches
     - 99.67% / 99.28%
     - 99.67% / 99.28%
   * - coverage of the slice, lines / branches
     - 100% / 100% (run 014)
     - 100% / 100%
   * - CPU time of ``test=core_reset`` / ``test=drain_empty`` / ``test=void`` in the bench
     - 1.91 s / 1.76 s / 3.25 s
     - 2.01 s / 2.10 s / 3.09 s
   * - CPU time of all 12 bench runs
     - 21.5 s
     - 21.7 s
   * - ``make sim-gate``
     - 11 of 12 runs
     - 12 of 12 runs

The four clock-gating survivors (10, 16, 17, 24) stay uncaught, for the
reasons given under "Slice clock gating".

``make sim-gate`` on the merged tree at 1f32e9b passed 11 of its 12 runs.
Its ``test=void`` failed inside the gating bench, with no gating error,
because the void storm of that simulator's random stream voided no presented
command (the sign-off simulator's stream voided one):

.. code-block:: text

   [5583] 0 commands voided, 0 withdrawn, 19 refreshes
   BENCH FAIL: no presented command was voided (cycle 5583)

``test=void`` now also voids one WR on purpose after the storm. It holds
every command from a WR that the arbiter did not take, reports a RD of
another source to the WR's bank, and fails unless the WR is voided. The
DDR5 checker fails a voided command still presented two cycles after the
report. With this, ``make sim-gate`` passed all 12 runs in 51 s on two
cores, and ``make sim-gate-bad`` still fails both bad inputs on the slice
that each breaks.

Not checked
-----------

- The gating bench runs from ``make sim-gate`` but not in CI, and only on
  the RTL. Its ``+gate_test_enable`` input opens all four gates in the
  simulator, so no bad input opens one gate alone.
- Mutant 17's effect on slice 2's clock was not shown in the gating bench,
  which runs on the RTL and not on the mutated netlist.
- The EMPTY dip after a core reset rests on the probe run only.
- The entry reuse sequence of ``test=core_reset`` relies on the order in
  which a slice takes free entries after a core reset, which the interface
  does not state. If that order changes, the sequence still passes but may
  no longer give C the entry of an older line of B's bank.
- The void storm alone is no longer required to void a command. Its count
  is printed, but the check that follows also counts the void made on
  purpose.
- The held-WR rule is checked with one waiting line of the rank in use, in
  one bank group, at RANK_GAP 200, and not with several lines or with a
  RANK_GAP that passes during the hold.
