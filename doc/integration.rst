Flathead-WDB integration notes
==============================

Flathead-WDB (``wdb_top``) buffers the full-line writes of one DDR5-4800 x32
subchannel with two ranks and drains them to DRAM through the channel's
command arbiter and DFI write data path. You place one instance for each
subchannel. The block is a hard macro of 475.74 x 237.87 um with its fabric
ports on the north edge, its command and DFI ports on the south edge toward
the PHY, and its register, scan, reset and ``reg_clk`` ports on the west
edge. Inside it, four instances of the hardened slice ``wdb_slice`` sit in
two rows on either side of a central spine of top logic. Its behaviour at
the ports is given in "Flathead-WDB interface", and its design in
"Flathead-WDB specification".

The layouts handed off are those of run 044-release-1.4 (commit c4f50e7),
which built both levels by ``make signoff`` from a clean clone with an empty
build folder, judged each level by its whole sign-off run and ran the
project's checks on the result. The slice of release 1.4 has the RTL, flow
inputs and layout of release 1.3, and gives the same figures. The sections
"Flat timing", "Crosstalk" and "Read-back" and the hand-off views come from
run 044. The other figures come from run 041-release-1.3 (commit 86d9e3d),
whose slice is the same and whose top differs in its clock tree's routing
rule and its repair, and a figure that names another run says why.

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

The budgets are the external delays in the block's constraints. Your logic
and wiring outside the block may take that long, from the clock edge to an
input pin and from an output pin to the capturing edge, counted from the
mean clock arrival at the block's own registers. The ``dfi_wrdata_mask_p0`` and ``_p1`` outputs are
tied low, because each write is a full line. They are listed as constant
outputs in the constraints.

Pins
----

Every signal pin is on the die edge, as the routed top's DEF places it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Span along the edge
     - Groups
   * - north
     - M5 (653), M7 (442)
     - 1,095
     - x = 131.5 to 344.0 um, over the spine
     - ``wr_``, ``lkp_``
   * - south
     - M5 (128), M7 (85)
     - 213
     - x = 131.5 to 342.9 um, over the spine
     - ``cmd_``, ``mon_``, ``dfi_``, ``core_clk``
   * - west
     - M4 (98), M6 (63)
     - 161
     - y = 113.1 to 124.6 um, in the channel between the two west slices
     - ``csr_``, ``scan_``, ``reg_clk``, ``reg_rst_n``, ``core_rst_n``

``core_clk`` is on M7 at x = 237.90 um, the middle of the south edge. VDD and
VSS are M9 pins over the whole die (see "Power"). The block uses M1 to M7 for
signals and M8 and M9 for power, every layer of the kit, so chip wiring must
go around it. Inside, each slice uses M1 to M6, and its 1,363 signal pins are
on M4 (836) and M6 (527) along the edge that faces the spine.

Clocks
------

``core_clk`` runs at 1.2 GHz (0.833 ns), half the DRAM clock, and ``reg_clk``
at 200 MHz, asynchronous to it. There is no divided clock and no clock
output. Both clocks must run while either reset is asserted.

The ``core_clk`` tree runs from the south pin up the spine. One clock gate
for each slice (``u_clkrst.u_icg0`` to ``u_icg3``, ICGx4) stands in the
spine 1.1 um from that slice's clock pin, in the middle of its pin edge, and
stops the whole slice tree when the slice is empty and idle. Every other
register bank has its own clock gate, and ``scan_en`` opens all gates. The
insertion delay from the ``core_clk`` pin is given below as the mean clock
arrival at the registers, with the early and late derates of 5% averaged.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, top registers
     - slice clock pins
     - inside a slice
     - slice registers
     - ``reg_clk`` registers
   * - slow (SS)
     - 398.1 ps
     - 220.9 to 229.4 ps
     - 181.7 to 181.8 ps
     - 402.6 to 411.2 ps
     - 135.8 ps
   * - fast (FF)
     - 242.7 ps
     - 130.1 to 145.3 ps
     - 108.1 to 108.2 ps
     - 238.2 to 253.5 ps
     - 83.7 ps

The figures of the top's registers, for both clocks, are those of the top's
whole sign-off run, and the slice figures those of the flat ``func``
sessions of the project's checks. The slice clock pins are the input of
each slice's first clock buffer, behind its gate.

When you balance ``core_clk`` to this block, use the top's figure, since the
port budgets count from the mean arrival at the block's own registers. Each
slice's clock branch is padded so that its registers' mean arrival lies
within 30 ps of that of the top registers that talk to it. The flat
sessions measured at most 13.3 ps (``u_slice0``, slow corner).

Resets
------

Both resets are active low and may be asserted at any time. They are
asserted asynchronously and released through a synchronizer in their own
domain. The minimum lengths are stated in "Flathead-WDB interface", section
"Clocks and resets": ``core_rst_n`` at least 64 ``core_clk`` cycles and 4
``reg_clk`` cycles, and ``reg_rst_n`` at least 16 ``reg_clk`` cycles. They
cover the synchronizers, the reset pipeline to the slices and the register
crossing in both directions, and their derivation is in "Flathead-WDB
specification", section "Resets". You can assert the two resets separately.
A core reset alone drops all buffered lines, and you should flush the buffer
first if the lines must reach DRAM. A register reset alone leaves the
registers and traffic as they are.

The block does not see the commands that ``mon_`` reports while it is in
reset. It therefore counts every DRAM timing rule from its last reset cycle,
as if every bank had taken a command in that cycle, and sends PRE to a bank
before its first ACT there. Its first PRE to a bank comes at least TRAS and
WLAT + 4 + TWR after that cycle, and its first ACT to a rank at least TRFC
and TFAW after it. Your arbiter can therefore keep issuing the commands of
other sources during a core reset, and the block's first commands after it
are legal against them. The rules are in "Flathead-WDB interface", section
"Clocks and resets".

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

The block drives the write data signals of both DFI phases directly. Connect
them to the PHY's signals of the same name:

.. list-table::
   :header-rows: 1

   * - Block port
     - DFI signal
     - Width
     - Note
   * - ``dfi_wrdata_en_p0``, ``_p1``
     - ``dfi_wrdata_en_p0``, ``_p1``
     - 1 each
     - high in the four cycles of a line, both phases together
   * - ``dfi_wrdata_p0``, ``_p1``
     - ``dfi_wrdata_p0``, ``_p1``
     - 64 each
     - phase 0 carries the low half of each 128-bit beat
   * - ``dfi_wrdata_cs_p0``, ``_p1``
     - ``dfi_wrdata_cs_p0``, ``_p1``
     - 2 each
     - active low, one bit for each rank
   * - ``dfi_wrdata_mask_p0``, ``_p1``
     - ``dfi_wrdata_mask_p0``, ``_p1``
     - 8 each
     - tied low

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

Drain rate
----------

Within one rank the block presents a WR every TCCD_S (4) cycles, which fills
the DFI write data path at 19.2 GB/s. The specification's figure,
``drain_cycles_per_line``, is the mean spacing of consecutive WRs to one
rank in the bench's workload run, and it must be at most 4.0. The spacing
over all WRs (``drain_cycles_per_line_all``) also counts rank changes and
refreshes, so it is the sustained rate that you can expect. DRAM timing and
the rank rules keep it above 4.0.

WRs to different ranks are RANK_GAP (8) cycles apart, and while both ranks
have work the scheduler changes rank after RANK_RUN (32) WRs. A run then
takes 31 x 4 + 8 = 132 cycles for 32 lines, 4.125 cycles a line. The bench
refreshes each rank every 4,680 cycles (tREFI, 3.9 us), with a PREA and a
REF, from a random start for each rank and seed. A rank can take no WR from
79 cycles before its REF (WLAT + 4 + TWR from its last WR to the PREA, and
TRP to the REF) until 374 cycles after it (TRFC and TRCD). In those 453
cycles the other rank drains alone with no rank change, so a refresh lowers
the floor, unless it overlaps the other rank's refresh and neither rank can
take a WR.

The floor in the table is the fastest legal spacing of each run's WRs with
that run's own refreshes. ``tests/drain/floor.py`` counts it from the trace
logs that ``tests/drain/seeds.sh`` wrote for seeds 1 to 48 on a Verilator
build of commit 86d9e3d (run 041-release-1.3), and splits the rest by the
figures that the bench prints. The figures equal those of run
034-drain-places, since the scheduler's WR pick of run 040 was proven equal
to the one before it. The floor changes rank as soon as the run limit allows. The scheduler
holds a run past RANK_RUN until the other rank has prepared WRs, so after a
refresh it can change rank once less than the floor counts, and the floor is
no strict bound for a single seed (seed 1 reads 4.107 over all WRs against
its own floor of 4.110, a figure of run 034 that run 041 did not print).

The bench of a sign-off run drives seed 1 alone. In both sign-off runs of
run 041-release-1.3 it reads 4.003 cycles a line for
``drain_cycles_per_line``, above the specification's 4.0, and 4.107 over all
WRs, so the top's sign-off run stays open on this goal. The mean of seeds 2
to 48 is 4.009, 5 of the 48 seeds read exactly 4.000, and the scheduler
loses 574 cycles over seeds 1 to 48.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles a line
     - Rate
   * - WRs of one rank, TCCD_S
     - 4.000
     - 19.2 GB/s
   * - rank changes at RANK_RUN, RANK_GAP - TCCD_S each
     - +0.125
     -
   * - refreshes of the runs, one rank draining alone
     - -0.016
     -
   * - floor set by DRAM timing and the rank rules
     - 4.109
     - 18.7 GB/s
   * - same-rank gaps, the excess of ``drain_cycles_per_line`` (4.009)
     - +0.008
     -
   * - waits beyond RANK_GAP at rank changes
     - +0.003
     -
   * - rank changes fewer than the floor's
     - -0.004
     -
   * - measured over all WRs
     - 4.117
     - 18.65 GB/s

Of the 0.117 cycles a line above 4.0 over all WRs of seeds 1 to 48, DRAM
timing and the rank rules make about 0.109 unavoidable and the scheduler
loses 0.008, almost all of it in
the same-rank gaps that the specification's figure counts (0.056 in run
014). Most of the gaps that are left fall while one rank drains alone during
the other's refresh and runs out of bank groups with row hits, or while a
rank that has just been refreshed opens its banks one ACT at a time. The
parts are rounded to three places, and a rate is 64 bytes over the spacing
at 0.833 ns a cycle.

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
Lookups alone do not hold it up, because ``STATUS.EMPTY`` counts the lines
buffered in the slices and not their activity.

The fields and their reset values are in "Flathead-WDB interface", section
"Registers". HIGH is used as at most ENTRIES - 8 and LOW as at most HIGH - 1.

Scan and test
-------------

All flops are scan flops except the reset synchronizers and the first stage
of each crossing synchronizer. The block has 41 chains, and ``scan_in[n]``
and ``scan_out[n]`` belong to chain *n*. The lengths are those that the
scan stitch of the routed levels reports, and the netlist simulation of a
scan shift passed on all 41 chains of the routed top with its slices.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Flops in a chain
     - Clock
   * - 0 to 31
     - eight in each slice, slice *s* on bits 8\ *s* to 8\ *s*\ +7
     - 1,182 or 1,183
     - ``core_clk``
   * - 32 to 39
     - the top's ``core_clk`` chains
     - 819 or 820
     - ``core_clk``
   * - 40
     - the top's ``reg_clk`` chain
     - 118
     - ``reg_clk``

To shift, drive ``scan_en`` high and both clock ports from one shift clock of
up to 100 MHz, in phase. No chain mixes clocks, but ``scan_en`` shifts the
chains of both domains, so the shift constraints time the two ports as one
clock, and the paths of the register crossing are timed in that clock too.
``scan_en`` is also the test enable of all clock gates, so all gated clocks
run while it is high. The scan ports are timed at 40% of the shift period on
either side. In functional mode tie ``scan_en`` low.

The least hold slack in the flat ``shift`` timing is +6.9 ps at the fast
corner, on a path along a chain in the data path of each slice
(``u_data.fwd_data``, see "Flat timing"). The whole sign-off runs, which
time the slices by their timing views at the top, read +8.7 ps at the top
and the same +6.9 ps in the slice.

``scan_en`` is timed in shift like the chains, from 40% of the shift period at
the top's pin. It reaches 9,461 scan flops and 1,286 clock gates in each
slice. The slice figures below come from ``make scan-enable`` on the netlist
and extraction of the slice's whole sign-off run, with insertion counted
from the pins that the port drives.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion to SE, min
     - Insertion to SE, max
     - Setup slack
     - Hold slack
   * - slow
     - 127.1 ps
     - 579.8 ps
     - +2,273.9 ps
     - +68.9 ps
   * - fast
     - 66.0 ps
     - 301.9 ps
     - +2,606.7 ps
     - +28.7 ps

At the top, ``make scan-enable`` reads the top's netlist and extraction with
the slice's timing views. It reaches 6,677 scan flops, 966 clock gates and
the four slices' ``scan_en`` pins. The flat ``shift`` sessions time the whole
tree, the slices' insides included, and reach 44,521 scan flops and 6,110
clock gates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion at the top, min to max
     - Insertion, flat, max
     - Setup slack, flat
     - Hold slack, flat
     - Hold slack at a clock gate, flat
   * - slow
     - 168.9 to 1,357.5 ps
     - 1,424.5 ps
     - +4,244.5 ps (``u_regs.write_pin$_DFF_P_/SE``)
     - +110.5 ps
     - +560.5 ps (``u_slice1/clockgate$_186/SE``)
   * - fast
     - 90.6 to 667.7 ps
     - 737.0 ps
     - +5,083.1 ps
     - +50.9 ps (``u_banks.trp_m2[6]$_DFF_P_/SE``)
     - +289.4 ps (``u_slice1/clockgate$_186/SE``)

Insertion is counted from the pins that the port drives. You must change
``scan_en`` at least 1.5 ns, the flat slow insertion with its setup, before
the next shift or capture edge. It may change at the edge that it follows,
counted like the port budgets from the mean clock arrival, since the shift
constraints give it a minimum input delay of 0 and the least hold slack is
+50.9 ps.

Power
-----

The block has one supply, VDD, and its ground, VSS, at the ASAP7 core
voltage (0.7 V, and 0.63 V at the slow corner). It is fed from the chip's
bumps on M9, placed as the table below gives. Each bump is modelled as feed
points along the block's M9 straps under its 16 um pad. If your bump map
places the bumps farther apart, in other rows or off the straps, the IR drop
figures do not hold and the drop must be checked again.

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
     - 50 VDD and 45 VSS bumps on the 475.74 x 237.87 um die

The south row stands 18.9 um from the south edge, over the staging macros,
with VDD pads over the two outer macros and a VSS pad between the two inner
ones. The staging macros draw the top's densest current.

The block draws an estimated 343.9 mW in the bench's sustained workload at
the typical corner (the top's whole sign-off run), of which 323.1 mW is
macros and the four slices, each slice counted with the 73.18 mW of its own
run. That is 491 mA on each rail at 0.7 V. With no traffic and refresh only,
all four slice clocks stop at their gates, and the standard cells draw
7.33 mW against 58.16 mW in the workload, 12.60%, within the specification's
15% (power runs of the routed layouts, each slice with its own activity).
Of the idle figure, the top's cells are 7.04 mW (96.1%) and each slice's
0.07 mW (1.0%), against 39.4% and 15.0 to 15.2% of the workload figure. The
top's own clock tree keeps running and is 4.74 mW of the idle figure.

The limit on static IR drop is 2% of the supply on each rail. The drops of
the two levels add along the path from bump to cell, so the limit is shared:
0.4% inside a slice, which is fed over its whole area by its M6 pins, and
1.6% in the top, which carries the whole block current from the bumps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, limit 1.6%
     - Slice, limit 0.4%
     - Sum, limit 2%
   * - VDD
     - 1.082% (7.58 mV)
     - 0.293% (2.05 mV)
     - 1.38%
   * - VSS
     - 1.394% (9.76 mV)
     - 0.289% (2.02 mV)
     - 1.68%

The drops are estimates from the whole sign-off runs of each level, static,
at the workload's power. The top's worst drop on VDD is at the clock buffer
of the staging macro ``u_staging.u_rf1``, and that on VSS at a leaf buffer
of the ``core_clk`` tree (``clkbuf_leaf_65_core_clk``, at x = 221.8 um,
y = 14.0 um) in the spine near the south edge. In the slice the worst drop
on both rails is at the register files' supply pins.

Timing at the ports
-------------------

The port budgets above are the specification's. Sign-off times the top with
the slices as their timing views, at the slow corner (SS, 0.63 V, 100 C) and
the fast corner (FF), with 5% early and late derates, 25 ps setup and 8 ps
hold uncertainty, and each input driven by a BUFx4 and each output loaded
with 10 fF. The block's side of each port path has the rest of the
cycle, 833 - 375 ps at a fabric input less the uncertainty, and the top's
whole sign-off run meets it at both corners.

Input hold
~~~~~~~~~~

Sign-off assumes a BUFx4 driver at every input. If you drive an input with
no such driver, keep the earliest arrival at each input at or after the
minimum delay below, counted like the budgets from the mean clock arrival
at the block's registers. The figures hold every input with no driver, with
the 8 ps hold uncertainty and a margin of 10 ps for the layouts of the next
release. Their derivation is in "Flathead-WDB specification", section
"Input hold budgets". The hand-off constraints carry them as
``set_input_delay -min``, in both modes.

.. list-table::
   :header-rows: 1

   * - Group
     - ``wdb_top``
     - ``wdb_slice`` views
   * - ``wr_``
     - 0
     - 15 ps
   * - ``lkp_``
     - 0
     - 0
   * - ``cmd_``, ``mon_``
     - 0
     -
   * - ``csr_``
     - 5 ps
     -
   * - ``scan_``
     - 0
     - 10 ps
   * - ``bev_``, ``sel_``, ``rst_n``
     -
     - 0
   * - ``cmt_``
     -
     - 5 ps

The top has no ``dfi_`` input, and its resets have no hold check. The slice
column applies only where you use the slice's views alone, since inside the
block the top drives the slice inputs and its own timing holds them.

Flat timing
~~~~~~~~~~~

The whole block was also timed flat, with the routed netlists of both levels
linked so that the four slices are gates, sign-off's own extraction of each
level, the slice's read once into each instance, and the top's constraints
of each mode. Each class below is the worst path between registers of that
kind, macros and clock gates counted as registers. Port paths are counted
from the mean clock arrival of every register in the session, the slices'
included, while sign-off counts them from the top's own registers, so their
figures here differ by a few ps from sign-off's.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, ``func``
     - Hold, ``func``
     - Setup, ``shift``
     - Hold, ``shift``
   * - top only
     - +19.6 (slow)
     - +7.8 (fast)
     - +9,111 (slow)
     - +7.8 (fast)
   * - top to slice
     - +40.3 (slow, ``u_slice0``)
     - +40.9 (fast, ``u_slice0``)
     - +9,207 (slow)
     - +40.9 (fast)
   * - slice to top
     - +19.6 (slow, ``u_slice1``)
     - +39.5 (fast, ``u_slice1``)
     - +9,187 (slow)
     - +39.5 (fast)
   * - slice internal
     - +28.4 (slow)
     - +6.9 (fast)
     - +9,195 (slow)
     - +6.9 (fast)
   * - input to a register
     - +9.0 (slow, ``scan_in[23]``)
     - +15.2 (fast, ``wr_valid``)
     - +616.1 (slow, ``core_rst_n``)
     - +20.2 (fast, ``core_rst_n``)
   * - register to output
     - +92.9 (slow, ``scan_out[25]``)
     - +55.8 (fast, ``lkp_ready``)
     - +5,565 (slow, ``scan_out[40]``)
     - +56.2 (fast)

Slack is in ps, worst over both corners, with the corner and, where it
matters, the instance or port (run 044-release-1.4). In the ``func`` sessions
no path misses and the total negative slack is 0. The worst setup paths
between registers run from the register front end's ``u_regs.hold_addr[1]``
to ``u_regs.core_rdata[1]`` and from ``u_slice1``'s ``prep_wr_tag[0]`` into
the scheduler, both +19.6 ps. The worst hold path of the block lies inside
each slice, from ``wr_addr_s1[18]`` to ``u_ctrl.sts_count[0]``. The sessions
read the whole sign-off runs of the slice (SIGNOFF PASS) and of the top
(SIGNOFF OPEN on the pending drain rate goal alone, timing and DRC passed),
both of commit c4f50e7.

In ``shift`` no path misses either. Its setup slacks are large because the
shift period is 10 ns, and its least input slack is that of the reset's
bound of one core cycle.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each slice port is registered inside the slice. The specification gives the
slice at most 30% of the period on each side of a boundary path (249.9 ps at
0.833 ns) and the top the rest, 833 - 250 - 25 ps of setup uncertainty - 30
ps of boundary skew, or 528 ps with the top flop's clock-to-output and setup.
The table gives, for every slice port group at the slow corner, the worst
measured slice share and the worst setup slack of its paths in each placed
instance. The slice share of an input is the delay from the first cell
inside to the capture register with its setup time, and that of an output
the delay from the slice's mean clock arrival to the last cell inside.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Slice share
     - Top share
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``bev_``
     - in
     - 250
     - 528
     - 208.7 / 76.1
     - 216.7 / 254.4
     - 208.9 / 116.8
     - 213.6 / 270.9
   * - ``cmt_``
     - in
     - 250
     - 528
     - 207.9 / 244.0
     - 211.1 / 392.5
     - 210.1 / 152.3
     - 211.9 / 249.9
   * - ``lkp_``
     - in
     - 250
     - 528
     - 187.5 / 137.2
     - 187.5 / 106.8
     - 186.6 / 130.4
     - 190.6 / 128.1
   * - ``rst_n``
     - in
     - 250
     - 528
     - 186.9 / 438.8
     - 188.2 / 398.5
     - 186.5 / 429.5
     - 187.9 / 415.4
   * - ``scan_``
     - in
     - 250
     - 528
     - 211.2 / 50.2
     - 212.9 / 85.4
     - 206.6 / 33.9
     - 209.9 / 44.6
   * - ``sel_``
     - in
     - 250
     - 528
     - 188.5 / 247.0
     - 189.3 / 374.5
     - 188.1 / 165.4
     - 189.6 / 230.0
   * - ``wr_``
     - in
     - 250
     - 528
     - 208.1 / 46.7
     - 217.0 / 60.5
     - 215.3 / 28.3
     - 215.4 / 67.8
   * - ``drn_``
     - out
     - 250
     - 528
     - 183.1 / 70.5
     - 181.1 / 83.2
     - 183.1 / 57.9
     - 177.0 / 77.5
   * - ``fwd_``
     - out
     - 250
     - 528
     - 192.5 / 147.8
     - 191.5 / 50.9
     - 195.7 / 174.6
     - 195.3 / 106.3
   * - ``ofr_``
     - out
     - 250
     - 528
     - 181.5 / 38.6
     - 183.2 / 90.9
     - 183.2 / 52.5
     - 179.1 / 48.6
   * - ``prep_``
     - out
     - 250
     - 528
     - 197.3 / 45.1
     - 206.6 / 38.4
     - 194.6 / 35.2
     - 199.7 / 45.4
   * - ``scan_``
     - out
     - 250
     - 528
     - 151.4 / 107.5
     - 151.9 / 164.0
     - 161.8 / 93.6
     - 161.3 / 98.3
   * - ``sts_``
     - out
     - 250
     - 528
     - 208.0 / 389.0
     - 204.3 / 293.6
     - 205.0 / 172.3
     - 205.0 / 140.8

Each cell gives the worst slice share and the worst setup slack in ps at the
slow corner, from the flat ``func`` session. Every share is within the
250 ps, the largest being 217.0 ps on ``wr_`` in ``u_slice1``, and at the
fast corner none exceeds 125.0 ps. ``scan_en`` is constant in ``func`` and is
not in the table. The shares of one group differ by up to 12 ps between the
instances, because the slew at each pin and the clock arrival inside differ
with the placement, and the budgets hold in all four.

Estimates
---------

The register file macros (``fakeregfile_64x64`` and ``fakeregfile_32x46``)
have abstract views with typical timing only. Their slow and fast timing is
the typical view with a 10% derate, and their power is each macro's Liberty
power plus the specification's 2.0 mW per 64x64 macro and 1.0 mW per 32x46
macro. Every figure that includes the macros' delay or power is therefore an
estimate: the timing of paths into and out of the macros, the block's total
power, the supply current and the IR drop. The idle power ratio counts
standard cells alone, so it does not rest on the macro power. The bump
placement is an assumption of these notes, not the chip's bump map.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder for each level. It takes each level's routed database after the ECO
stage (``build/pd/results/asap7/LEVEL/base/7_eco.*``) and the whole sign-off
run of that level, by default ``build/so_wdb_slice_full`` and
``build/so_wdb_top_full``, which ``make signoff`` builds. It stops with a
message if a database or a run is missing, or if the run did not read the
routed DEF and judge the GDS as they are now. Set ``HANDOFF_SIGNOFF_wdb_slice`` and
``HANDOFF_SIGNOFF_wdb_top`` to take other runs. The slice is written first,
because the top's timing views, constraints and layout take the slice's own.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``LEVEL.gds``
     - the layout that the level's sign-off DRC and LVS judged: for the slice
       the merge of its routed DEF with the kit's cell layouts, with the
       register files' LEF pins drawn in (``make slice-gds``), and for the
       top the merge that ``make top-gds`` writes once from its routed DEF,
       the kit's cell layouts and ``wdb_slice.gds``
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
have no layout in the ASAP7 kit. In both GDS files the ``fakeregfile_64x64``
cell holds the shapes of the macro's LEF pins only, on the metals' drawing
layers. It keeps the macro's name, so you must replace it with the macro's
own layout at the final merge. The pins are drawn because the top's DRC
draws the LEF pins of the top's own macros only, and would otherwise find
the M4 of the vias on the slices' register file supply pins standing alone.
``fakeregfile_32x46`` is placed at the top only and stays an empty cell
there. The manifest gives both in its note on each GDS.

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded every view gets the slow corner's
clock-to-output. The views are written on sign-off's parasitics, from the
functional constraints without ``set_driving_cell``, because a driver on the
clock port adds its delay (about 25 ps) to every arc. The top's views time
the slices by the slice's views, so they leave out the paths inside the
slices, as the top's own sign-off does.

With the minimum input delays of "Input hold", the sessions that write the
views read +2.2 ps of hold at the slice and +7.8 ps at the top at the fast
corner with no driver, and the read-back meets all 78 input groups with no
driver (``make handoff`` on the layouts of run 044-release-1.4). The least is
+2.2 ps on the slice's ``sel_`` inputs (``sel_bank[2]``) at the fast corner,
with a minimum delay of 0. Note that this is less than the 10 ps margin that
"Input hold" keeps for the next layout, although the group still meets hold.
The slice's ``wr_`` inputs read +17.0 ps with their 15 ps, and with a minimum
delay of 0 they read -1.8 ps (run 028-input-hold, not run again). The
manifest gives the slice's run as SIGNOFF PASS and the top's as SIGNOFF
OPEN, and it names the commit as c4f50e7 with local changes, because
sign-off's ``--record`` had rewritten ``runs/signoff.csv`` in the release
clone when the views were written. The Liberty views do not depend on the
input delays.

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
delay. The minimum input delays are those of "Input hold" above, not
the 0 of the block's own constraints, and the header states each group's
figure.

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
   * - input hold, each level at each corner and mode
     - every minimum input delay is its group's, and each group's inputs,
       timed from the netlist and SPEF with the mode's constraints without
       drivers, meet hold; the worst slack of each group is reported
   * - own views, each level at each corner
     - the level's LEF and Liberty, placed in a wrapper with the netlist's
       ports, have exactly the netlist's pins, and the view times paths
       against the functional port budgets counted from the mean clock
       arrival

``make handoff-bad`` runs the read-back on four broken copies of the views: a
slice Liberty cut off after 200 lines, a top netlist that places
``u_slice2`` under a module that nothing defines, slice constraints that
state -50 ps for the ``wr_`` inputs, and top constraints with one ``csr_``
input off its group's figure. It passes only when the
read-back fails on each, and it also gives the slice's input check a layout
that no sign-off run judged, which must stop it. The read-back runs no DRC or
LVS of its own, since each GDS is the file that sign-off judged. Before it is
copied, each GDS is checked for cells defined twice (see "Checks on the
routed levels", section "Cells of the merged layouts"). The read-back does
not compare the Liberty views with flat timing, which ``make checks`` runs on
the netlists and parasitics.

Crosstalk
~~~~~~~~~

Sign-off's timing grounds each coupling capacitance once, so it carries no
delay for neighbours that switch. ``make crosstalk`` bounds that delay with
the Miller coupling factor bound of static timing without timing windows.
Each coupling capacitance of sign-off's extraction is grounded at twice its
value for setup at the slow corner and left out for hold at the fast
corner, on the flat block with the four slices and on each level alone, in
``func`` and ``shift`` ("Checks on the routed levels", section "Crosstalk
bound"). You should read the figures as a bound, not as a prediction. The
bound has no timing windows, so every neighbour is taken to switch against
the victim in the same cycle. It applies one factor to a clock path's
launch and capture branches, does not cover glitch noise, and uses one
extraction for both corners, since sign-off writes the same parasitics at
each.

Flat ``func``, worst slack of each class in ps, from run 044-release-1.4
(commit c4f50e7). ``shift`` adds only the hold at ``scan_in[36]`` below.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Under the bound
     - Hold, fast
     - Under the bound
   * - top only
     - +19.6
     - -56.8
     - +7.8
     - +8.1
   * - top to slice
     - +40.3
     - -66.3
     - +40.9
     - +48.2
   * - slice to top
     - +19.6
     - -35.4
     - +39.5
     - +19.8
   * - slice internal
     - +28.4
     - -114.7
     - +6.9
     - +5.0
   * - input to top
     - +22.1
     - -6.6
     - +15.2
     - -2.4
   * - input to slice
     - +9.0
     - -65.2
     - 
     - 
   * - register to output
     - +92.9
     - +18.2
     - +55.8
     - +62.3

The total negative setup slack under the bound is -114.9 ns. These paths stay
negative, and the design review lists each with what limits it (rows X2 to
X6):

- Inside each slice, the lookup compare, -114.7 ps: ``lkp_addr_s1`` drives
  its broadcast to the 64 comparators through repair buffers, and the hit
  reduces to ``lookup_index`` in the same cycle. A spacing rule on the 515
  broadcast nets overflowed the slice's routing.
- From the top's write data registers to the south slices (-66.3 ps,
  ``write_data[219]`` into ``u_slice1``) and from the slices' forward data
  back (-35.4 ps, ``u_slice1`` into ``combine_data[498]``), through chains
  of repair buffers along the spine. A spacing rule on the 10,188 bus nets
  crowded the spine and broke the scan ports' timing and the ECO route.
- The register port's path from ``hold_addr`` to ``core_rdata`` under its
  one-period maximum delay, -56.8 ps, which carries a chain of hold
  buffers.
- The scan input ports into the slices' first scan flops in ``func``,
  -65.2 ps at ``scan_in[26]``, and one input to the scheduler,
  ``mon_type[1]``, -6.6 ps.
- Hold at ``scan_in[36]`` into ``u_banks.since_group_write[11][7]``, -2.4 ps
  in ``func`` and -2.5 ps in ``shift``.

Under the bound the slices' registers are clocked 21 to 26 ps later at the
slow corner and the top's 12 ps later, so the boundary skew is +21.1 ps
(``u_slice1``) at the slow corner and -5.6 ps at the fast corner, within the
30 ps budget. On the layouts of release 1.3 it was +37.5 ps.

The top's clock nets above the leaves, 219 of them from the root to the
nets that feed the leaf buffers, clock gates and slice pins, are routed
with double width and double spacing on M5 to M7. Their coupling share,
weighted by capacitance, is 27.8% (worst 71.4% on a 2.1 fF net), where the
tree builder's rule on half the levels gave 21.4% in release 1.3: double
width adds the coupling to the layers above and below. The slice's tree
keeps the tree builder's rule on its upper half (130 nets above the leaves,
39.7% weighted, worst 74.5%), because the rule on the slice grew its pin
loads and the top's scan ports then missed setup ("Flathead-WDB design
review", row X1). The leaf nets keep the default rule at both levels (top
1,054 nets, mean 21.0%; slice 1,362 nets, mean 30.0%).

The data buses keep the default rule. ``make bus-coupling`` reads:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Worst share
     - Mean share
     - Route segments by layer, worst net
   * - ``wr_data``
     - 2,560
     - 84.0%
     - 47.1%
     - M1 5%, M2 17%, M3 20%, M4 21%, M5 22%, M6 12%, M7 3%
   * - ``fwd_data``
     - 2,048
     - 82.1%
     - 38.9%
     - M1 7%, M2 16%, M3 22%, M4 25%, M5 22%, M6 7%, M7 1%
   * - ``lkp_data``
     - 512
     - 45.8%
     - 7.2%
     - M1 9%, M2 17%, M3 17%, M4 25%, M5 16%, M6 9%, M7 7%

Of the 20 nets of each group with the highest share, these three lose most
setup under the bound, at their slice pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Slice pin
     - Share
     - Setup, slow
     - Under the bound
     - Hold, fast
     - Under the bound
   * - ``_08167_``
     - ``u_slice1/fwd_data[10]``
     - 77.5%
     - +160.9
     - -2.7
     - +201.7
     - +124.8
   * - ``net26940``
     - ``u_slice1/wr_data[61]``
     - 79.9%
     - +121.9
     - +3.5
     - +202.9
     - +153.9
   * - ``net6071``
     - ``u_slice1/wr_data[30]``
     - 79.7%
     - +157.8
     - +43.3
     - +198.5
     - +145.4

Slack is in ps, the worst of the paths through the pin. The full table of
60 nets is in ``build/checks/bus_coupling.txt`` after ``make bus-coupling``.
Before tape-out you should run a noise and crosstalk delay analysis with
timing windows on these buses and on the slices' compare broadcast.

Not analysed
~~~~~~~~~~~~

No one has analysed glitch noise on any net, or electromigration on the
signal, clock and supply wires, and no sign-off check covers them.
