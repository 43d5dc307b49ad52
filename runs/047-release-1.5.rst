047: release 1.5, spare cells at both levels
============================================

Release 1.5 is the first release with spare cells (run 045). It was built
and judged by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit d394060 with an empty build folder, started at 14:52. That one build
also carries release 1.5.1, the functional ECO (run 048): since commit
03738ef, ``make signoff`` judges the slice, then the base top, which is
release 1.5's top, and then the ECO top, and nothing in the base's inputs
changed after that commit. A separate build of release 1.5 on commit
dc006a5 was started at 14:31 and stopped at 15:24, after the machine's
out-of-memory killer ended its top's sign-off run while three sign-off runs
shared the machine. Its slice gave SIGNOFF PASS, the same as below.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``wdb_slice``
     - SIGNOFF PASS, 28 passed; with ``--release``, SIGNOFF PASS, 29 passed
     - none
   * - ``wdb_top`` (release 1.5)
     - SIGNOFF OPEN, 28 passed
     - ``goals``: ``bench_drain_cycles_per_line`` 4.003 against at most 4.0

Every project check of ``make signoff`` passed on the base: flat timing,
slice port budgets, boundary skew, SLVT share, utilization and channels,
scan shift through 8 chains of the slice and 41 of the top, the four-state
reset on RTL and netlist, the gating bench (12 of 12), the idle ratio, the
bad cases (``checks_bad`` 14 of 14, and the scan, reset, gating, bus
coupling, GDS and ECO stage cases), and the spare report of both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top (release 1.5)
   * - Setup, slow corner, ``func`` / ``shift``
     - +11.8 ps / +2,157.6 ps
     - +25.7 ps / +598.8 ps
   * - Hold, fast corner
     - +5.5 ps
     - +8.2 ps
   * - Logic cells (sign-off's count, in the synthesized netlist)
     - 41,110
     - 31,493
   * - Placed cells
     - 51,342
     - 60,265
   * - Utilization (sign-off's count)
     - 68.0%
     - 58.9%
   * - Static IR drop, VDD / VSS
     - 0.293% / 0.289% (limit 0.4%)
     - 1.085% / 1.191% (limit 1.6%)
   * - Power in the workload, typical corner
     - 73.4 mW
     - 344.6 mW (the four slices by their runs)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.68% / 99.30%
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 14 of 20
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

The project's checks on the routed block (``build/checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing between registers
     - setup +42.4 ps (top to slice, slow, ``func``), hold +5.5 ps (inside a slice, fast); port paths +10.5 ps
   * - Slice port budgets, all four instances
     - worst 229.2 ps of 249.9 (slow), 118.0 ps (fast), none over
   * - Boundary clock skew
     - -4.5 ps (``u_slice0``, slow), +3.2 ps (``u_slice2``, fast), budget 30 ps
   * - SLVT share
     - 7.8% slice, 14.1% top, 9.2% block
   * - Slice utilization, widest channel
     - 68.0%, 11.87 um
   * - ``scan_en``, top
     - insertion up to 1,428.2 ps (slow), setup +3,676.5 ps, hold +66.6 ps (fast)
   * - ``scan_en``, slice
     - insertion up to 691.2 ps (slow), setup +2,158.2 ps, hold +23.6 ps (fast)
   * - Idle standard-cell power
     - 12.33% of the workload's (7.27 of 58.93 mW)

Against release 1.4 (run 044) the slice lost setup slack to the spares'
placement and won it back with its 10 ps repair margin (+11.2 ps then,
+11.8 ps now), and its hold fell from +6.9 to +5.5 ps; flat hold inside a
slice is +5.5 ps as well. The top gained 12 ps of setup (+13.6 to
+25.7 ps), and its flat setup rose from +19.6 to +42.4 ps.

Crosstalk bound
---------------

``make crosstalk`` on release 1.5's top (``build/checks/crosstalk.txt``)
fails with 9 classes below zero under the Miller bound, where release 1.4
had 13: setup -92.6 ps inside a slice (``u_age.oldest_ready[48]`` to
``u_ctrl.prep_act_row[3]``, no longer the lookup compare), -67.4 ps from the
top's write address into ``u_slice0``, -41.1 ps from a slice's drain data
into the staging FIFO, -41.8 ps from ``scan_in[2]`` into ``u_slice0``, and
-10.1 ps between the top's own registers (the register port's path from
``u_regs.hold_addr[2]`` to ``u_regs.core_rdata[21]``). Hold is met under the
bound, and the boundary skew under the bound is +11.6 ps (``u_slice2``,
slow), within 30 ps; release 1.4 read +21.1 ps. The top's 155 clock nets
above the leaves have a mean coupling share of 30.0% (``make
clock-coupling``).

Release runs
------------

On the same build, ``signoff run signoff/wdb_slice.toml --release`` gave
SIGNOFF PASS with 29 passed, and ``make handoff HANDOFF_TOP=base`` wrote
release 1.5's 22 hand-off views into ``build/handoff_base``. Their
read-back passed: both layouts and 30 timing sessions were read back, and
78 input hold groups met. ``make doc/layout.png`` and ``make
doc/spares.png`` drew the README's picture and the integration notes' map
of the spare clusters from this top. The hand-off of release 1.5.1, with
the ECO top, is in run 048.

Clock rule trial
----------------

The top's clock nets above the leaves are routed with double width and
double spacing (``clock_2w2s``). In release 1.4 this raised their coupling
share from 21.4% to 27.8%, because the wider wire couples more to the
layers above and below, and a rule of double spacing at single width was
never tried. The trial built the top with ``WDB_CLOCK_RULE_WIDTH = 1``
(``clock_1w2s``) beside the same top with the base rule, both from the
spare layout of commit eaac0a8, whose slice views, routed at the slice's
earlier 5 ps setup margin and with the tie nets' first names, are the same
for both tops. Each top was timed by ``signoff run --only timing`` for the
extraction that the checks read; neither had a whole sign-off run, and
only the trial top ran every session of ``make crosstalk`` (the base ran
the four flat ``func`` sessions).

.. list-table::
   :header-rows: 1

   * - Figure
     - Double width (base)
     - Single width (trial)
   * - Clock nets above the leaves (165), coupling share, mean of the nets
     - 28.9% (worst 58.6%)
     - 22.4% (worst 57.0%)
   * - The same, weighted by capacitance
     - 26.6% (297 of 1,119 fF)
     - 20.4% (220 of 1,077 fF)
   * - Boundary skew under the bound, slow and fast
     - +29.5 ps (``u_slice1``), -9.0 ps
     - +25.3 ps (``u_slice1``), -10.4 ps
   * - Boundary skew without the bound, slow and fast
     - +13.7 ps, +1.9 ps
     - +10.5 ps, -2.2 ps
   * - Insertion at the top's registers, routed, slow and fast
     - 407.4 ps, 248.4 ps
     - 407.1 ps, 248.5 ps
   * - Insertion at the slice clock pins, routed, slow
     - 223.0 to 237.8 ps
     - 223.7 to 234.4 ps
   * - Global route overflow, first route and after repair
     - 10 tracks, then 1 edge
     - 15 tracks, then 2 edges, and the rule dropped on 5 nets (GRT-0273)
   * - Router violations left
     - 0
     - 0
   * - Setup and hold after routing, the flow's extraction
     - +23.5 ps, +8.8 ps
     - +5.6 ps, +3.7 ps
   * - Setup and hold, sign-off's timing checks
     - +27.0 ps, +7.7 ps
     - +11.8 ps, +6.9 ps
   * - Flat timing under the bound, worst setup and hold
     - -47.5 ps, +1.1 ps
     - -86.1 ps, -8.0 ps (``scan_in[36]``)

Single width does what the rule is for: a quarter less coupling on the
ruled nets and 4 ps less boundary skew under the bound, with the same
insertion. But the trial top closed with 15 to 18 ps less setup and 1 to 5
ps less hold after routing, its global route was slightly harder, and under
the bound it gained a hold miss of -8.0 ps at ``scan_in[36]``. The worst
setup path of both tops runs from a slice to ``u_sched.place_state``, with
launch clocks 5 ps apart, so the loss lies in the repaired data paths and
not in the clock; one build of each rule cannot tell whether it is noise.
The base keeps double width, which meets every budget with more slack, and
the boundary skew under the bound of the release build itself is given
below.
