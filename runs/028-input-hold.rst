028: input hold budgets of the hand-off views
=============================================

The hand-off views are written and read without input drivers, and their minimum input
delays were the 0 of the block's own constraints, which sign-off reads behind a BUFx4. Each
input group was timed with no driver on the release 1.0 layouts (commit 8a912d6, the
routed databases and sign-off parasitics of run 023) at the slow, fast and typical corners
in both modes, with ``make handoff`` run at commit 53a3828 and ``make handoff-bad`` at
5a9e01c.

Cause
-----

Without a driver an input's data arrives earlier by the driver's delay and with a sharper
edge. The slice's ``wr_`` inputs then miss hold at the fast corner, and the slice's
``scan_``, ``cmt_`` and the top's ``csr_`` inputs keep less than 10 ps. The top's fabric
inputs hold with room to spare, because its flow repairs them to 10 ps more margin than its
registers (run 015). The slice's view session read the miss as its worst hold slack, and
the read-back of a copy of the views with every minimum input delay and its statement set
to 0 gives each group's figure at 0 (``fail`` lines are the read-back's own):

.. code-block:: text

   handoff_views: wdb_slice fast: setup slack 104.7 ps, hold slack -1.8 ps, with no input drivers
   group wdb_slice fast func wr_ minimum input delay 0.0 ps, 542 inputs, hold -1.8 ps from wr_data[236] to wr_data_s1[236]$_DFFE_PP_/D
   group wdb_slice fast func cmt_ minimum input delay 0.0 ps, 3 inputs, hold 6.8 ps from cmt_valid to cmt_accept_s1$_DFFE_PP_/D
   group wdb_slice slow func scan_ minimum input delay 0.0 ps, 9 inputs, hold 3.6 ps from scan_in[0] to u_data.drn_last$_DFF_P_/SI
   group wdb_top fast func csr_ minimum input delay 0.0 ps, 42 inputs, hold 7.4 ps from csr_wdata[7] to u_regs.wdata_pin[7]$_DFF_P_/D
   fail wdb_slice fast func: input hold missed with no driver: wr_ by 1.8 ps at wr_data[236]
   fail wdb_slice fast shift: input hold missed with no driver: wr_ by 1.8 ps at wr_data[236]

Fix
---

``flow/scripts/handoff_sdc.tcl`` writes each group's minimum input delay into the
standalone constraints of both modes and states it in their header. The figures are the
specification's ("Flathead-WDB specification", section "Input hold budgets"): 10 ps of
margin less the worst slack at 0, rounded up to 5 ps. The read-back times each group's
inputs from the netlist and SPEF with the constraints less their drivers, reports the worst
slack of each group, and fails on a miss or on a port whose delay differs from its group's.

.. list-table::
   :header-rows: 1

   * - Level, group
     - Minimum delay
     - Hold at 0, no driver (worst corner)
     - Hold at the minimum delay, no driver
   * - slice ``wr_``
     - 15 ps
     - -1.8 ps (fast)
     - +13.2 ps (fast)
   * - slice ``cmt_``
     - 5 ps
     - +6.8 ps (fast)
     - +11.8 ps (fast)
   * - slice ``scan_``
     - 10 ps
     - +3.6 ps (slow)
     - +13.6 ps (slow)
   * - top ``csr_``
     - 5 ps
     - +7.4 ps (fast)
     - +12.4 ps (fast)
   * - slice view session, worst hold
     -
     - -1.8 ps (fast)
     - +6.2 ps (fast, between registers)
   * - top view session, worst hold
     -
     - +7.4 ps (fast)
     - +8.2 ps (fast, between registers)

Every other group needs no minimum delay and keeps its slack at 0 (the least is the top's
``mon_`` at +11.9 ps). Both modes gave the same figures. The six Liberty views have the
same digests as before, so the top's timing of the slices is unchanged.

.. code-block:: text

   handoff_readback: PASS, both layouts and 30 timing sessions read back, 78 input hold groups met
   handoff: views in build/handoff, exit 0 after 228 s
   handoff_bad: input_hold: PASS, failed as it must (wdb_slice [a-z]* func: input hold missed with no driver: wr_ by)
   handoff_bad: input_delay_off: PASS, failed as it must (has a minimum delay of 99.0000 ps, its group csr_ states)
   handoff_bad: 4 passed, 0 failed

Not run or not judged
---------------------

- The layouts were not rebuilt, and no sign-off run was made. The figures are those of
  the release 1.0 layouts and will move with the next layout, which the 10 ps margin is for.
- ``scan_en`` has no hold path in either mode, since it is constant in each, and is not
  judged.
- The read-back's view session still times each level's Liberty view with the BUFx4
  drivers and without the derates, and reads 15 to 20 ps more hold at the inputs than
  the netlist does. The input hold groups are judged on the netlist alone.
