023: release 1.0
================

Release 1.0 was built and judged from a clean clone of main with an empty build
folder, by ``make signoff SIGNOFF_FLAGS=--record``, at commit 3a6c44b. Both levels were
synthesized, laid out to GDS and judged by the whole sign-off run, slice first, and the
project's own checks ran on the result.

The run did not go through in one piece. The top's whole run was killed by the kernel when
memory ran out, with ten power runs, five at a time, and a CI run beside it on the same
machine. The top's power runs had stopped earlier, since their snapshot held no slice
report, which the top's configuration now reads (commit 8a912d6 copies it in and starts the
power runs after the slice's run). The clone was moved to 8a912d6, whose changes touch only
how ``make signoff`` schedules the power runs, and the top's whole run with ``--record``,
``make checks`` and ``make sim-power`` were run again there on the same layouts. Everything
else (flows, the slice's run, scan, reset, gating and every bad case) is from the first
pass. The flows' inputs at 8a912d6 equal those at 3a6c44b, so every figure below is that
of 8a912d6, and release 1.0 is that commit with this record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdb_slice (--release): 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wdb_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record
     open rule/M4.W.3: 469 of 'M4 vertical width may not be an even integer multiple of its minimum width'
     open bench_drain_cycles_per_line: 4.01 (at most 4)
     pass levels wdb_slice: build/so_wdb_slice_full/report.json says PASS

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, slow corner, func
     - +7.4 ps
     - +17.1 ps
   * - Hold, fast corner, func and shift
     - +6.2 ps
     - +8.2 ps
   * - Static IR drop, VDD and VSS
     - 0.290%, 0.286% (at most 0.4%)
     - 1.098%, 1.328% (at most 1.6%)
   * - Power on ``test=workload``, typical corner
     - 72.6 mW
     - 341.1 mW with the four slices
   * - Synthesized cells
     - 41,218
     - 31,229
   * - Die area
     - 14,457 um2 (at most 14,460)
     - 113,164 um2 (at most 113,170)
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.67%, 99.28%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - DRC beyond a stock block's rules
     - none
     - M4.W.3, 469 markers (pending, a fault of the sign-off command)
   * - LVS
     - clean
     - clean
   * - ``bench_drain_cycles_per_line``
     - 4.01
     - 4.01 (at most 4.0, pending)

Project checks
--------------

.. code-block:: text

   check flat timing: PASS  setup 21.7 ps (slice to top, slow_func), hold 6.2 ps (slice internal, fast_func) between registers; port paths 15.1 ps
   check slice budgets: PASS  slow_func worst 226.1 ps of 249.9, 0 over, 0 untimed; fast_func worst 120.1 ps of 249.9, 0 over, 0 untimed
   check slice skew: PASS  slow_func worst +15.9 ps (u_slice3); fast_func worst -9.7 ps (u_slice1), budget 30 ps
   check SLVT share: PASS  wdb_slice 8.3%, wdb_top 13.9%, block 9.6%, at most 32%
   check utilization and channels: PASS  routed slice utilization 67.3% (reported), widest channel 11.87 um (at most 12)
   nested pins: 469 markers of M4.W.3 read, 469 on a nested macro's pin
   scan result: PASS, 8 chains shifted through (slice); PASS, 41 chains shifted through (top)
   reset result: PASS, no control output unknown after reset (RTL and routed netlist)
   gate: 12 of 12 runs passed in 37 s
   idle ratio: idle 7.2530 mW over workload 58.4638 mW of standard cells
   idle ratio: PASS, 12.41% (at most 15%)
   checks_bad: 11 of 11 checks failed on their bad input as they must
   sim-scan-bad, sim-reset-bad, sim-power-bad (both cases), sim-gate-bad: each failed as it must
   handoff_readback: PASS, both layouts and 18 timing sessions read back

In the idle window the top's own cells are 95.1% of the figure, and its clock tree (4.61 mW)
is the only one that keeps running. Each slice keeps 0.09 mW, most of it leakage.

Not run or not judged
---------------------

- ``signoff run --release`` ran at the slice only, since the top has two open rows.
- The DRC deck ran on a sample of windows at each level (36 of 156 at the slice, 231 of
  1,152 at the top), as the sign-off command chooses.
- ``make handoff`` built the views from this release's layouts and runs and read them back
  (212 s). Its read-back runs no DRC or LVS on the hand-off merge.
- The power runs of the idle ratio rest on the typical-only models of the register files
  for the macros' share, which the ratio leaves out.
