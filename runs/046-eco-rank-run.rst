046: metal-only ECO, a RANK_RUN of 0 used as 255
=================================================

The change request: a RANK_RUN field of 0 is used as 255, the longest run
that the field can express, in place of 1, and every other value is used as
before. Firmware that wrote 0 to turn the run limit off got a rank switch,
and RANK_GAP, after every WR. The change is made on the routed top of
release 1.5 as a metal-only ECO on its spare cells ("Flathead-WDB
specification", section "Functional ECOs"). The runs below were made in a
build folder on commits dbe4630 to d394060, whose base layouts equal those
of release 1.5 (run 047). The ECO's sign-off is in run 048.

The patch
---------

``eco/rtl.patch`` changes one line of ``wdb_regs``::

  -    rank_run <= (trank_reg[23:16] == 8'd0) ? 8'd1 : trank_reg[23:16];
  +    rank_run <= (trank_reg[23:16] == 8'd0) ? 8'd255 : trank_reg[23:16];

``eco/doc.patch`` gives the rule in the interface's register table and its
clamping rules. ``eco/tb.patch`` makes the bench package use a field of 0 as
255, lets the DDR5 checker follow each rank run and fail a run that ends
before RANK_RUN while its rank could still fill the next slot, and adds
``test=rank_run_zero``, which ``eco/designs.patch`` joins to the run
``csr+empty_lookups``. The reference model holds no RANK_RUN rule and is
unchanged. ``make eco-sources`` applies the four patches to a copy in
``build/eco1/src``.

The test
--------

``test=rank_run_zero`` writes TRANK with RANK_RUN = 0, reads it back as
written, opens a row in all 64 banks, writes 44 row hits into each slice in
both ranks and every bank group, flushes, and then streams 400 row hits with
one line in 16 to rank 1. A run shorter than RANK_RUN may end only where its
rank could not fill the next slot (a bank group past TCCD_L_WR with a bank
open at least TRCD + 20 cycles on the row of a line buffered at least 20
cycles). At least one run end must be judged, and some run must reach
RANK_RUN, so that a block that uses 0 as 254 fails too.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL of release 1.5
     - fails: "rank 1 run ended after 34 of RANK_RUN 255 WRs by a WR to rank 0 in cycle 1695, while these row hits could fill the slot of cycle 1690" (194 errors)
   * - patched RTL
     - passes; runs of 120 and 88, then 255, 25 and 208 WRs
   * - routed netlist of release 1.5's top, with the routed slice
     - fails, on the same first error
   * - routed netlist of the ECO top, with the routed slice
     - passes
   * - a copy of the RTL that uses 0 as 254
     - fails: a run ends at 254 while rank 0 could fill the slot

Sign-off's bench passes all twelve runs on the patched sources
(``signoff/wdb_top_eco1.toml --only lock,design,bench``, 16 of 16 items)
and on the base sources, and the joined run takes 4.4 s of CPU in place of
3.7 s. CI runs the former.

The cones
---------

The patched RTL is synthesized as the base top is (``make eco-synth``).
``flow/scripts/eco_cones.py`` finds the registers ``u_regs.rank_run*`` in
both netlists, traces each D pin's fan-in to register pins and ports, and
compares the base's routed function with the new one over all 256 values of
the eight inputs, the QN pins of ``u_regs.trank_reg[16]`` to ``[23]``::

  register                                 base gates  new gates  leaves  result
  u_regs.rank_run[0]$_DFF_P_                        4          4       8  same
  u_regs.rank_run[1]$_DFF_P_                        1          4       8  changed
  ...
  u_regs.rank_run[7]$_DFF_P_                        1          4       8  changed
  7 of 8 registers change their next state

The seven changed cones, 10 gates of the new netlist, were mapped onto the
spare masters alone, which gave 12 ``NAND2x1`` and 2 ``NOR2x1``: two levels
of NAND2 and NOR2 detect a field of 0 from the QN pins, and one NAND2 for
each bit ORs it in.

The spares
----------

Each gate took the nearest free spare of its master to the register pins
that it meets, or to its neighbours' spares. A first run took spares in the
west channel between ``u_slice0`` and ``u_slice1`` (``spare_10``,
``spare_27``), and the route of the changed nets left 457 violations on M2 to
M4 and 271 with M5 and M6 allowed, nearly all where those nets left the
channel past the corner of ``u_slice0``. A spare within 6 um of a partition
now counts 60 um farther, and the route ends clean.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares used
   * - ``spare_26``
     - 146.5, 94.2
     - ``nand0``, ``nand1``, ``nor0``
   * - ``spare_28``
     - 146.5, 118.3
     - ``nand0``, ``nand1``, ``nor0``
   * - ``spare_11``
     - 167.6, 121.0
     - ``nand0``, ``nand1``
   * - ``spare_31``
     - 173.7, 119.6
     - ``nand0``, ``nand1``
   * - ``spare_29``
     - 173.7, 95.9
     - ``nand0``, ``nand1``
   * - ``spare_4``
     - 167.6, 73.2
     - ``nand0``, ``nand1``

14 of the top's 611 spares are used and 597 are left: 47 each of AOI21,
OAI21, XOR2, BUFx2, BUFx4, TIEHI and TIELO, 94 inverters, 82 NAND2 and 92
NOR2 (``make eco-spare-report``). The gates that drove the old D nets still
drive other loads, so no gate was left with its output open.

Rerouted nets
-------------

35 nets are routed again: the 8 QN nets of ``trank_reg[16]`` to ``[23]``,
which gain spare pins, the 7 old D nets, which lose the RANK_RUN register's
pin, 7 nets between spares, the 7 new D nets, and the tie nets of the 6
clusters used. The other 63,501 nets, with 1,242,233 wire and via shapes,
are held as fixed shapes in the routing session, and the router had a top
layer of M4. It routed in 7 s with no violation, and the spliced layout
added no filler. Sign-off's ``frozen`` check reads 0 cells added, removed,
resized or moved, 35 nets rerouted, and no change to the base layers, the
placement, ports, pins, pin order, outline, M5 to M9 or V4 to V8.

``make mask-check`` against release 1.5's top::

  layer                gds class       xor_um2 xor_shapes  texts  result
  M2 drawing          20/0 metal        1.6414        543      0  differs
  V1 drawing          21/0 metal        0.0441        136      0  differs
  V2 drawing          25/0 metal        0.0865        267      0  differs
  M3 drawing          30/0 metal        8.5362        856      0  differs
  V3 drawing          35/0 metal        0.1335        309      0  differs
  M4 drawing          40/0 metal        7.8982        471      0  differs
  mask_compare: PASS, only metal and via layers differ, 6 of them

Figures before and after
------------------------

Timing of the flow's extraction at both corners and modes
(``reports/.../7_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 top
     - ECO top
   * - Setup, slow corner
     - +25.5 ps
     - +25.5 ps
   * - Hold, fast corner
     - +8.5 ps
     - +8.6 ps
   * - Worst setup into ``rank_run``, slow
     - +576.7 ps
     - +151.7 ps (``rank_run[4]``)
   * - Worst hold into ``rank_run``, fast
     - +24.0 ps
     - +58.5 ps
   * - Slew, capacitance and fanout violations
     - 0
     - 0

The equivalence checker proves the ECO top's routed netlist equal to the
patched RTL (``make eco-eq``, exit 0) and unequal to release 1.5's RTL
(``make eco-eq-base``, exit 1).

Not done
--------

The ECO's spares were chosen for distance alone, with the channel cost, and
not for timing; the new paths have over 150 ps of setup slack.
