Flathead-WDB interface
======================

Flathead-WDB (module ``wdb_top``) holds full-line writes for one DDR5-4800
x32 subchannel with two ranks and drains them to DRAM through the channel's
command arbiter and the DFI write data path. This document gives what you see
at the ports and registers of ``wdb_top``, with enough detail to verify the
block from it. Cycle numbers count ``core_clk`` rising edges. A transfer "in
cycle *n*" is one whose valid and ready are both high at the edge that ends
cycle *n*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.2 GHz (0.833 ns), half the DRAM clock.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``reg_clk``
     - in
     - Register port clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous assertion.

Both clocks must run while either reset is asserted. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``reg_clk`` cycles (at the nominal clocks, 64 cycles)
     - synchronizer, reset pipeline to the slices, the register front end's withdrawn request reaching the core
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - synchronizer, the register handshake in both directions

A core reset alone drops every buffered write, every command in flight and
the DFI data of every WR that has not finished on DFI. It returns every
register to its reset value and marks every bank's state unknown, so the
block sends PRE to a bank before its first ACT there. The block does not see
the commands that ``mon_`` reports while it is in reset, which lasts a few
cycles past the rise of ``core_rst_n``. It therefore counts every rule of
the command port from its last reset cycle, as if every command had been
issued to every bank in that cycle. Its first PRE to a bank comes at least
TRAS and WLAT + 4 + TWR after that cycle, its first ACT to a rank at least
TRFC and TFAW after it, and its first WR to a rank at least TRFC after it,
so that its commands are legal against every command reported on ``mon_``,
also those reported during the reset. From the third ``core_clk`` edge at
which ``core_rst_n`` is low until the reset ends, ``wr_ready``,
``lkp_ready``, ``cmd_valid``, ``lkp_hit_valid``, ``lkp_data_valid`` and
``dfi_wrdata_en_p0``/``_p1`` are low. A command presented in the first two
cycles of a core reset may still be accepted. A WR accepted then loses its
DFI data, as does every WR that has not finished on DFI, and reaches DRAM
without it. ``lkp_ready`` rises at most 8 cycles after ``core_rst_n`` rises,
and so does ``wr_ready``, because ``CTRL.ENABLE`` resets to 1.

A register port reset alone clears the ``reg_clk`` front end and leaves the
registers and all traffic unchanged. ``csr_ack`` is low from the third
rising ``reg_clk`` edge at which ``reg_rst_n`` is low until the reset ends.

A register reset interrupts a register access. An access whose ``csr_ack``
has not risen when ``reg_rst_n`` is asserted may or may not have taken
effect.

A core reset alone does not lose a register access. The front end takes
``core_rst_n`` through its own synchronizer in ``reg_clk``, which clears at
once and releases on the second rising ``reg_clk`` edge after
``core_rst_n`` rises (the third if its first sample resolves low). Once
``core_rst_n`` falls, no ``csr_ack`` rises for a pending access, one whose
``csr_ack`` has not risen, until the core has left reset and performed that
access once, on the reset register values. At the nominal clocks its
``csr_ack`` then rises at the sixth rising ``reg_clk`` edge after
``core_rst_n`` rises (the seventh if the synchronizer's first sample
resolves low), 25 to 35 ns after the rise. A ``csr_ack`` that is already
high is held until ``csr_req`` falls. A ``csr_req`` that rises during a core
reset is taken only once the synchronizer has released.

An access whose ``csr_req`` rises in the first ``reg_clk`` cycle after
either reset ends is performed exactly once and acknowledged.

Write port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``wr_valid``
     - 1
     - in
     - A write is offered.
   * - ``wr_ready``
     - 1
     - out
     - The block can take the write.
   * - ``wr_addr``
     - 32
     - in
     - Decoded line address (see Address).
   * - ``wr_data``
     - 512
     - in
     - The whole 64-byte line. Byte *k* is ``wr_data[8k+7:8k]``.

The port follows valid/ready rules. While ``wr_valid`` is high and
``wr_ready`` low, the source holds address and data. The block takes at most
one write a cycle. ``wr_ready`` is low during core reset, while ``CTRL.ENABLE``
is 0, and in cycles where some slice could not take the writes in flight. In
every other cycle it is high.

A write to an address that is already buffered and not yet locked for drain
replaces the buffered line (coalescing). A write to an address whose line is
locked for drain is buffered as a new line, and the locked one is then
written to DRAM or dropped, never both after the new one.

Lookup port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``lkp_valid``
     - 1
     - in
     - A read lookup is offered.
   * - ``lkp_ready``
     - 1
     - out
     - The block can take the lookup.
   * - ``lkp_addr``
     - 32
     - in
     - Decoded line address.
   * - ``lkp_hit_valid``
     - 1
     - out
     - The answer of a lookup is on ``lkp_hit``.
   * - ``lkp_hit``
     - 1
     - out
     - 1: the line is buffered; its data follows.
   * - ``lkp_data_valid``
     - 1
     - out
     - Forwarded data is on ``lkp_data``.
   * - ``lkp_data``
     - 512
     - out
     - The buffered line.

A lookup taken in cycle *c* is answered with ``lkp_hit_valid`` high in cycle
*c*\ +5 exactly. If ``lkp_hit`` is 1, ``lkp_data_valid`` is high in cycle
*c*\ +7 exactly, with the line. Answers never wait on each other, so a
lookup can be taken in every cycle. ``lkp_ready`` is low during core reset.
Otherwise it is high, except for single cycles (never two in a row) in
which the block frees its data read port for a waiting drain fill.

A lookup sees every write taken in an earlier cycle and no write taken in
the same or a later cycle. It hits, and returns the latest such write's
data, while that line is buffered. A line stops being buffered when the WR
that carries its latest data is accepted on the command port. For a lookup
in cycles *t*\ -2 to *t*\ +3 around that acceptance in cycle *t*, the
answer is free: a hit returns the same data, or the lookup misses. From
*t*\ +4 on it misses, until a newer write to the address arrives. A lookup
to an address that no write since the last core reset has used misses.

Address
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - column, the line within the row (DRAM column bits 9:4)
   * - 23:6
     - row
   * - 25:24
     - bank
   * - 28:26
     - bank group
   * - 29
     - rank
   * - 31:30
     - not used, driven low by the fabric; the block ignores them

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cmd_valid``
     - 1
     - out
     - A command is presented.
   * - ``cmd_ready``
     - 1
     - in
     - The arbiter issues the presented command in this cycle.
   * - ``cmd_type``
     - 2
     - out
     - 0: ACT, 1: WR, 2: PRE (single bank). 3 is never sent.
   * - ``cmd_rank``
     - 1
     - out
     - Rank.
   * - ``cmd_bg``
     - 3
     - out
     - Bank group.
   * - ``cmd_bank``
     - 2
     - out
     - Bank.
   * - ``cmd_row``
     - 18
     - out
     - Row, for ACT. Don't care for WR and PRE.
   * - ``cmd_col``
     - 6
     - out
     - Line within the row, for WR. Don't care for ACT and PRE.

The port follows valid/ready rules with one exception. While ``cmd_valid``
is high and ``cmd_ready`` low, the block holds the command, unless it is
voided. Another source's command reported on ``mon_`` in cycle *m* voids
the block's presented and prepared commands as follows:

- A single-bank command (ACT, PRE, RD or WR of another source) voids every
  block command to that bank.
- A rank-wide command (PREA or REF) voids every block command to that rank.

The arbiter accepts no block command to that bank, or to that rank, in
cycles *m* to *m*\ +2. The block withdraws a presented command to it by
cycle *m*\ +2 at the latest, whenever it was presented, and cancels every
WR to it that is requested or prepared, so that from cycle *m*\ +3 on it
presents only commands chosen after it has seen the report. A voided WR's
line stays buffered and is drained later.

The block presents a command only when it is legal by the rules below, on
the programmed timing registers, against every command that it has issued
and every command reported on ``mon_`` up to cycle *x*\ -2, where *x* is
the cycle of presentation. The arbiter makes the final check against every
command, so it may hold ``cmd_ready`` low.

.. list-table::
   :header-rows: 1

   * - Command
     - The bank or rank must
   * - ACT
     - be closed, that is, have had PRE, PREA or REF since its last ACT;
       at least TRP after the bank's PRE or the rank's PREA; at least TRFC after the rank's REF; at least TRRD_S
       after any ACT of the rank and TRRD_L after an ACT in the same bank
       group; at most four ACTs of a rank in any TFAW cycles
   * - WR
     - be open, and at least TRCD after its ACT; at least TCCD_S after any
       WR of the rank; at least TCCD_L_WR after a WR to the same rank and
       bank group; at least RANK_GAP after a WR to the other rank
   * - PRE
     - at least TRAS after the bank's last ACT; at least WLAT + 4 + TWR
       after the bank's last WR (a PRE to a closed bank is legal)

The block sends no PRE to a bank for which it has a WR requested,
prepared or presented. Each WR writes the row that was open in its bank when it was
accepted, and that row is the row of the line's address.

Other sources' ACTs to one rank do not move the block's commands to the
other rank, because TRRD_S, TRRD_L and TFAW count within a rank. The only
exception is the cycle in which the arbiter reports another source's
command, in which it accepts no block command.

Monitor port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``mon_valid``
     - 1
     - in
     - The arbiter issued another source's command in this cycle.
   * - ``mon_type``
     - 3
     - in
     - 0: ACT, 1: WR, 2: PRE, 3: RD, 4: PREA, 5: REF.
   * - ``mon_rank``
     - 1
     - in
     - Rank.
   * - ``mon_bg``
     - 3
     - in
     - Bank group (ACT, WR, PRE, RD).
   * - ``mon_bank``
     - 2
     - in
     - Bank (ACT, WR, PRE, RD).
   * - ``mon_row``
     - 18
     - in
     - Row (ACT).

``mon_`` reports every command that the arbiter issues for other sources, in
the cycle in which it issues it. The arbiter issues at most one command a
cycle, so ``mon_valid`` is never high in a cycle in which the block's
command is accepted. Before a REF, the arbiter closes every bank of the
rank by PREA or PRE. The block tracks the open row of all 64 banks and the
timing of the ranks from its own accepted commands and these reports.

DFI write data
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``dfi_wrdata_en_p0``, ``dfi_wrdata_en_p1``
     - 1 each
     - out
     - Write data is valid on the phase.
   * - ``dfi_wrdata_p0``, ``dfi_wrdata_p1``
     - 64 each
     - out
     - Write data of phase 0 and phase 1.
   * - ``dfi_wrdata_mask_p0``, ``dfi_wrdata_mask_p1``
     - 8 each
     - out
     - Write data mask, always 0 (lines are full).
   * - ``dfi_wrdata_cs_p0``, ``dfi_wrdata_cs_p1``
     - 2 each
     - out
     - Rank select, active low: bit *r* is 0 for rank *r* while the phase
       carries data, and both bits are 1 otherwise.

A WR accepted in cycle *t* has its line on DFI in cycles *t*\ +WLAT to
*t*\ +WLAT+3. Both phases' enables are high in those four cycles. In beat
*k* (cycle *t*\ +WLAT+\ *k*), phase 0 carries line bits 128\ *k*\ +63 to
128\ *k* and phase 1 carries bits 128\ *k*\ +127 to 128\ *k*\ +64. The
mask ports are tied low and are listed as constant outputs with that reason.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``csr_req``
     - 1
     - in
     - Access request, ``reg_clk`` domain.
   * - ``csr_we``
     - 1
     - in
     - 1: write, 0: read.
   * - ``csr_addr``
     - 8
     - in
     - Byte address of a 32-bit register; bits 1:0 are ignored.
   * - ``csr_wdata``
     - 32
     - in
     - Write data.
   * - ``csr_ack``
     - 1
     - out
     - Access done.
   * - ``csr_rdata``
     - 32
     - out
     - Read data, valid while ``csr_ack`` is high.

The handshake has four phases. The host raises ``csr_req`` with
``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until
``csr_ack`` rises. The block performs the access in the core domain and
raises ``csr_ack`` with ``csr_rdata``. The host then lowers ``csr_req``, and
the block lowers ``csr_ack``. The host raises the next request only after
``csr_ack`` has fallen. A write takes effect in the core domain before
``csr_ack`` rises. A read of an unused address returns 0, and a write to it
does nothing.

Registers
---------

Times are in ``core_clk`` cycles. The reset values are those of
DDR5-4800 (tCK 0.416 ns) rounded up to whole core cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Access
     - Reset
   * - 0x00
     - CTRL
     - 0
     - ENABLE: take writes
     - RW
     - 1
   * -
     -
     - 1
     - FLUSH: drain the buffer to empty; reads 1 until the buffer is empty
     - RW, write 1 to set
     - 0
   * - 0x04
     - WMARK
     - 6:0
     - HIGH: drain mode starts when a slice holds this many lines
     - RW
     - 48
   * -
     -
     - 14:8
     - LOW: drain mode ends when every slice holds this many or fewer
     - RW
     - 16
   * - 0x08
     - TACT
     - 7:0
     - TRCD
     - RW
     - 20
   * -
     -
     - 15:8
     - TRP
     - RW
     - 20
   * -
     -
     - 23:16
     - TRAS
     - RW
     - 39
   * -
     -
     - 31:24
     - TWR
     - RW
     - 36
   * - 0x0C
     - TCCD
     - 7:0
     - TCCD_S
     - RW
     - 4
   * -
     -
     - 15:8
     - TCCD_L_WR
     - RW
     - 24
   * -
     -
     - 23:16
     - TRRD_S
     - RW
     - 4
   * -
     -
     - 31:24
     - TRRD_L
     - RW
     - 6
   * - 0x10
     - TRANK
     - 7:0
     - TFAW
     - RW
     - 16
   * -
     -
     - 15:8
     - RANK_GAP: least spacing of WRs to different ranks
     - RW
     - 8
   * -
     -
     - 23:16
     - RANK_RUN: WRs to one rank before the block may switch to the other, if that has work (0: 255, see "Drain behaviour")
     - RW
     - 32
   * -
     -
     - 31:24
     - WLAT: cycles from WR acceptance to the first DFI beat
     - RW
     - 19
   * - 0x14
     - TRFC
     - 9:0
     - TRFC
     - RW
     - 354
   * - 0x18
     - IDLE
     - 15:0
     - IDLE_CYCLES: cycles without a taken write before the buffer is drained to empty
     - RW
     - 1024
   * - 0x1C
     - OCC
     - 31:0
     - lines held by slice *s* in bits 8\ *s*\ +7 to 8\ *s*
     - RO
     - 0
   * - 0x20
     - STATUS
     - 0
     - DRAIN: drain mode
     - RO
     - 0
   * -
     -
     - 1
     - EMPTY: no line is buffered and no WR is in flight
     - RO
     - 1

Bits outside the fields read 0, and writes to them are ignored. Values are
clamped where they are used, and read back as written. The block uses:

- HIGH as at most 56, eight less than the 64 lines that a slice holds
- LOW as at most HIGH - 1, with HIGH as used
- LOW as 0 when HIGH is 0, which keeps drain mode on
- TCCD_S and RANK_GAP as at least 4
- WLAT as 12 to 28
- a RANK_RUN of 0 as 255, the longest run that the field can express
- a 0 in any other field of TACT, TCCD, TRANK and TRFC, or in IDLE_CYCLES,
  as 1

ENABLE and FLUSH are used as written.

OCC counts a write taken in cycle *c* from cycle *c* + 4, and a line whose
WR is accepted in cycle *t* up to cycle *t* + 4.

STATUS.EMPTY falls in the second cycle after a write is taken, and it is 0
while a line is buffered or a DFI beat is still to come. If the last DFI
beat of the last line is in cycle *L*, EMPTY is 1 by cycle
*L* + max(2, 25 - WLAT) at the latest, with WLAT as used: 13 cycles after
the beat at WLAT 12, 6 at the reset value, and 2 from WLAT 23 on. The late
rise at small WLAT comes from the delay line that times each WR's data,
which runs its full length whatever WLAT is. Note that after a core reset
EMPTY reads 0 in the two cycles before ``lkp_ready`` rises, although
nothing is buffered.

A read returns the value that the register holds in the ``core_clk`` cycle
that ends at the third rising ``core_clk`` edge after the second rising
``reg_clk`` edge at which ``csr_req`` is high, when the previous access has
finished. After a register reset, only rising ``reg_clk`` edges from the
fourth after ``reg_rst_n`` rises count (the fifth if the synchronizer's
first sample resolves low). After a core reset, at the nominal clocks, they
count from the second after ``core_rst_n`` rises (the third if the front
end's synchronizer of ``core_rst_n`` first samples low).

Drain behaviour
---------------

Drain mode starts when the fullest slice holds HIGH lines and ends when
every slice holds LOW or fewer. A WR that is presented when drain mode ends
is still issued, so the fullest slice can end with LOW - 1 lines. The other
slices are drained alongside it and can end with fewer, down to none.
FLUSH, and an idle spell of IDLE_CYCLES cycles without a taken write, hold
drain mode until the buffer is empty.
In drain mode the block keeps WRs prepared in several banks and presents
them so that, while it stays on one rank and enough banks have row hits,
WRs follow each other every TCCD_S cycles (one line every 4 cycles at the
reset values). It groups WRs by rank. It stays on one rank while that rank
can fill the next slot, and switches when it cannot and the other can, or
after RANK_RUN WRs while the other has work. Past RANK_RUN, a run goes on
until the other rank has two WRs prepared, for 16 cycles at most. WRs to
one bank are issued in the order in which the block prepared them, and two
writes to one address reach DRAM in the order in which they were taken.
After a flush or an idle drain, every buffered line has been written to
DRAM.

An idle drain runs at a fixed pace when every buffered line hits the open
row of its bank, all in one rank and at most two in a slice, each of those
banks was opened 40 or more cycles before the lines were written, and the
arbiter takes every command in the cycle in which it is presented. The
first WR is then presented IDLE_CYCLES + 15 cycles after the cycle in which
the last write was taken. With lines in more than one slice, each further
WR follows in the first cycle that TCCD_S and TCCD_L_WR allow for a line
that is still waiting, except that a slice's second line can wait until 13
cycles after the slice's first WR. With lines in one slice only, its second
WR follows within 13 cycles of the first.

A WR that the arbiter holds does not hold up the WRs of its rank. While it
waits, the block goes on preparing WRs of that rank, in the held WR's own
slice too, where a prepared WR of the other rank gives up its place to them.
Take lines of the same rank in other bank groups, past TCCD_L_WR, that hit
the open rows of their banks, opened 40 or more cycles before the lines
were written, and written 40 or more cycles before the held WR is accepted.
If no WR of the other rank can become legal in that time (RANK_GAP has not
passed since the held WR was presented), a WR of one of these lines is
presented TCCD_S cycles after the held WR is accepted.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable; also the test enable of every clock gate. 0 in functional mode.
   * - ``scan_in``
     - 41
     - in
     - Chain inputs: bits 8\ *s* to 8\ *s*\ +7 feed slice *s*, bits 32 to 39 the top's ``core_clk`` chains, bit 40 its ``reg_clk`` chain.
   * - ``scan_out``
     - 41
     - out
     - Chain outputs, numbered as ``scan_in``.

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored.
