048: release 1.5.1, the functional ECO on release 1.5's top
============================================================

Release 1.5.1 is release 1.5 (run 047) with the metal-only ECO of run 046
on its routed top: a RANK_RUN field of 0 is used as 255. It comes from the
same clean build of commit d394060, whose ``make signoff
SIGNOFF_FLAGS=--record`` builds the ECO top from release 1.5's routed top
(``make eco-signoff``), judges it with ``signoff/wdb_top_eco1.toml`` and runs
the ECO's own checks, beside the base top's checks. The top handed off after
this release is the ECO top.

Verdict
-------

``wdb_top_eco1``: SIGNOFF OPEN, 29 passed, open on ``goals`` alone
(``bench_drain_cycles_per_line`` 4.003 against at most 4.0, as in the base,
listed in ``signoff/pending`` under ``wdb_top_eco1``). ``frozen``, ``equiv``,
``rtl``, ``slack``, ``drc``, ``lvs``, ``bench`` and ``gatesim`` on the
patched bench, ``coverage``, ``mutants`` and ``levels`` pass. The lock check
reads "0 of 27 locked files are missing or changed", with the top's locked
limits included unchanged.

``frozen``, against release 1.5's routed top::

  pass base_layers: 0 changes        pass placement: 0 changes
  pass ports: 0 changes              pass pins: 0 changes
  pass pin_order: 0 changes          pass outline: 0 changes
  pass layer/M5 ... layer/M9: 0 changes
  pass layer/V4 ... layer/V8: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

The goals of the ECO's configuration hold: no cell added, removed or moved,
and 35 nets rerouted. Sign-off has no figure for the spares used, so the
project's ``make eco-spare-report`` gives it: 14 used, 12 ``NAND2x1`` and 2
``NOR2x1``, and 597 left.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 top
     - ECO top
   * - Setup, slow corner, ``func`` / ``shift``
     - +25.7 ps / +598.8 ps
     - +25.8 ps / +598.8 ps
   * - Hold, fast corner
     - +8.2 ps
     - +8.2 ps
   * - Logic cells of the synthesized netlist, placed cells
     - 31,493, 60,265
     - 31,483, 60,265
   * - Wire length, vias
     - 1,133,787 um, 611,866
     - 1,134,587 um, 612,342
   * - Static IR drop, VDD / VSS
     - 1.085% / 1.191%
     - 1.085% / 1.191%
   * - Power in the workload, typical corner
     - 344.6 mW
     - 344.6 mW
   * - Coverage, lines / branches
     - 99.68% / 99.30%
     - 99.68% / 99.30%
   * - Mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 26 of 30 / 14 of 20
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Sign-off counts logic cells in each configuration's synthesized netlist,
and the patched RTL synthesizes to 10 fewer; the placed cells are the same.

The ECO's own checks
--------------------

``make eco-signoff`` ran these after the ECO top's sign-off run, all
passing (``build/eco_signoff.log``, status 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing with the ECO top (``build/checks_eco1``)
     - setup +42.4 ps (top to slice, slow, ``func``), hold +5.5 ps (inside a slice, fast); port paths +10.5 ps
   * - Slice port budgets, all four instances
     - worst 229.3 ps of 249.9 (slow), 118.0 ps (fast), none over
   * - Boundary clock skew
     - -4.5 ps (``u_slice0``, slow), +3.2 ps (``u_slice2``, fast)
   * - SLVT share, utilization and channels
     - 7.8% slice, 14.1% top, 9.2% block; 68.0%; 11.87 um
   * - ``make mask-check`` against release 1.5's GDS
     - only M2, V1, V2, M3, V3 and M4 differ (table below)
   * - ``make mask-check-bad``
     - a cell moved by one site fails with 14 base layers named; an M3 box passes with M3 alone; the base against itself passes with none
   * - ``make eco-eq``, ``make eco-eq-base``
     - the ECO top's routed netlist is equal to the patched RTL (exit 0) and unequal to release 1.5's RTL (exit 1)
   * - ``make eco-test-rtl``
     - ``test=rank_run_zero`` fails on release 1.5's RTL on the rank run, and passes on the patched RTL
   * - ``make eco-test-netlists``
     - the same test fails on release 1.5's routed top netlist and passes on the ECO top's, each with the routed slice
   * - ``make eco-spare-report``
     - 14 spares used (12 NAND2, 2 NOR2), 597 left; no spare removed, moved or resized from insertion to the ECO

::

  layer                gds class       xor_um2 xor_shapes  texts  result
  M2 drawing          20/0 metal        1.6414        543      0  differs
  V1 drawing          21/0 metal        0.0441        136      0  differs
  V2 drawing          25/0 metal        0.0865        267      0  differs
  M3 drawing          30/0 metal        8.5362        856      0  differs
  V3 drawing          35/0 metal        0.1335        309      0  differs
  M4 drawing          40/0 metal        7.8982        471      0  differs
  mask_compare: PASS, only metal and via layers differ, 6 of them

Crosstalk bound
---------------

``make crosstalk`` on the ECO top (``build/checks_eco1/crosstalk.txt``)
fails with 9 classes below zero under the Miller bound, where release 1.4
had 13. Hold is met under the bound in every class (worst +3.4 ps, inside a
slice), and so is the boundary skew (+11.6 ps at ``u_slice2``, slow, against
30 ps).

.. list-table::
   :header-rows: 1

   * - Class, slow ``func``
     - Without the bound
     - Under the bound
     - Worst path under the bound
   * - top only
     - +46.5 ps
     - -29.8 ps
     - ``u_regs.trank_reg[20]`` to ``u_regs.rank_run[4]``
   * - top to slice
     - +42.4 ps
     - -67.4 ps
     - ``u_ingress.write_addr[13]`` to ``u_slice0/wr_addr_s1[13]``
   * - slice to top
     - +60.3 ps
     - -41.1 ps
     - ``u_slice0/u_data.drn_data[27]`` to ``u_staging.beat_data[27]``
   * - slice internal
     - +62.1 ps
     - -92.6 ps
     - ``u_age.oldest_ready[48]`` to ``u_ctrl.prep_act_row[3]``
   * - input to slice
     - +36.9 ps
     - -42.7 ps
     - ``scan_in[2]`` to ``u_slice0/wr_data_s1[68]``

The worst path of the top's own class under the bound is the ECO's: the
nets from the QN pins of ``trank_reg`` through the spare NAND2 and NOR2
gates to ``rank_run`` run up to about 40 um from x1 drivers among the held
wires, so their coupling share is high, and they go from +151.7 ps without
the bound (the flow's figure) to -29.8 ps under it. The bound is not a
requirement of the specification, and the row ``crosstalk`` of
``signoff/pending`` lists it.

Hand-off
--------

``make handoff`` delivered the slice's views and the ECO top's, 22 in all
(GDS, LEF, Liberty at the slow, fast and typical corners, netlist, sign-off's
SPEF and the standalone SDC of each mode), with the ECO top's database,
netlist, merged GDS and sign-off run as its inputs. The read-back passed:
both layouts and 30 timing sessions were read back, and 78 input hold groups
met (``build/handoff/readback/summary.txt``).
