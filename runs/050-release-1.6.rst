050: release 1.6, the register port repaired
============================================

Release 1.6 carries the register port's repair of run 049 and a RANK_RUN
field of 0 used as 255 in the RTL. It was built and judged by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit b873f27 with an empty
build folder, from 01:44 to 03:20 (exit 0), and ``make crosstalk``, ``make
handoff`` and ``make doc/layout.png doc/spares.png`` followed in the same
build. The slice's inputs are those of release 1.5 but for the testbench,
and ``make signoff`` no longer runs a functional ECO.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``wdb_slice``
     - SIGNOFF PASS, 28 passed
     - none
   * - ``wdb_top``
     - SIGNOFF OPEN, 28 passed
     - ``goals``: ``bench_drain_cycles_per_line`` 4.003 against at most 4.0

The slice was not run with ``--release`` in this build; run 047 gave it
SIGNOFF PASS with ``--release`` on the same layout inputs. Every project
check of ``make signoff`` passed: flat timing, slice port budgets, boundary
skew, SLVT share, utilization and channels, ``scan_en`` timing of both
levels, scan shift through 8 chains of the slice and 41 of the top, the
four-state reset on RTL and netlist, the gating bench (12 of 12), the idle
ratio, the bad cases (``checks_bad`` 14 of 14, and the scan, reset, gating,
bus coupling, GDS and ECO stage cases), and the spare report of both levels
(0 faults over 9 stages each).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top, release 1.5 (run 047)
     - Top, release 1.6
   * - Setup, slow corner, ``func`` / ``shift``
     - +11.8 ps / +2,157.6 ps
     - +25.7 ps / +598.8 ps
     - +25.2 ps / +673.2 ps
   * - Hold, fast corner
     - +5.5 ps
     - +8.2 ps
     - +2.1 ps
   * - Logic cells (sign-off's count)
     - 41,110
     - 31,493
     - 31,528
   * - Placed cells
     - 51,342
     - 60,265
     - 59,975
   * - Utilization (sign-off's count)
     - 68.0%
     - 58.9%
     - 58.9%
   * - Static IR drop, VDD / VSS
     - 0.293% / 0.289% (limit 0.4%)
     - 1.085% / 1.191% (limit 1.6%)
     - 1.108% / 1.207% (limit 1.6%)
   * - Power in the workload, typical corner
     - 73.4 mW
     - 344.6 mW
     - 344.8 mW
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.68% / 99.30%
     - 99.68% / 99.30%
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 14 of 20
     - 26 of 30 / 14 of 20
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0

The top's worst hold, +2.1 ps at the fast corner in both modes, is a scan
hop from ``u_sched.sel_bank[11]`` to the scan input of
``u_sched.sel_valid[2]``; the worst output hold is +48.4 ps at
``lkp_data[253]``. The flow closed the top at +21.8 ps setup and +2.5 ps
hold after its ECO stage, and at +0.6 ps setup after placement (+14.0 ps in
release 1.5).

The project's checks on the routed block (``build/checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - setup +26.2 ps (top to slice, slow, ``func``), hold +2.1 ps (top only, fast, ``func``) between registers; port paths +4.2 ps
   * - slice port budgets
     - worst 222.3 ps of 249.9 (slow), 118.3 ps (fast), none over, none untimed
   * - boundary skew
     - +7.3 ps (slow, ``u_slice2``), -10.4 ps (fast, ``u_slice3``), budget 30 ps
   * - SLVT share
     - 7.8% slice, 14.1% top, 9.2% block
   * - ``scan_en`` in shift
     - top: insertion 134.1 to 1,213.0 ps (slow), setup +4,262.7 ps, hold +62.0 ps (slow) and +30.3 ps (fast); slice: up to 691.2 ps, hold +23.6 ps (fast)
   * - idle ratio
     - 12.62%, 7.46 mW of 59.09 mW of standard cells; the top's clock tree keeps running in idle
   * - spare cells
     - 494 in the slice and 611 at the top, none removed, moved or resized

Lines from the reports::

  SIGNOFF PASS wdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wdb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  check flat timing: PASS  setup 26.2 ps (top to slice, slow_func), hold 2.1 ps (top only, fast_func) between registers; port paths 4.2 ps
  idle ratio: PASS, 12.62% (at most 15%)
  gate: 12 of 12 runs passed in 30 s

Crosstalk and hand-off
----------------------

``make crosstalk`` fails with 13 classes below zero under the Miller bound
(coupling at twice its value for setup at the slow corner and at none for
hold at the fast one), against 9 on the ECO top of run 048::

  miss: setup -103.4 ps under the bound, flat slow_func, top to slice: u_ingress.write_data[135]$_DFFE_PP_/QN -> u_slice1/wr_data_s1[135]$_DFFE_PP_/D
  miss: setup -92.6 ps under the bound, flat slow_func, slice internal: u_slice0/u_age.oldest_ready[48]$_DFF_P_/QN -> u_slice0/u_ctrl.prep_act_row[3]$_DFFE_PP_/D
  miss: setup -48.6 ps under the bound, flat slow_func, top only: u_regs.hold_addr[5]$_DFFE_PP_/QN -> u_regs.core_rdata[6]$_DFFE_PP_/D
  miss: setup -48.2 ps under the bound, flat slow_func, input to slice: scan_in[16] -> u_slice2/u_data.drn_data[35]$_DFFE_PP_/SI
  miss: setup -32.6 ps under the bound, flat slow_func, slice to top: u_slice3/u_data.fwd_data[20]$_DFFE_PP_/QN -> u_ingress.combine_data[20]$_DFFE_PP_/D
  miss: setup -2.1 ps under the bound, flat slow_func, input to top: scan_in[38] -> u_clkrst.slice_rst_n[0]$_DFF_P_/SI
  miss: hold -3.1 ps under the bound, flat fast_shift, input to top: scan_in[36] -> u_banks.since_group_write[7][7]$_SDFFE_PP0P_/SI
  check crosstalk: FAIL  13 classes below zero under the bound

The path into ``u_regs.core_rdata`` is the register crossing's one-period
maximum delay, -14.2 ps under the bound on the ECO top, and its load enable
now includes the core reset. The hold misses from ``scan_in[36]`` are new;
the ECO top met hold under the bound. The ECO's own path from
``u_regs.trank_reg[20]`` to ``u_regs.rank_run[4]`` is gone with the spares
it used, and no ``rank_run`` register is among the worst endpoints that
the flat slow ``func`` session lists under the bound. The
boundary skew under the bound is +18.4 ps (slow, ``u_slice2``).

``make handoff`` wrote the 22 views of both levels, and its read-back
passed: both layouts, 30 timing sessions and 78 input hold groups met with
no driver. Its manifest names commit b873f27 with local changes, because
``runs/signoff.csv`` from ``--record`` and the two pictures had been
written into the clone before the views were.

Not run
-------

The slice's ``--release`` run, seeds 2 to 48 of the drain workload (run 049
ran seeds 1 to 48 on the bench alone), and the functional ECO, which runs
at commit b5e5d17.
