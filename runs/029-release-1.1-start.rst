029: release 1.1, started
=========================

``make signoff SIGNOFF_FLAGS=--record`` was started on a clean clone of
commit 365385b with an empty build folder, after the changes of runs 024 to
028 were merged. The flows of both levels, the ECO stages, the top's single
layout merge and the slice's whole sign-off run finished. The session ended
during the top's whole sign-off run, so the top's verdict, the project's
checks, the netlist simulations, the idle power runs, ``make handoff`` and
``signoff run --release`` were not reached. Release 1.1 is therefore not
recorded, and the README's targets table keeps release 1.0.

Flows
-----

Both levels were synthesized and routed from the clean checkout. Neither
ECO stage found anything to repair, so each ``7_eco`` database is a copy of
``6_final``:

.. code-block:: text

   eco: before: slow setup, worst slack 9.9 ps, 0 failing endpoints, TNS 0.0 ps      (slice)
   eco: before: fast hold, worst slack 8.5 ps, 0 failing endpoints, TNS 0.0 ps       (slice)
   eco: before: slow setup, worst slack 9.5 ps, 0 failing endpoints, TNS 0.0 ps      (top)
   eco: before: fast hold, worst slack 7.5 ps, 0 failing endpoints, TNS 0.0 ps       (top)
   eco: nothing needs repair at slow and fast, so the routed database is kept as it is
   gds_cells: PASS, 396 cells of wdb_top each defined once, none holds a shape twice, 377 equal to their source

The checks that CI runs after the flows were run on the clone by hand:
``make flow-results`` (both levels pass, the bad case fails as it must),
``make layout-check`` (pass, bad case fails) and ``make eq-flow`` (both
ECO netlists equivalent to the RTL). ``make layout-early`` passed at the
slice and failed at the top on ``sdc`` ``limits/shift``, because ordinary
pending rows do not count in an early run. The early row added in 003d7dc
makes the same early run of the top's placed DEF give SIGNOFF PARTIAL with
``sdc`` open.

Slice sign-off
--------------

.. code-block:: text

   SIGNOFF PASS wdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (023)
     - This run
   * - Setup, slow, func
     - +7.4 ps
     - +6.5 ps
   * - Setup, slow, shift (``scan_en`` to ``clockgate$_489/SE``)
     - not timed
     - +2,280.1 ps
   * - Hold, fast, both modes
     - +6.2 ps
     - +8.2 ps
   * - Power, typical
     - 72.6 mW
     - 72.6 mW
   * - IR drop
     - 0.290%
     - 0.290%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The slice's shift mode now times ``scan_en`` to every SE pin and clock
gate, and its worst shift hold is that of the functional paths (+8.2 ps
fast). Its ``--release`` run was not reached.
