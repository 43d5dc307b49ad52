030: one shift clock at the top
===============================

Run 024 timed ``scan_en`` in shift at both levels. At the top it also shifts
chain 40 on ``reg_clk``, and with two unrelated shift clocks its paths into
the other clock were a crossing. The crossing check wants a bound there, and
a bound of one core cycle cannot hold the 4 ns input budget, so the top's
shift constraints bounded them by one shift period (10 ns), over the
specification's limit of 0.833 ns on ``set_max_delay``. That stood as a
pending row.

Fix
---

The tester drives both clock ports from its one shift clock, in phase. The
top's shift constraints now put one clock on both ports, and give every port
40% of the shift period against it. ``scan_en`` reaches the flops and clock
gates of both domains within that clock, and the register crossing's paths
are timed like any other path, so neither a bound nor a hold cut between
clocks remains in shift. The flow's input hold margin takes the one clock in
shift. The plan and the integration notes state the tester rule.

Sign-off's timing groups were first run with the new constraints on the
routed top of run 029 (commit 365385b), which the flow had repaired for two
shift clocks:

.. code-block:: text

   FAIL  slack   fail hold/shift/SS: -0.22858 ns, u_regs.cross_request$_DFFE_PP_/QN to
                 u_regs.u_request_sync.first_stage$_DFF_P_/D; 61 of 24345 endpoints miss
                 fail output_hold/shift/SS: -0.073256 ns, u_regs.wdata_pin[19]$_DFF_P_/QN to scan_out[40]
   FAIL  sdc     fail pending/limits/shift: nothing fails under the pending row wdb_top:sdc:limits/shift

The crossing's paths and the ``reg_clk`` outputs now have hold checks in
shift, against the one clock's later tree. The top was then routed again
from its floorplan with commit fe161ef, whose flow repairs the shift mode
with these constraints (the slice was kept from run 029):

.. code-block:: text

   shift mode: slow hold, worst slack -249.7 ps, from scan_en 117.0 ps     (after placement)
   shift mode: slow hold, worst slack 16.7 ps, from scan_en 78.8 ps        (after the tree's repair)
   shift mode: fast hold, worst slack 4.3 ps, from scan_en 33.0 ps
   eco: nothing needs repair at slow and fast, so the routed database is kept as it is
   gds_cells: PASS, 397 cells of wdb_top each defined once, none holds a shape twice, 378 equal to their source

``signoff run signoff/wdb_top.toml --only sdc,crossings,timing`` on that
layout:

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: setup_slack_ns=0.008815 hold_slack_ns=0.007596 max_delays_ns=0.833

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029 layout, two shift clocks
     - This run, one shift clock
   * - Longest ``set_max_delay``
     - 10 ns (pending)
     - 0.833 ns
   * - Setup, slow, func
     - not run at the top
     - +8.8 ps
   * - Setup, slow, shift
     - not run at the top
     - +696.8 ps
   * - Hold, fast, func and shift
     - not run at the top
     - +7.6 ps

The rows ``wdb_top:sdc:limits/shift`` and its early row are removed. The
other groups of the top's sign-off were not run here. They are run in the
release run.

The M4.W.3 row, tried again
---------------------------

signoff 1.6d was run with ``--only drc`` on the top merge of run 029. It
reports the same 469 markers of M4.W.3 in 231 of 1152 windows, so the
``tool:`` row stays. The timing views were checked against the corrected
note on views: each corner's view is already written in a session of its
own, from constraints with no driving cell, at both the flow's abstract and
the hand-off.
