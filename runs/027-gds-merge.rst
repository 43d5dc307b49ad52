027: one merged top GDS, and pin placeholders for the nested register files
==========================================================================

The layout flow merged the top by streaming the slice's GDS into the cells
that the top already held, so 318 of the 368 kit cells in it carried every
shape twice, and the hand-off wrote a second merge that no DRC or LVS read.
The top's layout is now merged once by ``make top-gds`` (``build/gds/wdb_top.gds``),
sign-off's DRC and LVS judge that file, and the hand-off copies it. The
layouts are those of release 1.0 (commit 8a912d6). The runs were made on the
working tree that became commits 1f404ac to 463d7f5, with ``-j 2``.

Merged top
----------

``checks/gds_cells.py`` on the new merge and on the flow's:

.. code-block:: text

   gds_cells: PASS, 405 cells of wdb_top each defined once, none holds a shape twice, 386 equal to their source
   gds_cells: FAIL, 108 cells differ from their definition in .../asap7sc7p5t_28_L_220121a.gds   (flow's merge)
   gds_cells_bad: 5 of 5 cases failed as they must

The top's DRC, LVS and levels checks on the new merge (``build/so_top_gds``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 460 s
   OPEN  drc          3 of 4 items passed, 4405 s
         fail rule/M4.W.3: 469 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         note: the deck ran on 231 of the die's 1152 windows
         note: 293310 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's merge (run 023-release-1.0)
     - Single merge (this run)
   * - File size
     - 188,299,564 bytes
     - 185,736,390 bytes
   * - Kit cells with every shape twice
     - 318 of 368
     - 0 of 368
   * - DRC, judged markers
     - 469 of M4.W.3 (pending)
     - 469 of M4.W.3 (pending)
   * - DRC, stock markers not judged
     - 293,310 in 16 rules
     - 293,310 in 16 rules
   * - LVS
     - 7 of 7 items
     - 7 of 7 items

The layer-by-layer comparison of the new merge with the flow's
(``make gds-compare``) was not run, for lack of time. Each cell of the new
merge was instead held to its source layout by ``gds_cells.py``.

Pin placeholders in the slice (trial)
-------------------------------------

``make gds-placeholder-trial`` drew the 245 pin rectangles of the 210 pins of
``fakeregfile_64x64``'s LEF on the M4 drawing layer (40/0) into the empty
register file cell of the slice's GDS, and ran the slice's DRC and LVS on it
from a copy of its configuration (``build/so_slice_placeholder``).
``scripts/compare_gds.py`` against the slice's GDS found 2,856 polygons
(186.7 um2) more on 40/0 and no other layer changed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2421 s
         note: traced to their pins, and not checked inside: fakeregfile_64x64
   PASS  drc          3 of 3 items passed, 3178 s
         note: 30980 markers lie in 10 rules that stock blocks break too, and are not judged

The slice passes as before, with the same count of stock markers, and sign-off
now takes the register file as a macro with layout rather than as a black box
of LEF pins. The top's DRC and LVS on a merge with this slice were not run,
because two runs of the top's DRC (73 min each on two cores) did not fit the
time, and the top's levels check would also need a whole run of the slice on
the new layout. The placeholder is therefore not kept: the slice's GDS and
``signoff/pending`` row ``wdb_top:drc:rule/M4.W.3`` stay as they were, and
``checks/nested_macro_pins.py`` still stands in for the rule.

Not run
-------

- The top's DRC and LVS on the placeholder slice, and a whole slice run on it.
- ``make gds-compare`` of the top, and ``make handoff``, whose top needs a
  whole top run on the new merge.
