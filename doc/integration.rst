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

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the assembled layout of ``wdb_top`` with the four slices and all
       macros merged
   * - LEF
     - the abstract of ``wdb_top``, with pins, blockages and M9 supply pins
   * - Liberty
     - timing views of ``wdb_top`` at the slow and fast corners
   * - netlist
     - the routed Verilog netlist of ``wdb_top`` and ``wdb_slice``
   * - SPEF
     - extracted parasitics of the top and of the slice
   * - SDC
     - the constraints of ``func`` and ``shift``

The hand-off target of the Makefile builds all six from a clean checkout.
The figures that these views carry, and whether the block has signed off,
are in the runs table and the README of the release. At the time of these
notes no view has been built and none of the figures above comes from a
run.
