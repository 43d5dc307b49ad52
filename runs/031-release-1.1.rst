031: release 1.1
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
eab19cf with an empty build folder. It synthesized and routed both levels,
ran both ECO stages, merged the top's layout, ran the whole sign-off run of
each level, and then the project's checks, the netlist and power
simulations and every bad case. The slice routed at 16:53 and the top at
16:59 on 2026-12-24. The top's layout is the same as that of run 030, with
the same ECO figures, since its inputs did not change.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wdb_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc     fail rule/M4.W.3: 469 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   OPEN  goals   fail bench_drain_cycles_per_line: 4.01 (at most 4)
   SIGNOFF PASS wdb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)

The top is open only on the two rows of ``signoff/pending``, so its
``--release`` run was not made. The slice's ``--release`` run was made on
the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (023)
     - This run
   * - Slice setup, slow, func / shift
     - +7.4 ps / not timed
     - +6.5 ps / +2,280.1 ps
   * - Slice hold, fast
     - +6.2 ps
     - +8.2 ps
   * - Top setup, slow, func / shift
     - +17.1 ps / not timed
     - +8.8 ps / +696.8 ps
   * - Top hold, fast
     - +8.2 ps
     - +7.6 ps
   * - Longest ``set_max_delay``
     - 0.833 ns
     - 0.833 ns
   * - Top port skew in shift (``reg_clk`` port registers against the one shift clock)
     - 0.023 ns
     - 0.289 ns, at most 0.5 ns
   * - Power, typical
     - 341.1 mW
     - 341.2 mW
   * - IR drop, top VDD / VSS
     - 1.098% / 1.328%
     - 1.065% / 1.170%
   * - Top cells (synthesis)
     - 31,229
     - 31,430
   * - Mutants caught, top, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20

The top's shift mode now puts one clock on both clock ports (run 030), so
its ``reg_clk`` registers count their port skew against the mean arrival of
every register. That is 289 ps, within the shift mode's 0.5 ns.

Project checks
--------------

.. code-block:: text

   check flat timing: PASS  setup 15.5 ps (slice to top, slow_func), hold 7.6 ps (top only, fast_func) between registers; port paths 13.8 ps
   check slice budgets: PASS  slow_func worst 226.7 ps of 249.9, 0 over, 0 untimed; fast_func worst 113.5 ps of 249.9, 0 over, 0 untimed
   check slice skew: PASS  slow_func worst +6.7 ps (u_slice1); fast_func worst +4.5 ps (u_slice0), budget 30 ps
   check SLVT share: PASS  wdb_slice 8.1%, wdb_top 14.3%, block 9.5%, at most 32%
   check utilization and channels: PASS  routed slice utilization 67.3% (reported), widest channel 11.87 um (at most 12)
   nested pins: PASS
   scan result: PASS, 41 chains shifted through
   reset result: PASS, no control output unknown after reset      (RTL and netlist)
   gate: 12 of 12 runs passed
   idle ratio: PASS, 13.08% (at most 15%)
   checks_bad: 11 of 11 checks failed on their bad input as they must
   gds_cells_bad: 5 of 5 cases failed as they must
   eco result build/pd/logs/asap7/wdb_slice/eco_bad/7_eco.json: PASS      (planted misses repaired)

Three steps failed on faults of the project's own scripts, none of which is
an input of the flows or of sign-off:

- The flat check's ``shift`` sessions stopped at ``couldn't read file
  ".../scan_enable_paths.tcl"``, because each session runs a copy of the
  check's script and the shared ``scan_en`` script was not copied beside it.
  The flat check therefore failed. Mended in bfb2bbc.
- ``make scan-enable SCAN_LEVEL=wdb_top`` stopped with ``get_property NULL
  is not an object``, because it read no slice timing view and the slices
  were left unlinked. It now reads them, and the slices' ``scan_en`` pins are
  checked endpoints. Mended in feb54a6.
- ``make handoff``, run after ``make signoff``, stopped with ``the written
  constraints do not hold scan_en at 1``. Its constraint check still wanted
  the shift mode's old case analysis. It now wants ``scan_en`` held at 0 in
  ``func`` and free in ``shift``. Run by hand on a shift constraint file with
  the case analysis added, it fails with ``the written constraints hold
  scan_en at 1, which the shift mode times``. Mended in 5d01734.

The clone was fast-forwarded to bfb2bbc while ``make signoff`` still ran its
simulations and bad cases, which therefore ran from that commit (it changes
only the flat check's make rule). ``make checks`` was then run again at
feb54a6 on the same build and sign-off runs, and passed:

.. code-block:: text

   slow_shift   all paths      696.8     21.4  TNS 0.0 and 0.0
   fast_shift   all paths      762.2      7.6  TNS 0.0 and 0.0
   scan_enable wdb_top slow; endpoints scan_flops 6618 clock_gates 959 slice_pins 4; insertion_ps min 133.7 max 1361.3; setup_slack_ps 4017.2 u_slice2/scan_en; hold_slack_ps 58.3
   scan_enable wdb_top fast; endpoints scan_flops 6618 clock_gates 959 slice_pins 4; insertion_ps min 70.6 max 670.4; setup_slack_ps 5002.6 u_slice2/scan_en; hold_slack_ps 17.4

The flat ``shift`` sessions time ``scan_en`` from the top's pin to every SE
pin, the slices' included: insertion up to 1,794.9 ps slow, worst setup
+4,014.4 ps at ``u_slice2/clockgate$_489/SE``, worst hold +20.2 ps fast, and
at a slice clock gate +207.5 ps fast (``u_slice1/clockgate$_186/SE``).

Hand-off and the checks that CI runs
------------------------------------

``make handoff`` at 5d01734 wrote the views of both levels and read them
back: ``handoff_readback: PASS, both layouts and 30 timing sessions read
back, 78 input hold groups met``. The least input hold with no driver is
+9.9 ps, on the slice's ``rst_n`` at the fast corner. ``make handoff-bad``
then failed the read-back on each of its five broken views as it must
(``truncated_liberty``, ``missing_module``, ``input_hold``,
``input_delay_off``, ``unjudged_gds``). ``make layout-check``,
``make flow-results`` and ``make eq-flow`` passed on the build (both flow
netlists equivalent to the RTL), and ``make doc/layout.png`` drew the new
picture once its rule was moved beside the merged top's (6062760).

Not run
-------

The top's ``--release`` run, which the two pending rows prevent. The
layout picture's make rule and the three mended scripts were not run inside
a whole ``make signoff``; each was run on its own on this build.
