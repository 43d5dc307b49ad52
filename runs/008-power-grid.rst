008: power grid of both levels
==============================

Both levels were rebuilt from the tree of f95a0a7 and routed clean, the slice with
+5.3 ps of setup and +7.9 ps of hold in the flow's final report and the top with +20.9 ps
and +5.9 ps. The slice's sign-off power and drop then ran for the first time on its
2.7 um M5 straps, and the top's drop was analysed with the flow's own solver
(``analyze_power_grid``, with sign-off's sheet resistances and the bump feed points of
``signoff/wdb_top.bumps.toml``).

.. code-block:: text

   wdb_slice:
   PASS  power        3 of 3 items passed, 913 s
   OPEN  ir           0 of 2 items passed, 1034 s
           fail drop/VDD: 0.45986 % (at most 0.4), 3.22 mV at u_data.g_macro[2].u_rf.u_regfile (77.89, 41.808)
           fail drop/VSS: 0.452 % (at most 0.4), 3.16 mV at u_data.g_macro[6].u_rf.u_regfile (77.89, 70.08)
   figures: power_mw=71.843

Cause
-----

Sign-off counts each macro's Liberty power, about 6 mW at the workload's activity, on
top of the specification's 2.0 and 1.0 mW, so an entry macro draws 8.0 mW and a staging
macro 7.6 mW, and a slice 71.8 mW. Run 007's top analysis had the slices at no power,
because the slice's run had not measured it. Counted at 71.8 mW each, the slices raise
the block to about 340 mW, 3.0 W/mm2.

The slice's cells dropped at most 1 mV. The drop lay in the macros themselves, in the
vias from their M4 rails to M5 and from M5 to the M6 pins, with about 11 mA a macro
through single-cut crossings of 0.12 um straps.

At the top the drop had three parts, found by changing one at a time:

- the M8 and M9 mesh, whose 1.6 um straps at 12.5 um cover an eighth of each layer for
  each rail, while sign-off gives both layers M7's sheet resistance of 0.4 ohm a square;
- the step from M8 into the slices, through M7 straps at the core's 10.8 um pitch: with
  every M9 strap fed every 4 um, so that the bumps play no part, the slices still read
  6.8 to 9.4 mV;
- the staging macros, fed through one pair of M6 and M7 straps beside each, with no VSS
  bump within 25 um of them.

Fix
---

The slice's M5 straps over the entry macros are 0.216 um wide instead of 0.12, at the same
1.08 um pitch (commit 44ebf1a). At the top (commit d1b9510), M8 and M9 carry 2 um straps at
a 6 um pitch, the widest strap and the least spacing that the deck allows. Over the
slices M7 stands at the slices' own 5.4 um pitch, and each staging macro has M6 and M7
straps of its own at 1.08 and 1.28 um, tied to M8. Both rails' bumps stand in the same
rows, VSS half a pitch east of VDD, so that the south row lies over the staging macros.
The bump pitch of 50 um per rail and the 16 um pad are kept.

The trials below were run with the flow's own solver on the routed top, with the grid
rebuilt for each. A rebuild on a placed database left out most vias from M2 up beside
cells, so cell drops in these trials read high; the slices and macros are fed above
that level and are not affected. Figures are the worst VSS drop at the slices and at the
staging macros, with the slices at 71.8 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - Slices
     - Staging macros
   * - former grid, staggered bumps
     - 28.6 mV
     - 34.5 mV
   * - M8 and M9 at 2 um, 6 um pitch
     - 12.9 mV
     - 18.5 mV
   * - and the staging macros' own M6 and M7
     - 12.9 mV
     - 9.2 mV
   * - and both rails' bumps in the same rows
     - 12.3 mV
     - 6.2 mV
   * - and M7 over the slices at 5.4 um (taken)
     - 7.9 mV
     - 6.3 mV
   * - M7 over the slices at 2.7 um
     - 6.5 mV
     - 6.2 mV

M7 at 2.7 um over the slices gained 1.4 mV, at the cost of half the M7 tracks over the
slices, which the top's router uses for 31 mm of wire, so 5.4 um was kept. On the routed
top with the new grid, without a rebuild, the solver read 1.06% (VDD) and 1.13% (VSS),
worst at a staging macro's clock buffer and at ``u_slice3``.

Results
-------

Both levels were rebuilt on the RTL of e314d88 with this grid. Both route with no router
violation. The slice's entry macro straps left its setup and hold at +6.4 ps and +6.0 ps
in the flow, and the top, with the wider straps, ends at +15.8 ps of setup and +0.9 ps of
hold at the fast corner. The slice's netlist is the same as on the RTL of d758437, on
which its layout was built.

The slice's whole sign-off on that tree (``build/so_pd_slice_full``) took 46 minutes on
the shared machine and passed every check but the record row:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 535 s
   PASS  routing      6 of 6 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2176 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  power        3 of 3 items passed, 2457 s
   PASS  ir           2 of 2 items passed, 2595 s
           drop/VDD: 0.28929 % (at most 0.4), 2.02 mV at u_data.g_macro[2].u_rf.u_regfile (77.89, 41.808)
           drop/VSS: 0.28529 % (at most 0.4), 2 mV at u_data.g_macro[6].u_rf.u_regfile (77.89, 70.08)
   OPEN  record       0 of 1 items passed, 0 s
   figures: cell_area_um2=7585.3 power_mw=72.533 setup_slack_ns=0.007405 hold_slack_ns=0.006174
   SIGNOFF OPEN wdb_slice (not signed off): 27 passed; open: record

An earlier whole run on the same layout and the RTL of d758437 had failed gatesim from a
random start (a lookup answer valid during core reset), which the bench and RTL fixes up
to e314d88 mended. The record row stays open, because a run with ``--record`` did not fit
before the top's run.

The top's whole sign-off (``build/so_pd_top_full``) was then started on the same tree. It
counted each slice at its own run's 72.5 mW, 341 mW in all, and passed the drop on both
rails. The drc check had not ended when this record was written.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1242 s
   FAIL  ir           2 of 4 items passed, 2037 s
           fail pending/drop/VDD: nothing fails under the pending row wdb_top:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row wdb_top:ir:drop/VSS: remove the row
   VDD: Worstcase IR drop: 7.44e-03 V, Percentage drop: 1.06 %, at u_staging_u_rf1_u_macroclock_buffer (231.4, 26.7)
   VSS: Worstcase IR drop: 8.28e-03 V, Percentage drop: 1.18 %, at u_staging_u_rf3_u_macroclock_buffer (258.3, 26.5)
   FAIL  slack        40 of 42 items passed, 988 s
           fail hold/func/FF: -0.00024 ns (at least 0), wr_data[100] to u_ingress.write_data[100]$_DFFE_PP_/D; 1 of 16809 endpoints miss, by 0.00024 ns in all
   PASS  lvs          7 of 7 items passed, 1722 s
   PASS  routing      6 of 6 items passed, 1864 s

The only new miss is the hold of one fabric input at the fast corner, by 0.24 ps, where
the flow's final report read +0.9 ps. The top's flow keeps 5 ps of hold in hand, and its
final report fell from +5.9 ps of hold on the former grid to +0.9 ps on this build, so
that margin no longer covers the fabric inputs. Both rows stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - Slice drop, VDD / VSS
     - 0.460% / 0.452% (sign-off)
     - 0.289% / 0.285% (sign-off)
     - 0.4%
   * - Top drop, VDD / VSS, slices counted
     - 4.9% VSS (flow's solver)
     - 1.06% / 1.18% (sign-off)
     - 1.6%
   * - Slice setup / hold, flow
     - +5.3 / +7.9 ps
     - +6.4 / +6.0 ps
     - 0
   * - Top setup / hold, flow
     - +20.9 / +5.9 ps
     - +15.8 / +0.9 ps
     - 0

Not checked
-----------

The staging macros' models are abstract and their power is Liberty's with the
specification's estimate added, so every drop figure here is an estimate. Current
density is not judged. The rails of one row below two of the staging macros have no via
up over two strap pitches (a flow warning, unchanged by this run). The drop
trials above rest on rebuilt grids and are not sign-off figures.
