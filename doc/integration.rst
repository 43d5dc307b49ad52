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

The layouts handed off are those of release 1.6 (run 050-release-1.6, commit
b873f27). The top is laid out from RTL that carries the repaired register
port and uses a RANK_RUN of 0 as 255, and the slice is built from the RTL
and layout settings of release 1.5 (see "Changes in release 1.6"). Run 050
built both levels with ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone with an empty build folder. That command judges the slice and then the
top, each by its whole sign-off run, and runs the project's checks on the
routed block: flat timing, slice port budgets, boundary skew, SLVT share,
utilization and channels, ``scan_en`` timing, scan shift, the four-state
reset, the gating bench, the idle power ratio, the coupling of the buses and
clock nets, the spare report, and their bad cases. ``make crosstalk`` and
``make handoff`` then ran in the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``wdb_slice``
     - SIGNOFF PASS, 28 checks passed
     - none
   * - ``wdb_top``
     - SIGNOFF OPEN, 28 checks passed
     - ``goals``: ``bench_drain_cycles_per_line`` 4.003 against at most 4.0,
       a pending row of sign-off's configuration (see "Drain rate")

Every project check of ``make signoff`` passed. The figures in these notes
are those of run 050. A figure that names an older run was not measured
again, and the text beside it says why.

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

Every signal pin is on the die edge, as the top's routed DEF places it.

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
     - 411.0 ps
     - 224.0 to 226.2 ps
     - 190.4 to 190.6 ps
     - 414.6 to 416.7 ps
     - 124.6 ps
   * - fast (FF)
     - 254.9 ps
     - 130.5 to 141.7 ps
     - 113.4 to 113.5 ps
     - 243.9 to 255.3 ps
     - 70.9 ps

The figures of the top's registers, for both clocks, are those of the top's
whole sign-off run, and the slice figures those of the flat ``func``
sessions of the project's checks. The slice clock pins are the input of each
slice's first clock buffer, behind its gate.

When you balance ``core_clk`` to this block, use the top's figure, since the
port budgets count from the mean arrival at the block's own registers. Each
slice's clock branch is padded so that its registers' mean arrival lies
within 30 ps of that of the top registers that talk to it. The flat
sessions measured at most 10.4 ps (``u_slice3``, whose registers are clocked
10.4 ps before those of the top at the fast corner). At the slow corner the
slices' registers are clocked 5.3 to 7.3 ps after the top's.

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
first if the lines must reach DRAM. It also drops the DFI data of each WR
that has not finished on DFI, including one that the arbiter accepts in the
first two cycles of the reset, and such a WR leaves its DRAM line without
data. If DRAM must keep whole lines, flush with ENABLE 0 before the reset.
A register reset alone leaves the registers and traffic as they are.

The block does not see the commands that ``mon_`` reports while it is in
reset. It therefore counts every DRAM timing rule from its last reset cycle,
as if every bank had taken a command in that cycle, and sends PRE to a bank
before its first ACT there. Its first PRE to a bank comes at least TRAS and
WLAT + 4 + TWR after that cycle, its first ACT to a rank at least TRFC and
TFAW after it, and its first WR to a rank at least TRFC after it. Your
arbiter can therefore keep issuing the commands of other sources during a
core reset, and the block's first commands after it are legal against them.
The rules are in "Flathead-WDB interface", section "Clocks and resets".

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

The bench of a sign-off run drives seed 1 alone. In the top's sign-off run
(run 050-release-1.6) it reads 4.003 cycles a line for
``drain_cycles_per_line``, above the specification's 4.0, and 4.107 over all
WRs, so the top's sign-off run stays open on this goal. The workload keeps
RANK_RUN at its reset value, 32. The mean of seeds 2 to 48 is 4.009, and a
single seed of 1 to 48 reads from 4.000 to 4.123, with 5 of the 48 at
exactly 4.000. The scheduler loses 574 cycles over seeds 1 to 48. The range
comes from seeds 1 to 48 of the sign-off bench's build of commit 14aeddf
(run 049-csr-core-reset), whose RTL is that of release 1.6, and they give
run 041's mean and count at 4.000 again. The other figures and the table
below are those of run 041-release-1.3. The release runs do not drive seeds
2 to 48, and the scheduler's one change since then was proven equal to the
one before it (run 043). The highest seed, 32, loses most of its cycles
while rank 0 drains alone through rank 1's refresh and has prepared WRs
only in bank groups that TCCD_L_WR still holds.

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

The fields, their reset values and the rules by which the block clamps a
value where it uses it are in "Flathead-WDB interface", section
"Registers". Note that the layouts of release 1.5 and earlier use a
RANK_RUN of 0 as 1, and so change rank, with its RANK_GAP, after every WR.
Firmware that must also run on those layouts should write 255, not 0, for
the longest run.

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
     - 117
     - ``reg_clk``

To shift, drive ``scan_en`` high and both clock ports from one shift clock of
up to 100 MHz, in phase. No chain mixes clocks, but ``scan_en`` shifts the
chains of both domains, so the shift constraints time the two ports as one
clock, and the paths of the register crossing are timed in that clock too.
``scan_en`` is also the test enable of all clock gates, so all gated clocks
run while it is high. The scan ports are timed at 40% of the shift period on
either side. In functional mode tie ``scan_en`` low.

The least hold slack in the flat ``shift`` timing is +2.1 ps at the fast
corner, on a hop along a chain in the top's scheduler, from
``u_sched.sel_bank[11]`` to the scan input of ``u_sched.sel_valid[2]`` (see
"Flat timing"). The whole sign-off runs, which time the slices by their
timing views at the top, read the same +2.1 ps at the top and +5.5 ps in the
slice.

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
     - 117.5 ps
     - 691.2 ps
     - +2,158.2 ps
     - +72.1 ps
   * - fast
     - 64.2 ps
     - 417.2 ps
     - +2,498.2 ps
     - +23.6 ps

At the top, ``make scan-enable`` reads the netlist and extraction of the
top's whole sign-off run with the slice's timing views. It reaches 6,676
scan flops, 966 clock gates and the four slices' ``scan_en`` pins. The flat
``shift`` sessions time the whole tree, the slices' insides included, and
reach 44,520 scan flops and 6,110 clock gates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion at the top, min to max
     - Insertion, flat, max
     - Setup slack, flat
     - Hold slack, flat
     - Hold slack at a clock gate, flat
   * - slow
     - 134.1 to 1,213.0 ps
     - 1,543.1 ps
     - +4,260.8 ps (``u_slice3/clockgate$_236/SE``)
     - +69.9 ps
     - +370.1 ps (``u_slice1/clockgate$_684/SE``)
   * - fast
     - 72.7 to 587.4 ps
     - 842.2 ps
     - +5,038.9 ps
     - +27.3 ps (``u_ingress.slice_count[6]$_DFF_P_/SE``)
     - +205.3 ps (``u_slice1/clockgate$_1284/SE``)

Insertion is counted from the pins that the port drives. You must change
``scan_en`` at least 1.7 ns before the next shift or capture edge, which
covers the flat slow insertion of 1,543 ps with the 63 ps setup time of the
clock gate that has the least setup slack (``u_slice3/clockgate$_236``). It
may change at the edge that it follows, counted like the port budgets from
the mean clock arrival, since the shift constraints give it a minimum input
delay of 0 and the least hold slack is +27.3 ps.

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

The block draws an estimated 344.8 mW in the bench's sustained workload at
the typical corner (the top's whole sign-off run), of which 324.2 mW is
macros and the four slices, each slice counted with the 73.44 mW of its own
run. That is 493 mA on each rail at 0.7 V. With no traffic and refresh only,
all four slice clocks stop at their gates, and the standard cells draw
7.46 mW against 59.09 mW in the workload, 12.62%, within the specification's
15%. These are the power runs of the routed layouts, each slice with its own
activity. Of the idle figure, the top's cells are 7.07 mW (94.8%) and each
slice's 0.10 mW (1.3%), against 38.5% and 15.3 to 15.5% of the workload
figure. The top's own clock tree keeps running and is 4.78 mW of the idle
figure.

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
     - 1.108% (7.75 mV)
     - 0.293% (2.05 mV)
     - 1.40%
   * - VSS
     - 1.207% (8.45 mV)
     - 0.289% (2.02 mV)
     - 1.50%

The drops are estimates from the whole sign-off runs of the slice and of the
top, static, at the workload's power. The top's worst drop on VDD is at the
clock buffer of the staging macro ``u_staging.u_rf1`` (x = 231.4 um, y =
26.7 um), and that on VSS at the clock buffer of ``u_staging.u_rf3`` (x =
258.3 um, y = 26.5 um), both in the south row of staging macros. In the
slice the worst drop on both rails is at the register files' supply pins.

Timing at the ports
-------------------

The port budgets above are the specification's. Sign-off times the top with
the slices as their timing views, at the slow corner (SS, 0.63 V, 100 C) and
the fast corner (FF), with 5% early and late derates, 25 ps setup and 8 ps
hold uncertainty, and each input driven by a BUFx4 and each output loaded
with 10 fF. The block's side of each port path has the rest of the
cycle, 833 - 375 ps at a fabric input less the uncertainty, and the top's
whole sign-off run meets it at both corners. Its least output slack is
+90.3 ps of setup at ``lkp_ready`` (slow) and +48.4 ps of hold at
``lkp_data[253]`` (fast). The input paths are in "Flat timing" below.

Input hold
~~~~~~~~~~

Sign-off assumes a BUFx4 driver at every input. If you drive an input with
no such driver, keep the earliest arrival at each input at or after the
minimum delay below, counted like the budgets from the mean clock arrival at
the block's registers. The figures are set to hold every input with no
driver, with the 8 ps hold uncertainty and a margin of 10 ps for the layouts
of the next release. Their derivation is in "Flathead-WDB specification",
section "Input hold budgets". The hand-off constraints carry them as
``set_input_delay -min``, in both modes. On the layouts of release 1.6 every
group meets hold with no driver, but the top's ``mon_`` and ``wr_`` inputs
and the slice's ``sel_`` inputs keep less than the 10 ps margin (see
"Hand-off views").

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
     - +34.7 (slow)
     - +2.1 (fast)
     - +9,202 (slow)
     - +2.1 (fast)
   * - top to slice
     - +26.2 (slow, ``u_slice0``)
     - +45.3 (fast, ``u_slice2``)
     - +9,193 (slow)
     - +45.3 (fast)
   * - slice to top
     - +54.2 (slow, ``u_slice3``)
     - +8.1 (fast, ``u_slice1``)
     - +9,221 (slow)
     - +8.1 (fast)
   * - slice internal
     - +62.1 (slow)
     - +5.5 (fast)
     - +9,229 (slow)
     - +5.5 (fast)
   * - input to a register
     - +31.4 (slow, ``scan_in[22]``)
     - +4.6 (fast, ``mon_row[12]``)
     - +673.2 (slow, ``core_rst_n``)
     - +4.2 (fast, ``mon_row[12]``)
   * - register to output
     - +90.7 (slow, ``lkp_ready``)
     - +53.6 (fast, ``lkp_data[253]``)
     - +5,574 (slow, ``scan_out[40]``)
     - +54.0 (fast, ``lkp_data[253]``)

Slack is in ps, worst over both corners, with the corner and, where it
matters, the instance or port. In the ``func`` sessions no path misses and
the total negative slack is 0. The worst setup path between registers runs
from the ingress's ``u_ingress.compare_row[0][13]`` into ``u_slice0``'s
``wr_rowhit_s1``, +26.2 ps. The worst hold path of the block is a hop along
a scan chain in the top's scheduler, from ``u_sched.sel_bank[11]`` to the
scan input of ``u_sched.sel_valid[2]``, +2.1 ps in both modes. Inside each
slice the least hold slack is +5.5 ps, along a scan chain in its data path
from ``u_data.fwd_data[115]`` to ``u_data.fwd_data[170]``. The sessions read
the whole sign-off runs of the slice (SIGNOFF PASS) and of the top (SIGNOFF
OPEN on the pending drain rate goal alone), both of commit b873f27.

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
     - 214.9 / 66.7
     - 216.9 / 283.4
     - 215.2 / 91.0
     - 213.4 / 241.0
   * - ``cmt_``
     - in
     - 250
     - 528
     - 212.2 / 169.5
     - 214.5 / 385.6
     - 210.6 / 138.0
     - 219.1 / 221.6
   * - ``lkp_``
     - in
     - 250
     - 528
     - 209.4 / 126.9
     - 221.2 / 108.0
     - 211.6 / 162.1
     - 216.7 / 95.3
   * - ``rst_n``
     - in
     - 250
     - 528
     - 183.7 / 463.7
     - 182.9 / 365.2
     - 181.2 / 414.9
     - 184.2 / 431.3
   * - ``scan_``
     - in
     - 250
     - 528
     - 208.6 / 62.8
     - 213.8 / 101.2
     - 208.1 / 31.4
     - 212.3 / 45.0
   * - ``sel_``
     - in
     - 250
     - 528
     - 211.8 / 173.8
     - 217.0 / 353.1
     - 215.6 / 142.0
     - 216.2 / 252.4
   * - ``wr_``
     - in
     - 250
     - 528
     - 211.9 / 26.2
     - 222.3 / 33.0
     - 215.0 / 44.1
     - 216.5 / 58.2
   * - ``drn_``
     - out
     - 250
     - 528
     - 151.7 / 104.8
     - 148.6 / 166.4
     - 152.5 / 94.1
     - 145.9 / 108.0
   * - ``fwd_``
     - out
     - 250
     - 528
     - 177.6 / 224.7
     - 173.5 / 109.0
     - 171.4 / 201.1
     - 173.3 / 108.3
   * - ``ofr_``
     - out
     - 250
     - 528
     - 159.9 / 57.2
     - 163.8 / 66.8
     - 159.7 / 56.2
     - 164.1 / 54.5
   * - ``prep_``
     - out
     - 250
     - 528
     - 178.7 / 69.7
     - 183.3 / 61.7
     - 176.6 / 75.4
     - 180.1 / 54.2
   * - ``scan_``
     - out
     - 250
     - 528
     - 159.0 / 149.3
     - 160.1 / 163.4
     - 157.7 / 124.8
     - 161.1 / 122.8
   * - ``sts_``
     - out
     - 250
     - 528
     - 193.5 / 387.7
     - 193.8 / 390.6
     - 192.2 / 197.6
     - 190.6 / 184.1

Each cell gives the worst slice share and the worst setup slack in ps at the
slow corner, from the flat ``func`` session. Every share is within the
250 ps, the largest being 222.3 ps on ``wr_`` in ``u_slice1``, and at the
fast corner none exceeds 118.3 ps. ``scan_en`` is constant in ``func`` and
is not in the table. The shares of one group differ by up to 12 ps between
the instances (``lkp_``), because the slew at each pin and the clock arrival
inside differ with the placement, and the budgets hold in all four.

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

Spare cells
-----------

Both levels carry spare gates, so that a late functional fix can be made in
metal and via alone. The spares stand in clusters of 13 LVT cells, each
cluster in one row with its cells one site apart. Every gate input is tied
to the cluster's tie-low cell through the net ``spare_N_low``, and every
output is left open. The cells are fixed and dont_touch, and are named
after their cluster and role (``spare_26_nand0`` to ``spare_26_tie_lo``).
No cluster carries a flop, so a fix that needs a new register takes new
base layers. The counts below are those of ``make spare-report`` in run
050, and every spare of both levels is left for a fix.

.. list-table::
   :header-rows: 1

   * - Cell
     - Names in a cluster
     - In a cluster
     - ``wdb_slice``
     - ``wdb_top``
   * - ``TIELOx1``
     - ``tie_lo``
     - 1
     - 38
     - 47
   * - ``TIEHIx1``
     - ``tie_hi``
     - 1
     - 38
     - 47
   * - ``INVx1``
     - ``inv0``, ``inv1``
     - 2
     - 76
     - 94
   * - ``NAND2x1``
     - ``nand0``, ``nand1``
     - 2
     - 76
     - 94
   * - ``NOR2x1``
     - ``nor0``, ``nor1``
     - 2
     - 76
     - 94
   * - ``AOI21x1``
     - ``aoi0``
     - 1
     - 38
     - 47
   * - ``OAI21x1``
     - ``oai0``
     - 1
     - 38
     - 47
   * - ``XOR2x1``
     - ``xor0``
     - 1
     - 38
     - 47
   * - ``BUFx2``
     - ``buf0``
     - 1
     - 38
     - 47
   * - ``BUFx4``
     - ``buf1``
     - 1
     - 38
     - 47
   * - all
     -
     - 13
     - 494
     - 611

The clusters stand on a square grid over each level, with a grid of half
the pitch over the middle of the logic that a fix most likely touches. A
grid point over a slice or a macro, with no free row within 6 um, gets no
cluster. The pitch and the choice of modules are derived in "Flathead-WDB
specification", section "Spare cells".

.. list-table::
   :header-rows: 1

   * - Level
     - Grid pitch
     - Half-pitch grid over
     - Clusters
     - Utilization without and with spares, routed
   * - ``wdb_slice``
     - 20 um
     - the control (``u_ctrl``)
     - 30 + 8
     - 62.03% and 62.37%
   * - ``wdb_top``
     - 48 um
     - the register front end, the scheduler, the ingress and the staging
       FIFO (``u_regs``, ``u_sched``, ``u_ingress``, ``u_staging``)
     - 26 + 21
     - 13.64% and 13.74%

Utilization counts the standard cells without fillers, taps and decaps over
the core less its macros and slices. ``make spare-report`` writes
``build/checks/spares/wdb_slice.txt`` and ``wdb_top.txt``, which give the
counts at every stage from global placement to the ECO stage and the place
of each cluster (x and y of its first cell, in um, in the level's own
coordinates). The top's 47 clusters are marked in red below, on the
assembled top. Seven of them stand in the channels between the slices
(``spare_8`` to ``spare_10``, ``spare_15`` to ``spare_17`` and
``spare_27``), and the other 40 in the spine.

.. image:: spares.png
   :alt: The assembled top with its four slices and its 47 spare clusters marked

Changes in release 1.6
----------------------

Release 1.6 keeps the ports, pins and outline of release 1.5, and its slice
is built from the same RTL and layout settings. It changes two rules of the
register port, as stated in "Flathead-WDB interface", sections "Registers"
and "Clocks and resets". The register front end now takes ``core_rst_n``
through a reset synchronizer of its own and holds a flag for the access it
must repeat. These are new flops, which the spare clusters do not carry, so
the top is laid out again from its RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - ports, pins and outline
     - as listed above
     - the same
   * - TRANK.RANK_RUN written as 0
     - used as 1
     - used as 255
   * - TRANK.RANK_RUN written as 1 to 255, and read back
     - as written
     - as written
   * - register access whose ``csr_ack`` has not risen when a core reset
       alone is asserted
     - a write whose ``csr_ack`` rose during the reset could be lost, and a
       read could return the value from before the reset
     - performed once after the reset, on the reset values, with
       ``csr_ack`` at the sixth rising ``reg_clk`` edge after ``core_rst_n``
       rises (the seventh if the synchronizer's first sample resolves low)

Both levels keep all their spares, 494 in the slice and 611 in the top (see
"Spare cells"). Release 1.5.1 made the RANK_RUN change on release 1.5's
routed top in metal and via alone. That ECO and its scripts and
configuration stay in the repository, but they run at commit b5e5d17 only,
outside the build and CI.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder for each level. For the slice it takes the routed database after the
flow's ECO stage (``build/pd/results/asap7/wdb_slice/base/7_eco.*``) and the
slice's whole sign-off run, ``build/so_wdb_slice_full``. For the top it
takes the database after the same stage
(``build/pd/results/asap7/wdb_top/base/7_eco.*``), the merged GDS
``build/gds/wdb_top.gds`` and the top's whole sign-off run,
``build/so_wdb_top_full``. ``make signoff`` builds all of them. It stops
with a message if a database or a run is missing, or if the run did not read
the routed DEF and judge the GDS as they are now. Set
``HANDOFF_SIGNOFF_wdb_slice`` and ``HANDOFF_SIGNOFF_wdb_top`` to take other
runs. The slice is written first, because the top's timing views,
constraints and layout take the slice's own.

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
views read +5.5 ps of hold at the slice and +2.2 ps at the top at the fast
corner with no driver. The read-back meets all 78 input groups with no
driver (``make handoff`` in run 050-release-1.6). The least at the slice is
+7.2 ps on the ``sel_`` inputs (``sel_bank[0]``) at the fast corner, with a
minimum delay of 0, and the ``wr_`` inputs read +18.7 ps with their 15 ps.
With a minimum delay of 0 the slice's ``wr_`` inputs read -1.8 ps (run
028-input-hold, not run again, since the read-back times each group at its
own minimum delay only). At the top the least is on the ``mon_`` inputs
(``mon_row[12]``) with a minimum delay of 0, +0.2 ps in ``shift`` and +4.5
ps in ``func`` at the fast corner. The top's ``wr_`` inputs read +3.8 ps in
``shift`` (``wr_addr[26]``) and the ``csr_`` inputs +11.9 ps with their 5
ps. The manifest lists 22 views, gives the slice's run as SIGNOFF PASS and
the top's as SIGNOFF OPEN, and it names the commit as b873f27 with local
changes, because sign-off's ``--record`` had rewritten ``runs/signoff.csv``
and the layout pictures had been drawn in the release clone when the views
were written. The Liberty views do not depend on the input delays.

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

``make handoff-bad`` runs the read-back on four broken copies of the views:
a slice Liberty cut off after 200 lines, a top netlist that places
``u_slice2`` under a module that nothing defines, slice constraints that
state -50 ps for the ``wr_`` inputs, and top constraints with one ``csr_``
input off its group's figure. It passes only when the read-back fails on
each, and it also gives the slice's input check a layout that no sign-off
run judged, which must stop it. Run 050 did not run ``make handoff-bad``,
which last ran in run 031-release-1.1. The read-back runs no DRC or LVS of
its own, since each GDS is the file that sign-off judged. Before it is
copied, each GDS is checked for cells defined twice (see "Checks on the
routed levels", section "Cells of the merged layouts"). The read-back does
not compare the Liberty views with flat timing, which ``make checks`` runs
on the netlists and parasitics.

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

Flat ``func``, worst slack of each class in ps (run 050-release-1.6):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Under the bound
     - Hold, fast
     - Under the bound
   * - top only
     - +34.7
     - -48.6
     - +2.1
     - +0.8
   * - top to slice
     - +26.2
     - -103.4
     - +45.3
     - +41.9
   * - slice to top
     - +54.2
     - -32.6
     - +8.1
     - +7.9
   * - slice internal
     - +62.1
     - -92.6
     - +5.5
     - +3.4
   * - input to top
     - +48.0
     - -2.1
     - +4.6
     - -2.6
   * - input to slice
     - +31.4
     - -48.2
     -
     -
   * - register to output
     - +90.7
     - +42.4
     - +53.6
     - +57.2

The total negative setup slack under the bound is -23.0 ns. ``make
crosstalk`` therefore fails, with 13 classes of the flat block and of the
levels alone below zero. These paths stay negative:

- Inside each slice, -92.6 ps from the age matrix's
  ``u_age.oldest_ready[48]`` to ``u_ctrl.prep_act_row[3]``, and -89.6 ps
  into ``u_ctrl.lookup_hit``. Row X3 of "Flathead-WDB design review"
  covers the lookup compare and does not list the path from the age
  matrix.
- From the top's write data registers to the slices (-103.4 ps,
  ``u_ingress.write_data[135]`` into ``u_slice1``) and from the slices'
  forward data back to the ingress (-32.6 ps, ``u_slice3`` into
  ``u_ingress.combine_data[20]``), the bus paths of row X2.
- The register port's path from ``u_regs.hold_addr[5]`` to
  ``u_regs.core_rdata[6]`` under its one-period maximum delay, -48.6 ps
  (row X4).
- The scan input ports in ``func``: -48.2 ps at ``scan_in[16]`` into
  ``u_slice2``'s first scan flop, and -2.1 ps at ``scan_in[38]`` into the
  top's ``u_clkrst.slice_rst_n[0]`` (row X5).
- Hold at ``scan_in[36]`` into ``u_banks.since_group_write[7][7]``, -2.6 ps
  in ``func`` and -3.1 ps in ``shift`` (row X6). It is the only class of
  the flat block below zero in ``shift``.

Each level alone, with its own constraints, adds the slice's inputs
(-30.4 ps at ``wr_addr[5]``) and the top's own classes with the slices as
their timing views (-98.0 ps into ``u_slice1/wr_data[104]``, -44.3 ps at
``scan_in[22]``, and -0.6 ps of hold at ``scan_in[36]`` in ``shift``).

Under the bound the slices' registers are clocked 22 to 31 ps later at the
slow corner and the top's 21 ps later, so the boundary skew is +18.4 ps
(``u_slice2``) at the slow corner and -9.5 ps (``u_slice3``) at the fast
corner, within the 30 ps budget. On the layouts of release 1.3 it was
+37.5 ps.

The top's clock nets above the leaves, 170 of them from the root to the
nets that feed the leaf buffers, clock gates and slice pins, are routed
with double width and double spacing on M5 to M7. Their coupling share,
weighted by capacitance, is 26.9% (313 of 1,165 fF, worst 62.9% on a
3.4 fF net), where the tree builder's rule on half the levels gave 21.4% in
release 1.3. Double width adds the coupling to the layers above and below.
The slice's tree keeps the tree builder's rule on its upper half (122 nets
above the leaves, 39.3% weighted, worst 74.7%), because the rule on the
slice grew its pin loads and the top's scan ports then missed setup
("Flathead-WDB design review", row X1). The leaf nets keep the default rule
at both levels (top 1,074 nets, mean 20.8%; slice 1,359 nets, mean 28.8%).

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
     - 83.4%
     - 48.5%
     - M1 5%, M2 17%, M3 19%, M4 20%, M5 23%, M6 14%, M7 3%
   * - ``fwd_data``
     - 2,048
     - 80.3%
     - 38.1%
     - M1 7%, M2 17%, M3 22%, M4 25%, M5 22%, M6 7%, M7 1%
   * - ``lkp_data``
     - 512
     - 60.5%
     - 8.0%
     - M1 9%, M2 17%, M3 17%, M4 25%, M5 16%, M6 9%, M7 7%

Of the 20 nets of each group with the highest share, these three have the
least setup slack under the bound, at their slice pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Slice pin
     - Share
     - Setup, slow
     - Under the bound
     - Hold, fast
     - Under the bound
   * - ``net25513``
     - ``u_slice1/wr_data[116]``
     - 80.1%
     - +106.7
     - -38.6
     - +228.1
     - +159.9
   * - ``net26577``
     - ``u_slice1/wr_data[186]``
     - 81.4%
     - +132.5
     - +6.6
     - +217.8
     - +157.7
   * - ``net28027``
     - ``u_slice3/wr_data[168]``
     - 80.7%
     - +127.8
     - +9.3
     - +235.6
     - +172.8

Slack is in ps, the worst of the paths through the pin. The full table of
60 nets is in ``build/checks/bus_coupling.txt`` after ``make bus-coupling``.
Before tape-out you should run a noise and crosstalk delay analysis with
timing windows on these buses and on the slices' compare broadcast.

Not analysed
~~~~~~~~~~~~

No one has analysed glitch noise on any net, or electromigration on the
signal, clock and supply wires, and no sign-off check covers them.
