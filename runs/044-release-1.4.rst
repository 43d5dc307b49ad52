044: release 1.4
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c4f50e7 with an empty build folder, from 10:35 to 12:14 on 2026-12-25. It
synthesized and routed both levels, ran both ECO stages, merged the top, ran
the whole sign-off run of each level, and then the project's checks, the
netlist and power simulations and every bad case, with the crosstalk bound's
``func`` sessions for ``make bus-coupling``. It exited 0. The slice's
``--release`` run and ``make crosstalk`` followed on the same build, then
``make handoff`` and ``make doc/layout.png``.

Two earlier attempts at this release did not finish (run 042): on commit
5662798 the top's bus spacing rule broke its ``scan_out`` ports and its ECO
stage, and on commit 332966e the slice's clock rule did the same to the
``scan_out`` ports through the slice's views.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wdb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  goals        1 of 2 items passed, 0 s
         fail bench_drain_cycles_per_line: 4.003 (at most 4)
   PASS  slack        42 of 42 items passed      (top)
   PASS  drc          3 of 3 items passed, 2459 s      (top)

The slice's ``--release`` run on the same build, which also compares the
recorded figures, passes too:

.. code-block:: text

   SIGNOFF PASS wdb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)

The slice is signed off again, and its RTL, flow inputs and layout are
those of release 1.3, so its figures are the same. The top is open on the
drain goal alone, as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (041)
     - This run
   * - Slice setup, slow, func / shift
     - +11.2 ps / +2,274.2 ps
     - +11.2 ps / +2,274.2 ps
   * - Slice hold, fast
     - +6.9 ps
     - +6.9 ps
   * - Top setup, slow, func / shift
     - +28.1 ps / +639.0 ps
     - +13.6 ps / +616.1 ps
   * - Top hold, fast
     - +8.7 ps
     - +7.8 ps
   * - Placed WNS, slow (flow, detailed placement)
     - slice +22.1 ps, top -15.8 ps
     - slice +22.1 ps, top -15.5 ps
   * - Top after routing, flow, before and after the ECO stage
     - setup +14.9 ps, hold +9.3 ps, nothing to repair
     - setup +10.7 ps, hold -10.3 ps (10 ends) before, +8.3 ps after 234 cells
   * - Top cells (sign-off's count)
     - 31,494
     - 31,540
   * - Top clock nets above the leaves, rule
     - 192, tree builder's rule on 173
     - 219, ``clock_2w2s`` on all
   * - IR drop, slice / top
     - 0.293% / 1.394%
     - 0.293% / 1.224%
   * - Idle ratio
     - 12.60%
     - 13.02% (7.59 of 58.29 mW)
   * - Mutants caught, slice / top, all and control
     - 27 and 17 / 26 and 14
     - 27 and 17 / 26 and 14
   * - Coverage, top lines and branches
     - 99.68% / 99.30%
     - 99.68% / 99.30%
   * - ``drain_cycles_per_line`` / over all WRs, seed 1
     - 4.003 / 4.107
     - 4.003 / 4.107

Run 041's record and the README gave the top's shift setup as +4,257.3 ps,
which is the ``scan_en`` setup of ``make scan-enable``; sign-off's own figure
in run 041 was +639.0 ps, on the same path from ``core_rst_n`` into its
synchronizer as here.

Project checks
--------------

.. code-block:: text

   check flat timing: PASS  setup 19.6 ps (slice to top, slow_func), hold 6.9 ps (slice internal, fast_func) between registers; port paths 9.0 ps
   check slice budgets: PASS  slow_func worst 216.5 ps of 249.9, 0 over, 0 untimed; fast_func worst 125.8 ps of 249.9, 0 over, 0 untimed
   check slice skew: PASS  slow_func worst +10.3 ps (u_slice1); fast_func worst +4.1 ps (u_slice0), budget 30 ps
   check SLVT share: PASS  wdb_slice 7.3%, wdb_top 16.6%, block 9.5%, at most 32%
   check utilization and channels: PASS  routed slice utilization 66.8% (reported), widest channel 11.87 um (at most 12)
   scan result: PASS, 41 chains shifted through
   reset result: PASS, no control output unknown after reset      (RTL and netlist)
   gate: 12 of 12 runs passed in 30 s
   idle ratio: PASS, 13.02% (at most 15%)
   checks_bad: 14 of 14 checks failed on their bad input as they must
   gds_cells_bad: 6 of 6 cases failed as they must
   eco-bad: the check failed the planted slice without repair, as it must

``make scan-enable`` gives the top an insertion of 22.8 to 1,378.5 ps at the
slow corner, setup +4,090.3 ps, and hold +81.6 ps at the fast corner; the
slice's figures are those of run 041.

The top's global route used 22.64% of its resources with 7 congested gcell
edges (run 041: 22.61% and 17), and the router left no violation at either
level, so the clock rule's 219 nets took no room that the top missed.

The idle ratio rose by 0.42 points, all of it in the top's clock tree
(4.99 mW in idle), whose nets above the leaves are now twice as wide.

Crosstalk bound
---------------

``make crosstalk`` on this build (``build/checks/crosstalk.txt``), flat
``func``, worst slack of each class in ps, beside the layouts of release
1.3 (run 042):

.. code-block:: text

   class              setup    bound (044)   bound (041)     hold    bound (044)   bound (041)
   top only            19.6      -56.8         -29.0           7.8      +8.1          +5.6
   top to slice        40.3      -66.3         -90.7          40.9     +48.2         +53.7
   slice to top        19.6      -35.4         -60.2          39.5     +19.8         +15.7
   slice internal      28.4     -114.7        -114.7           6.9      +5.0          +5.0
   input to top        22.1       -6.6          -7.9          15.2      -2.4          -3.2
   input to slice       9.0      -65.2         -47.7            -         -             -
   slice to output     92.9      +18.2         -10.2            -         -             -
   all paths            9.0     -114.7        -114.7           6.9      -2.4          -3.2
   TNS under the bound, setup   -114,893.8 ps (041: -117,229.6 ps)
   check crosstalk: FAIL  13 classes below zero under the bound

The slice is the layout of release 1.3, so its figures are the same. At the
top the write and forward data paths lose less (-66.3 and -35.4 ps against
-90.7 and -60.2 ps), which comes from this run's placement and repair, not
from a rule on them. The register port's maximum-delay path loses more
(-56.8 against -29.0 ps), and the scan inputs into the slices -65.2 against
-47.7 ps. Each stays in the design review (X2 to X6).

Clock arrival under the bound, mean at the registers, slow corner: the
top's rises from 406.7 to 418.6 ps and the slices' by 21.8 to 26.1 ps, so
``crosstalk_skew.txt`` gives +21.1 ps (``u_slice1``) at the slow corner and
-5.6 ps at the fast one, within the 30 ps budget. On release 1.3 the slices
rose by 32 ps against the top's 9 ps and the skew read +37.5 ps.

``make clock-coupling``: the top's 219 clock nets above the leaves, all on
``clock_2w2s``, have a weighted coupling share of 27.8% (worst 71.4%), the
1,054 leaf nets a mean of 21.0%; release 1.3's 192 nets above the leaves
had 21.4%. The slice's 130 nets above the leaves are unchanged at 39.7%.
The wider wires add coupling to the layers above and below more than the
spacing takes from the same layer, so a rule of double spacing alone is
the next step.

``make bus-coupling``: ``wr_data`` 2,560 nets, worst 84.0%, mean 47.1%;
``fwd_data`` 2,048 nets, worst 82.1%, mean 38.9%; ``lkp_data`` 512 nets,
worst 45.8%, mean 7.2%. Among the 20 nets of each group with the highest
share, the one that loses most is ``_08167_`` to ``u_slice1/fwd_data[10]``,
+160.9 ps without the bound and -2.7 ps under it.

Hand-off
--------

``make handoff`` built the hand-off views of both levels from the same
build:

.. code-block:: text

   handoff_manifest: wrote build/handoff/manifest.csv, 22 views at c4f50e7cdb74592c70fc9c623168f0d0007edeaf+modified
   handoff_readback: PASS, both layouts and 30 timing sessions read back, 78 input hold groups met
   handoff: views in build/handoff, exit 0 after 243 s

The manifest marks the tree as modified because sign-off's ``--record`` had
rewritten ``runs/signoff.csv`` in the clone. The least input hold is still
+2.2 ps on the slice's ``sel_`` inputs at the fast corner with a minimum
delay of 0, and the top's views read +7.8 ps of hold at the fast corner.

Not run or not clean
--------------------

- The top's ``--release`` run was not made, because the drain goal is open.
- Runs 034 and 041 measured the drain rate over seeds 2 to 48; the
  scheduler's change of this release was proven equal to the RTL before it
  (run 043), and the seeds were not run again.
- ``make crosstalk`` fails, with 13 classes below zero under the bound
  (design review X2 to X6), and stands in ``signoff/pending`` under the key
  ``crosstalk``.
- The integration notes keep run 041's figures outside the sections that
  name run 044; the slice's figures are the same, and the top's sign-off
  figures are in the README.
