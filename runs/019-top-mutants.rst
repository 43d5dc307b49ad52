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

Not checked
-----------

- The gating bench runs from ``make sim-gate`` but not in CI, and only on
  the RTL. Its ``+gate_test_enable`` input opens all four gates in the
  simulator, so no bad input opens one gate alone.
- Mutant 17's effect on slice 2's clock was not shown in the gating bench,
  which runs on the RTL and not on the mutated netlist.
- The EMPTY dip after a core reset rests on the probe run only.
