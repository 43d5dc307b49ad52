005: clock tree and routing of the slice
========================================

The slice netlist of commit 5acd4bd (41,218 cells) went from floorplan to GDS with
``make slice-final slice-views`` at 8 threads. The flow now has a clock tree, repair
with the constraints read again after the tree, global and detailed routing, fill and a
final report that reads the extracted parasitics for each corner. This record covers the
clock tree choices, which were made on trial trees before the run that was signed off.

Clock tree
----------

The first tree took the entry macros off the clock before the tree and hung each macro
clock pin on the nearest register leaf after it, as the closing notes advise. Each macro
clock pin loads 25 fF, so a leaf that also drives registers clocked the macros 277 ps
after the registers, and hold repair added 7,607 buffers, most on the macro inputs.
Each macro now gets a BUFx12f of its own beside its clock pins, fed from a branch of the
register tree early enough to clock the macro about 25 ps ahead of the registers. The
script moves the buffer a branch up while its macro trails that lead.

The tree builder picked RVT buffers and a delay cell on its own, for 307 to 323 ps of
insertion. With a list of LVT buffers (BUFx4 to BUFx24) the insertion fell to about
210 ps. Clock gates enabled from an input port sat up to 100 ps ahead of their
registers, which left ``wr_valid`` 225 ps short of the gating check. These 88 gates are
now leaves of the tree, each placed amid its registers, and the gates stay usable in
repair so that the tree can size them (with ``ICG*`` barred, a leaf gate drove 237 ps of
slew).

.. code-block:: text

   slice clock tree: 88 clock gates enabled from ports made leaves
   [INFO CTS-0901]  Latency 204.2 - 225.2 ps, skew 21.0 ps, largest slew at a register 57.5 ps
   macro clocks: slow corner, register mean 215.6 ps, macro pins ahead by 21.7 to 45.7 ps
   macro clocks: fast corner, register mean 126.0 ps, macro pins ahead by 12.7 to 27.5 ps

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion, slow
     - Hold endpoints before repair
     - Hold buffers
   * - macros on the nearest leaf, stock buffers
     - 307 to 323 ps
     - 2,159
     - 7,607
   * - macro buffers on a branch, LVT buffers, port gates as leaves
     - 204 to 225 ps
     - 620
     - 1,722

Most of the remaining hold padding sits at the input ports. Their minimum input delay is
0 at the mean register arrival, and with 5% derates on a 210 ps tree that leaves the
port registers 35 to 45 ps short of hold.

Results
-------

Global routing left 38 gcell edges over the adjusted capacity, all with free tracks, and
+9.0 ps of setup. Detailed routing ended with no violation in 16 s. The routed slice's
mean register clock arrival in its views is 174.9 ps slow, 108.4 ps fast and 132.1 ps
typical, which the top's slice branches lead by.

.. code-block:: text

   final timing: slow setup, worst slack 11.5 ps, 0 failing endpoints, TNS 0.0 ps
   final timing: fast hold, worst slack 6.8 ps, 0 failing endpoints, TNS 0.0 ps
   slice abstract: 6_final at the slow corner, mean register clock arrival 174.9 ps

Sign-off
--------

``signoff run signoff/wdb_slice.toml --out build/so_wdb_slice_full`` took 21 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 347 s
   PASS  clocks       10 of 10 items passed, 1233 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  drc          3 of 3 items passed, 717 s
   PASS  lvs          7 of 7 items passed, 378 s
   ERROR bench        0 of 1 items passed, 65 s
   ERROR power        0 of 1 items passed, 255 s
   ERROR ir           0 of 1 items passed, 255 s
   figures: setup_slack_ns=0.012603 hold_slack_ns=0.007734 clock_latency_ns=0.205 clock_skew_ns=0.0344 port_skew_ns=0.0157 clock_slew_ps=46.6
   SIGNOFF FAIL wdb_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

Every layout and timing check passed. The bench did not build in this run, because
``tb/wdb_tb.sv`` imports a package that the slice's design description does not list,
so bench, coverage, mutants and the netlist simulations could not run, and power and IR
drop had no activity. These stand in signoff/pending. The slice's static drop was
therefore not measured here, although the top's run (006) showed the macro hookup to be
the weak point of the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (placed)
     - Run 005 (routed)
   * - Setup WNS, slow
     - +21.0 ps (estimate)
     - +12.6 ps (sign-off)
   * - Hold WNS, fast
     - -10.3 ps (ideal clocks)
     - +7.7 ps (sign-off)
   * - Router violations
     -
     - 0
   * - Cell area
     - 9,240 um2 with macros
     - 7,537 um2 without macros

The macros' models have a typical view only, so the slack near them is an estimate.
