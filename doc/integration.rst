Flathead-WDB integration notes
==============================

Flathead-WDB (``wdb_top``) buffers the full-line writes of one DDR5-4800 x32
subchannel with two ranks and drains them to DRAM through the channel's
command arbiter and DFI write data path. You place one instance for each
subchannel. The block is a hard macro with its fabric ports on the north
edge, its command and DFI ports on the south edge toward the PHY, and its
register, scan, reset and ``reg_clk`` ports on the west edge. Its behaviour at
the ports is given in "Flathead-WDB interface", and its design in
"Flathead-WDB specification".

Instantiation
-------------

``wdb_top`` has no parameter to set. Its sizing parameter ``ENTRIES`` belongs
to the slice and is fixed in the delivered views. All ports are scalars or
packed vectors.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Connect to
     - Budget at the block
   * - ``wr_``, ``lkp_``
     - north
     - the fabric's mesh stop
     - 375 ps in and out
   * - ``cmd_``, ``mon_``
     - south
     - the channel's command arbiter
     - 300 ps in, 330 ps out
   * - ``dfi_``
     - south
     - the DFI write data path of the PHY
     - 330 ps out
   * - ``csr_``
     - west
     - the register host in the ``reg_clk`` domain
     - 2.5 ns in and out
   * - ``scan_``
     - west
     - the chip's scan controller
     - 40% of the shift period
   * - ``core_clk``
     - south, middle
     - the controller clock, 1.2 GHz
     -
   * - ``reg_clk``, ``reg_rst_n``, ``core_rst_n``
     - west
     - the register clock and the two resets
     -

The budgets are the external delays in the block's constraints. Your
connection must fit in the rest of the cycle. The fabric pins are on M5 and
M7 over the middle 185 um of the north edge, and the command and DFI pins on
M5 and M7 at the middle of the south edge. The west pins are on M4 and M6 in
the 12 um between the two west slices. The first-cut outline is
471 x 236 um.

The ``dfi_wrdata_mask_p0`` and ``_p1`` outputs are tied low, because each
write is a full line. They are listed as constant outputs in the constraints.

Clocks and resets
-----------------

``core_clk`` runs at 1.2 GHz (0.833 ns), half the DRAM clock, and ``reg_clk``
at 200 MHz, asynchronous to it. There is no divided clock and no clock
output. Both clocks must run while either reset is asserted.

Both resets are active low and may be asserted at any time. ``core_rst_n``
must stay low for at least 64 ``core_clk`` cycles and 4 ``reg_clk`` cycles,
and ``reg_rst_n`` for at least 16 ``reg_clk`` cycles, as "Flathead-WDB
interface", section "Clocks and resets", states. The minimums cover the
register crossing in both directions, and their derivation is in
"Flathead-WDB specification", section "Resets". You can assert the two
resets separately. A core reset alone drops all buffered lines, and you
should flush the buffer first if the lines must reach DRAM. A register reset
alone leaves the registers and traffic as they are.

Command arbiter
---------------

The block presents ACT, WR and PRE on a valid/ready port. It checks the DDR5
timing of its commands against the commands it has issued and those reported on
``mon_``, and it needs the arbiter to keep the following rules.

1. Report every command issued for another source on ``mon_`` in the cycle
   in which it is issued, with its type, rank, bank group, bank and, for
   ACT, the row.
2. Issue at most one command a cycle, so that ``mon_valid`` is never high in
   a cycle in which you accept the block's command.
3. Treat the block's commands as voided by another source's command
   reported in cycle *m*. A single-bank command (ACT, PRE, RD, WR) voids the
   block's commands to that bank, and PREA or REF voids those to that rank.
4. Never accept a voided command, from cycle *m* on. The block withdraws it
   by cycle *m*\ +2 at the latest, and it may still show it in cycles *m* and
   *m*\ +1. A WR carries no row, so accepting a voided WR would write the
   wrong row without any timing error.
5. Close all banks of a rank by PREA or PRE before you issue REF to it.
6. Make the final DDR5 timing check on each command. You may hold
   ``cmd_ready`` low for as long as you need.

The arbiter places the accepted WR on the DFI command interface. The block
sends no RD, PREA or REF.

DFI write data
--------------

A WR accepted in cycle *t* has its line on DFI in cycles *t*\ +WLAT to
*t*\ +WLAT+3, 128 bits a cycle over two phases, with the rank select of the
WR's rank. The beat order is in "Flathead-WDB interface", section "DFI write
data".

Set WLAT to the arbiter's latency from acceptance to the WR on the DFI
command interface, plus the PHY's write data latency (tphy_wrlat), both in
``core_clk`` cycles. The block uses WLAT from 12 to 28 cycles and clamps
values outside that range, so your arbiter and PHY must fit it. The reset
value, 19, is CWL (38 tCK at CL 40) in core cycles. It fits an arbiter that
issues the WR in the cycle of acceptance and a PHY whose write data latency
equals CWL. The staging FIFO holds eight lines, which covers a line from
acceptance to its last beat at WLAT 28 with one WR every four cycles.

Register programming
--------------------

The block comes out of reset enabled, with the DDR5-4800 defaults. If your
DRAM or platform needs other values, program them before the fabric sends
traffic, in this order:

1. Write CTRL with ENABLE 0, so that no write is taken.
2. Write TACT, TCCD, TRANK and TRFC with the DRAM's timing in ``core_clk``
   cycles, rounded up, and WLAT as above.
3. Write WMARK and IDLE.
4. Write CTRL with ENABLE 1.

The bank timers use the values in force at each check, so you should change
timing registers only while ``STATUS.EMPTY`` is 1. To change them in
operation, write CTRL with ENABLE 0 and FLUSH 1, read CTRL until FLUSH reads
0, program the registers, and then set ENABLE again. A flush with ENABLE 1
under steady traffic may not finish, because it waits for an empty buffer.

The fields and their reset values are in "Flathead-WDB interface", section
"Registers". HIGH is used as at most ENTRIES - 8 and LOW as at most HIGH - 1.

Scan and test
-------------

All flops are scan flops except the reset synchronizers and the first
stage of each crossing synchronizer. The block has 41 chains, and
``scan_in[n]`` and ``scan_out[n]`` belong to one chain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
   * - 0 to 31
     - eight in each slice, slice *s* on bits 8\ *s* to 8\ *s*\ +7
     - ``core_clk``
   * - 32 to 39
     - the top's ``core_clk`` chains
     - ``core_clk``
   * - 40
     - the top's ``reg_clk`` chain
     - ``reg_clk``

To shift, drive ``scan_en`` high and both clocks at up to 100 MHz. No chain
mixes clocks, so the two clocks need no fixed phase to each other.
``scan_en`` is also the test enable of all clock gates, so all gated clocks
run while it is high. In functional mode tie ``scan_en`` low. The chain
lengths are in the scan report of the hand-off.

Power
-----

The block has one supply, VDD, and its ground, VSS, at the ASAP7 core
voltage (0.7 V, and 0.63 V at the slow corner). It is fed from the chip's
bumps on M9, placed as the table below gives. Each bump is modelled as feed
points along the block's M9 straps under its 16 um pad. If your bump map
places the bumps farther apart, in other rows or off the straps, the IR drop
figures do not hold and the drop must be checked again. The limit is 2% of
the supply per rail, shared as 0.4% inside a slice and 1.6% in the top.

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - pitch
     - 50 um between the bumps of one rail, in x and in y
   * - rows
     - both rails in the same rows, VDD and VSS alternating every 25 um
       along a row
   * - origin
     - the VDD grid centred on the die, the first VDD bump at
       (12.87, 18.94) um and the first VSS bump at (37.87, 18.94) um
   * - pads
     - 16 um, over the block's M9 straps of 2 um at a 6 um pitch
   * - count
     - 50 VDD and 45 VSS bumps on the 475.7 x 237.9 um die

The south row stands 18.9 um from the south edge, over the staging macros,
with VDD pads over the two outer macros and a VSS pad between the two inner
ones. The staging macros draw the top's densest current. With the rails
staggered half a pitch in both directions, no VSS bump lay within 25 um of
them, and VSS dropped nearly twice as much as VDD there.

The macro power used for the grid is an estimate: each macro's Liberty power
at the workload's activity (about 6 mW), plus 2.0 mW per 64x64 entry macro
(32 of them) and 1.0 mW per 32x46 staging macro (4 of them). The macro
models are abstract, so each power and IR figure that includes them is an
estimate. On that basis a slice draws 71.8 mW, as recorded in the runs
table. With no traffic and refresh only, the slice clocks stop, and
standard-cell power must then be at most 15% of the sustained-drain figure.
The measured ratio is recorded with the run that made it.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder for each level. It takes each level's routed database
(``build/pd/results/asap7/LEVEL/base/6_final.*``) and the whole sign-off run
of that level, by default ``build/so_wdb_slice_full`` and
``build/so_wdb_top_full``, which ``make signoff`` builds. It stops with a
message if a database or a run is missing, or if the run did not read the
routed DEF as it is now. Set ``HANDOFF_SIGNOFF_wdb_slice`` and
``HANDOFF_SIGNOFF_wdb_top`` to take other runs. The slice is written first,
because the top's timing views, constraints and layout take the slice's own.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``LEVEL.gds``
     - the routed DEF merged with the kit's cell layouts; the top contains the
       four slices from ``wdb_slice.gds``
   * - LEF
     - ``LEVEL.lef``
     - abstract of the routed database, with every layer in use blocked over
       the outline, and supply pins on M6 (slice) or M9 (top)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing view of the functional mode at each corner
   * - netlist
     - ``LEVEL.v``
     - the routed netlist
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - sign-off's extraction at each corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - standalone constraints of each mode
   * - manifest
     - ``manifest.csv``
     - each file with its level, view, corner or mode, SHA-256, the commit
       that wrote it, the routed database, and the sign-off run it came from
       with that run's verdict

Views are written from a sign-off run whatever its verdict, so you should
read the verdict in the manifest before you use them. Only a run that ends in
SIGNOFF PASS is signed off.

The register-file macros (``fakeregfile_64x64`` and ``fakeregfile_32x46``)
have no layout in the ASAP7 kit. They are empty cells in both GDS files, and
the manifest says so in its note on each GDS.

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded every view gets the slow corner's
clock-to-output. The views are written on sign-off's parasitics, from the
functional constraints without ``set_driving_cell``, because a driver on the
clock port adds its delay (about 25 ps) to every arc. The top's views time
the slices by the slice's views, so they leave out the paths inside the
slices, as the top's own sign-off does.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` source ``/opt/signoff/sdc.tcl``, which
comes with the sign-off command, and read flow variables, so they are not
handed off as they stand. ``flow/scripts/handoff_sdc.tcl`` reads each of them
on the routed database with sign-off's parasitics at the slow, fast and
typical corners, and writes out what the timer holds, as plain SDC: clocks,
uncertainty, derates, case analysis of the mode, loads, drivers, exceptions,
and every port delay as a figure. Each port delay names with
``-reference_pin`` the register whose clock arrival is nearest the mean at all
three corners, so that the budget counts from the mean register clock arrival,
as the block was signed off. The file's header gives that mean arrival for
each clock at each corner. If your timer does not take ``-reference_pin``, add
the figure of your corner to each input delay and subtract it from each output
delay.

Read-back
~~~~~~~~~

``make handoff`` ends by reading every view back, as listed in the
manifest. Any failure below fails the target, and the results are in
``build/handoff/readback/summary.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Passes when
   * - digests
     - every file of the manifest is present with its SHA-256
   * - GDS, opened in KLayout
     - the file has one top cell, of the level, with the LEF's size; the top
       places four laid-out ``wdb_slice`` cells; no cell but a register file
       is empty
   * - level timing, each level at each corner and mode
     - the LEFs, the corner's Liberty (the slice's view at the top) and the
       netlist link with a Liberty cell for every instance, the corner's SPEF
       leaves no loaded driver without parasitics, and the mode's standalone
       SDC reads without a warning; setup and hold are reported
   * - own views, each level at each corner
     - the level's LEF and Liberty, placed in a wrapper with the netlist's
       ports, have exactly the netlist's pins, and the view times paths
       against the functional port budgets counted from the mean clock
       arrival

``make handoff-bad`` runs the read-back on two broken copies of the views, a
slice Liberty cut off after 200 lines and a top netlist that places
``u_slice2`` under a module that nothing defines. It passes only when the
read-back fails on each. The read-back does not run DRC or LVS on the merged
GDS, and it does not compare the Liberty views with flat timing, which
``make checks`` runs on the netlists and parasitics.
