045: spare cells at both levels
===============================

Both levels now carry spare gates, so that a late functional fix can be
made in metal alone. The plan, the pitch and the mix are in "Flathead-WDB
specification", section "Spare cells". A hook after global placement
(``flow/scripts/spare_cells.tcl``, sourced after the scan stitch) lays the
clusters on each level's grid, fixes them and sets dont_touch, and
``make spare-report`` counts them in every stage's database. The runs below
were made in a build folder seeded from release 1.4's, on commits 2fe7c9f
to a3681a8; the stage digests rebuilt both levels from their floorplans at
each change.

Counts
------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters (grid + dense)
     - Spare cells
     - Points without a free row
   * - slice
     - 30 + 8
     - 494
     - 6
   * - top
     - 26 + 21
     - 611
     - 25

At the top, 25 grid points fall on a slice or a staging macro and get no
cluster. From the insertion (``3_3_place_gp``) to the ECO stage (``7_eco``)
no spare was removed, moved, resized, connected or freed of dont_touch at
either level. The utilization of the logic cells (standard-cell area
without fillers, taps and decaps, over the core less its macros and
partitions) is:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Without spares
     - With spares
   * - slice, placed (``3_5_place_dp``)
     - 58.76%
     - 59.10%
   * - slice, routed
     - 62.06%
     - 62.41%
   * - top, placed
     - 10.88%
     - 10.98%
   * - top, routed
     - 13.68%
     - 13.78%

These are the figures of the build on 9324502. The floorplan is unchanged,
62.18% at the slice's floorplan. Sign-off's own utilization count of the
release runs is in runs 047 and 048.

Faults found on the way
-----------------------

Three faults came out of the first builds with spares, each fixed before
the release run.

The tie net had the tie cell's name. Each cluster's tie net was first named
``spare_N_tie_lo``, as its tie-low cell is. The flow's databases take that,
but a Verilog netlist cannot hold a cell and a net of one name, and sign-off's
netlist reader stopped on the routed top::

  ERROR: Cannot add cell `\spare_0_tie_lo' because a signal with the same
  name was already created

The net is now ``spare_N_low`` (b84e657), and sign-off's ``structure`` and
``equiv`` checks pass on both levels.

Abutted spares blocked the ECO router. With the cells of a cluster abutted,
the ECO's route of run 046 left three violations on M2 inside one cluster,
between the input net of ``spare_26_nand1`` and the net from its output to
the abutted ``spare_26_nor0``; a second and a third call of the router left
the same three. The cells now stand one site apart (9324502), and the
ECO's route ends clean.

A slice input path missed setup at sign-off by 3.2 ps. After the spares
went in, the slice routed at +3.3 ps setup in the flow, and the first
release attempt's sign-off read::

  fail setup/func/SS: -0.00322 ns (at least 0), wr_data[320] to
  wr_data_s1[320]$_DFFE_PP_/D; 2 of 20832 endpoints miss

The path is an input port through five hold buffers. Its data path and its
capture clock agree within 1 ps between the flow's timing (+3.4 ps) and
sign-off's. The difference is the reference of the input delay, the
registers' mean clock arrival, which sign-off's extraction puts at 226.0 ps
and the flow's estimate at 218.0 ps. Letting the ECO stage repair setup
below the flow's 5 ps margin was tried first: it resized 99 cells and
routed 192 nets again, ended at +0.9 ps in the flow, and sign-off still
read -2.2 ps on the same path, so it was dropped. The slice's repair now
keeps 10 ps of setup margin in place of 5 (a3681a8), which covers the 8 ps.

.. list-table::
   :header-rows: 1

   * - Slice, routed
     - Release 1.4 (run 044)
     - Spares, 5 ps margin
     - Spares, 10 ps margin
   * - Flow setup, slow
     - +10.9 ps
     - +3.3 ps
     - +13.1 ps
   * - Flow hold, fast
     - +7.3 ps
     - +5.1 ps
     - +5.8 ps
   * - Sign-off setup
     - +11.2 ps
     - -3.2 ps
     - +11.8 ps
   * - Sign-off hold
     - +6.9 ps
     - not kept (the attempt's build folder was emptied for the next)
     - +5.5 ps

The top on the last slice views routes at +25.5 ps setup and +8.5 ps hold
in the flow, with nothing for its ECO stage, where release 1.4 routed at
+10.7 ps and mended 10 hold ends. Sign-off's figures of both levels are in
run 047.

Not done
--------

No spare flop was added, for the reasons that the specification gives.
The pitch rests on the platform's wire estimate, not on extracted wires.
