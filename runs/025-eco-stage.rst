025: post-route ECO stage
=========================

The flow now ends in an ECO stage at each level (``make slice-eco`` and
``make top-eco``, part of ``ci-flow-slice`` and ``ci-flow-top``). It reads
``6_final.odb`` with the constraints of the final report, extracts the routed
wires with the flow's own rules, and times setup, hold, slew, capacitance and
fanout at the slow and fast corners. Only where something misses at either
corner does it repair, with incremental placement and routing. It writes
``7_eco.odb``, ``.def``, ``.v``, ``.spef`` and ``.sdc``, a report
(``reports/.../7_eco.rpt``) and its figures (``logs/.../7_eco.json``), and a
separate rule merges ``7_eco.gds`` from the DEF as the flow merges
``6_final.gds``. Sign-off, the slice's views, the top's merge and the
project's checks now read these outputs.

The parasitics are the flow's own extraction, made in the stage's session.
Sign-off's SPEF is not at hand when the flow runs, so it is not read.

Release layouts
---------------

Both levels were run at commit eaeab67, on layouts that the flow rebuilt
from this checkout and whose DEFs are byte for byte those of release 1.0
(8a912d6). Nothing needed repair at either level, so each ``7_eco`` database,
DEF and netlist is a copy of ``6_final`` and the GDS is the same size as the
flow's.

.. code-block:: text

   eco: before: slow setup, worst slack 6.4 ps, 0 failing endpoints, TNS 0.0 ps
   eco: before: fast hold, worst slack 6.0 ps, 0 failing endpoints, TNS 0.0 ps
   eco: before: fast limits, 0 slew, 0 capacitance, 0 fanout violations
   eco: nothing needs repair at slow and fast, so the routed database is kept as it is

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Limits
     - Changed
   * - ``wdb_slice``
     - +6.4 ps
     - +22.2 ps
     - +104.3 ps
     - +6.0 ps
     - 0
     - nothing
   * - ``wdb_top``
     - +13.6 ps
     - +23.9 ps
     - +177.7 ps
     - +8.3 ps
     - 0
     - nothing

These equal the flow's final report at both levels. The slice's views
written from ``7_eco`` have the same digests as those from ``6_final``.

``signoff run signoff/wdb_slice.toml --only timing --out
build/so_slice_eco_timing`` read ``7_eco.def`` (it is in the run's inputs)
and passed its eight groups: setup +7.4 ps, hold +6.2 ps, 43,152 timed
endpoints, the figures of release 1.0. ``--only
placement,macros,grid,routing,antenna,drc,lvs --out build/so_slice_eco_layout``
read ``7_eco.def`` and ``7_eco.gds`` and passed placement, grid, macros, LVS,
routing and DRC (3 of 3 items), with antenna N/A because the kit has no antenna
rules. No top sign-off was run.

Planted case
------------

``make eco-bad``, run at commit eaeab67, copies the routed slice into the flow variant ``eco_bad``
and plants two misses with ``tests/cases/eco_plant.tcl``. It gives three
cells of the worst slow-corner setup paths RVT and two cells of the worst
fast-corner hold path SLVT. The flavours share footprint and pins, so the
routed wires stay valid. The ECO result check (``tests/check_eco.py``) must
fail on the planted copy reported with ``WDB_ECO_REPAIR=0`` and pass once the
ECO has repaired it.

.. code-block:: text

   eco: before: slow setup, worst slack -19.6 ps, 1 failing endpoints, TNS -19.6 ps
   eco: before: fast hold, worst slack -1.5 ps, 1 failing endpoints, TNS -1.5 ps
   FAIL eco: eco__after__timing__setup__ws = -19.582, bound min 0.0
   eco-bad: the check failed the planted slice without repair, as it must
   eco: repairing setup, hold
   eco: 697 cells added, 105 resized, 802 cells moved or changed, 1593 nets routed again
   eco: 0 router violations left
   eco-bad: the ECO repaired the planted slice

.. list-table::
   :header-rows: 1

   * - Figure
     - Planted
     - After the ECO
   * - setup, slow
     - -19.6 ps, 1 endpoint
     - +5.2 ps
   * - hold, slow
     - +4.1 ps
     - +22.5 ps
   * - setup, fast
     - +103.3 ps
     - +104.3 ps
   * - hold, fast
     - -1.5 ps, 1 endpoint
     - +7.2 ps
   * - slew, capacitance, fanout
     - 0, 0, 0
     - 0, 0, 0
   * - router violations
     - 0
     - 0

Setup repair resized three cells. Hold repair found five endpoints under the
flow's 7 ps margin and inserted 697 hold buffers, most of them after the worst
hold slack had passed 6.8 ps, since the repair aims at the margin and not
at zero. Legalizing moved no cell whose master was kept, and the router
finished the 1,593 changed nets in 5 s with no violation left.

Not checked
-----------

- The top's ECO has only met the case where nothing needs repair. No
  violation was planted at the top.
- The planted slice was not given to sign-off, so its LVS, DRC and sign-off
  timing after the ECO are unchecked.
- No router report with a violation in it has been seen, so the count of
  violations rests on the report's usual ``violation type`` lines. The stage
  stops if the report is missing, or holds text but no countable line.
- The ECO times the flow's constraints, with ``scan_en`` left free, as the
  final report does. It does not time sign-off's two modes apart.
