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

The figures in these notes come from run 031-release-1.1 (commit eab19cf).
It built both levels by ``make signoff`` from a clean clone with an empty
build folder, with the slice routed at 16:53 and the top at 16:59 on
2026-12-24, judged each level by its whole sign-off run and ran the
project's checks on the result. A figure that names another run is one that
run 031-release-1.1 did not measure, and the text beside it says why.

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
     - 421.6 ps
     - 234.8 to 241.1 ps
     - 187.0 ps
     - 421.7 to 428.1 ps
     - 129.3 ps
   * - fast (FF)
     - 254.7 ps
     - 140.4 to 147.4 ps
     - 111.5 ps
     - 251.9 to 258.9 ps
     - 74.0 ps

The figures of the top's registers, for both clocks, are those of the top's
whole sign-off run, and the slice figures those of the flat ``func``
sessions of the project's checks. The slice clock pins are the input of
each slice's first clock buffer, behind its gate.

When you balance ``core_clk`` to this block, use the top's figure, since the
port budgets count from the mean arrival at the block's own registers. Each
slice's clock branch is padded so that its registers' mean arrival lies
within 30 ps of that of the top registers that talk to it. The flat
sessions measured at most 6.7 ps (``u_slice1``, slow corner).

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
logs that ``tests/drain/seeds.sh`` wrote in run 034-drain-places (commit
d0d7d0f), seeds 1 to 48, and splits the rest by the figures that the bench
prints. The floor changes rank as soon as the run limit allows. The
scheduler now holds a run past RANK_RUN until the other rank has prepared
WRs, so after a refresh it can change rank once less than the floor counts,
and the floor is no strict bound (seed 1 reads 4.107 over all WRs against a
floor of 4.110). The bench of a sign-off run drives seed 1 alone, which reads
4.003 cycles a line for ``drain_cycles_per_line``.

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

Of the 0.117 cycles a line above 4.0, DRAM timing and the rank rules make
about 0.109 unavoidable and the scheduler loses 0.008, almost all of it in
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
     - 812 or 813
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

The least hold slack in the flat ``shift`` timing is +7.6 ps at the fast
corner, on a path along a chain in the top (see "Flat timing"). The whole
sign-off runs of run 031-release-1.1, which time the slices by their timing
views at the top, read the same +7.6 ps at the top and +8.2 ps in the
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
     - 127.0 ps
     - 557.6 ps
     - +2,280.1 ps
     - +77.4 ps
   * - fast
     - 69.5 ps
     - 285.4 ps
     - +2,621.4 ps
     - +37.9 ps

At the top, ``make scan-enable`` reads the top's netlist and extraction with
the slice's timing views. It reaches 6,618 scan flops, 959 clock gates and
the four slices' ``scan_en`` pins. The flat ``shift`` sessions time the whole
tree, the slices' insides included. Both ran on the release layouts, with
the check scripts of commit feb54a6 (see run 031-release-1.1).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion at the top, min to max
     - Insertion, flat, max
     - Setup slack, flat
     - Hold slack, flat
     - Hold slack at a clock gate, flat
   * - slow
     - 133.7 to 1,361.3 ps
     - 1,794.9 ps
     - +4,014.4 ps (``u_slice2/clockgate$_489/SE``)
     - +62.8 ps
     - +398.6 ps (``u_slice1/clockgate$_495/SE``)
   * - fast
     - 70.6 to 670.4 ps
     - 892.5 ps
     - +5,000.7 ps
     - +20.2 ps (``u_clkrst.core_rst[0]``)
     - +207.5 ps (``u_slice1/clockgate$_186/SE``)

Insertion is counted from the pins that the port drives. You must change
``scan_en`` at least 1.9 ns, the flat slow insertion with its setup, before
the next shift or capture edge. It may change at the edge that it follows,
counted like the port budgets from the mean clock arrival, since the shift
constraints give it a minimum input delay of 0 and the least hold slack is
+20.2 ps.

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
     - +21.3 (slow)
     - +7.6 (fast)
     - +9,188 (slow)
     - +7.6 (fast)
   * - top to slice
     - +58.9 (slow, ``u_slice2``)
     - +49.9 (fast, ``u_slice2``)
     - +9,226 (slow)
     - +49.9 (fast)
   * - slice to top
     - +15.5 (slow, ``u_slice2``)
     - +40.1 (fast, ``u_slice1``)
     - +9,183 (slow)
     - +40.1 (fast)
   * - slice internal
     - +62.5 (slow)
     - +8.2 (fast)
     - +9,230 (slow)
     - +8.2 (fast)
   * - input to a register
     - +16.9 (slow, ``mon_type[2]``)
     - +13.8 (fast, ``csr_wdata[15]``)
     - +696.8 (slow, ``core_rst_n``)
     - +20.2 (fast)
   * - register to output
     - +82.6 (slow, ``scan_out[2]``)
     - +57.1 (fast)
     - +5,547 (slow, ``scan_out[40]``)
     - +58.0 (fast)

Slack is in ps, worst over both corners, with the corner and, where it
matters, the instance or port. In the ``func`` sessions no path misses and
the total negative slack is 0. The worst setup path between the levels runs
from ``u_slice2``'s ``ofr_rowhit[10]`` to the scheduler
(``u_sched.sel_bank[8]``), which is also the worst setup path of the top's
sign-off run. The worst hold path of the block is a path along a chain in
the ``reg_clk`` register front end (``u_regs``). The sessions read the whole
sign-off runs of the slice (SIGNOFF PASS) and of the top (SIGNOFF OPEN on the
469 pending M4.W.3 markers of DRC and the pending drain rate goal, timing
passed), both of commit eab19cf.

The ``shift`` sessions of the release run first stopped before they timed
any path, because each session runs its own copy of the check's script and
the script that measures ``scan_en`` was not copied beside it. The copy was
mended in commit bfb2bbc, and ``make checks`` was run again at commit feb54a6
on the same layouts and sign-off runs, which gave the ``shift`` columns. In
``shift`` no path misses either. Its setup slacks are large because the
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
     - 211.6 / 132.1
     - 212.2 / 259.0
     - 210.1 / 162.0
     - 208.3 / 258.5
   * - ``cmt_``
     - in
     - 250
     - 528
     - 219.4 / 189.0
     - 221.1 / 372.3
     - 219.9 / 182.1
     - 217.9 / 286.6
   * - ``lkp_``
     - in
     - 250
     - 528
     - 208.2 / 212.1
     - 213.4 / 151.3
     - 206.1 / 161.1
     - 211.5 / 156.3
   * - ``rst_n``
     - in
     - 250
     - 528
     - 159.7 / 464.1
     - 160.5 / 366.6
     - 159.6 / 470.1
     - 160.4 / 378.4
   * - ``scan_``
     - in
     - 250
     - 528
     - 195.6 / 57.5
     - 203.1 / 98.2
     - 198.7 / 41.9
     - 194.6 / 43.2
   * - ``sel_``
     - in
     - 250
     - 528
     - 210.2 / 155.7
     - 218.4 / 351.0
     - 216.0 / 176.0
     - 211.6 / 214.2
   * - ``wr_``
     - in
     - 250
     - 528
     - 212.1 / 69.1
     - 226.7 / 77.0
     - 212.0 / 58.9
     - 218.1 / 67.3
   * - ``drn_``
     - out
     - 250
     - 528
     - 182.0 / 73.1
     - 181.3 / 115.9
     - 181.2 / 61.7
     - 176.6 / 115.7
   * - ``fwd_``
     - out
     - 250
     - 528
     - 188.3 / 139.0
     - 188.1 / 32.7
     - 190.0 / 126.9
     - 183.6 / 37.8
   * - ``ofr_``
     - out
     - 250
     - 528
     - 184.0 / 21.8
     - 183.7 / 24.6
     - 188.8 / 15.5
     - 184.4 / 28.7
   * - ``prep_``
     - out
     - 250
     - 528
     - 177.7 / 30.9
     - 175.4 / 24.9
     - 175.3 / 29.1
     - 180.0 / 27.4
   * - ``scan_``
     - out
     - 250
     - 528
     - 167.0 / 82.6
     - 167.3 / 170.8
     - 170.1 / 106.0
     - 169.0 / 112.8
   * - ``sts_``
     - out
     - 250
     - 528
     - 189.2 / 210.6
     - 191.1 / 150.8
     - 190.4 / 147.7
     - 190.6 / 168.5

Each cell gives the worst slice share and the worst setup slack in ps at the
slow corner, from the flat ``func`` session. Every share is within the
250 ps, the largest being 226.7 ps on ``wr_`` in ``u_slice1``, and at the
fast corner none exceeds 113.5 ps. ``scan_en`` is constant in ``func`` and is
not in the table. The shares of one group differ by up to 15 ps between the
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
views read +8.2 ps of hold at the slice and +7.6 ps at the top at the fast
corner with no driver, and the read-back meets every input group with no
driver, the least being +9.9 ps on the slice's ``rst_n`` (``make handoff`` on
the layouts of run 031-release-1.1, at commit 5d01734). With a minimum delay
of 0 the slice's ``wr_`` inputs read -1.8 ps (run 028-input-hold). The
Liberty views do not depend on the input delays.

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

Not analysed
~~~~~~~~~~~~

Neither crosstalk nor electromigration has been analysed, and no sign-off
check covers them. Crosstalk matters most on the 512-bit data buses, which
run side by side across the spine and through the 11.87 um channels between
the slice rows. The layout gives these nets no rule of their own. They are
routed on M2 to M7 like any signal, with no wider spacing and no shields,
and their only repeaters are the buffers that the flow's timing and slew
repair inserted.

Sign-off's extraction holds coupling capacitance, so the coupling share of
each bus net (coupling over total capacitance) can be read from it.
``make bus-coupling`` gives it for every net on a slice's ``wr_data`` or
``fwd_data`` pins and on the ``wr_data`` and ``lkp_data`` ports. On the
layout of run 031-release-1.1 it reads:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Worst share
     - Mean share
     - Route segments by layer
   * - ``wr_data``
     - 2,560
     - 83.9%
     - 47.6%
     - M1 4%, M2 18%, M3 21%, M4 21%, M5 22%, M6 12%, M7 3%
   * - ``fwd_data``
     - 2,048
     - 80.3%
     - 37.5%
     - M1 6%, M2 18%, M3 24%, M4 25%, M5 20%, M6 6%, M7 1%
   * - ``lkp_data``
     - 512
     - 59.4%
     - 7.5%
     - M1 9%, M2 17%, M3 17%, M4 25%, M5 16%, M6 9%, M7 7%

The three nets with the highest share are ``wr_data`` nets from a repair
buffer of the top to a slice pin. Every path through such a net starts at the
``u_ingress`` register of its bit and ends at the pin, so the pin's slack is
the net's. The slacks below are those of sign-off's timing run of the top in
``func`` (``build/so_wdb_top_full/timing/func``), at the slow corner for
setup and at the fast corner for hold, in run 031-release-1.1. None of them
includes a delay from coupling.

.. list-table::
   :header-rows: 1

   * - Net
     - Slice pin
     - Share
     - Coupling of total capacitance
     - Setup slack, slow
     - Hold slack, fast
   * - ``net28569``
     - ``u_slice3/wr_data[101]``
     - 83.9%
     - 7.3 of 8.7 fF
     - +153.8 ps
     - +221.0 ps
   * - ``net28010``
     - ``u_slice3/wr_data[180]``
     - 83.5%
     - 7.1 of 8.5 fF
     - +174.8 ps
     - +211.1 ps
   * - ``net10928``
     - ``u_slice1/wr_data[240]``
     - 82.6%
     - 9.5 of 11.5 fF
     - +277.1 ps
     - +170.3 ps

A share above one half means that a net's neighbours can move its delay by
more than its ground load does, so you should run a noise and crosstalk
delay analysis on these buses before tape-out. The extraction is one set of
parasitics for all three corners, and the share was read at the slow one.
Electromigration of the signal wires and of the power straps was not
checked, although the power grid carries 487 mA on each rail.
