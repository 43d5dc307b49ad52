032: register file pin placeholders at the top
==============================================

The top's DRC reports 469 markers of M4.W.3 on the register files inside the
slices (runs 023, 029 and 031). The sign-off command draws the LEF pins of
the top's own black-box macros, but not those of the ``fakeregfile_64x64``
macros inside the slice's GDS, whose cells are empty. The M4 of each via on
their 96 nm supply pins then stands alone. Run 027 drew the register files'
LEF pins into the slice's GDS as a placeholder view, and the slice's DRC and
LVS passed on it, but that layout was not judged at the top.

``make gds-placeholder-trial`` now carries the trial on to the top. It draws
the pins into a copy of the slice's GDS, judges that copy with the slice's
DRC and LVS, merges the top with it, and judges that merge with the top's
DRC and LVS. Both configurations are copies of the committed ones that name
the trial layouts and the slice's trial run. It ran on the build of run
031-release-1.1, once from a script with the same commands, and once from
the make target of commit 01e7fc8:

.. code-block:: text

   pin_placeholder: wrote build/gds/trial/wdb_slice.gds: fakeregfile_64x64, 210 pins, 245 rectangles
   PASS  lvs          7 of 7 items passed                                   (slice)
   PASS  drc          3 of 3 items passed                                   (slice)
   gds_cells: PASS, 398 cells of wdb_top each defined once, none holds a shape twice, 378 equal to their source
   PASS  lvs          7 of 7 items passed                                   (top)
   PASS  drc          3 of 3 items passed                                   (top)
         note: the deck ran on 231 of the die's 1152 windows; --seed draws others
         note: nothing fails under the pending row wdb_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - Top layout
     - M4.W.3 markers
     - LVS
   * - release merge (run 031)
     - 469 in 231 windows
     - pass
   * - merge with the placeholder slice
     - 0 in the same 231 windows
     - pass

The top's LVS traces the slice only to its pins, so the placeholder pins are
not checked inside the slice at the top. The slice's own LVS passed on them.

The placeholder layout is not kept. The whole sign-off runs of both levels on
it, which must pass every check that they passed before, were not made in
this run, so the flow still delivers the slice's layout without the pins,
and the ``tool:`` row ``wdb_top:drc:rule/M4.W.3`` stays in
``signoff/pending`` with this result in its reason.
