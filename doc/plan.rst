Flathead-WDB specification
==========================

Flathead-WDB buffers full-line writes for one DDR5-4800 x32 subchannel with
two ranks and drains them to DRAM in bank-group order. It runs on
``core_clk`` at 1.2 GHz, half the DRAM clock. It takes one 64-byte write and
one read lookup a cycle and drains one line every four cycles, which fills
the 128-bit DFI write data path (19.2 GB/s). The block is built on ASAP7 as
the top level ``wdb_top`` with four instances of one hardened slice,
``wdb_slice``.

What you see at the ports and registers is fixed in "Flathead-WDB interface",
and the contract between the top and the slice in "Slice partition ports".
This document gives the design behind them. Where the two differ, those
documents hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (first-cut)
     - Macros
   * - slice
     - ``wdb_slice``
     - ``u_slice0`` to ``u_slice3``
     - 68,000 each
     - 8 x ``fakeregfile_64x64``
   * - top
     - ``wdb_top``
     - one
     - 32,000 of its own
     - 4 x ``fakeregfile_32x46``

The four slices are written out as four instances, not a generate loop, so
that their names stay plain. The sign-off configuration of each level is in
``signoff/``, with the limits of this specification in
``signoff/wdb_slice.limits.toml`` and ``signoff/wdb_top.limits.toml``.

Function
--------

A write arrives on the north fabric port with a 512-bit line and a decoded
32-bit address. The top steers it to the slice that owns its bank group.
The slice compares its address with all its entries. A match on a buffered line
that is not yet locked for drain overwrites that line (coalescing).
Otherwise the write takes a free entry.

A read lookup also arrives on the north edge and is compared with
the entries of its slice in the same way. The top reports hit or miss five
cycles after the lookup and returns the line two cycles later.

When a slice fills to the high watermark, the scheduler in the top enters
drain mode. It tracks the open row and the timing of all 64 banks, asks the
slices to prepare WRs to banks whose row is open, and presents ACT, WR and
PRE commands to the channel's command arbiter. When the arbiter accepts a
WR, the slice streams the line to the top in four 128-bit beats. The line
waits out the write latency in the staging FIFO and leaves on DFI.

A request/acknowledge port on ``reg_clk`` sets the watermarks and the DDR5
timing parameters and reads back status.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - slice
     - ``wdb_slice_cam``
     - address CAM with a write and a lookup compare port, row-hit bits
       updated by bank events
   * - slice
     - ``wdb_slice_ctrl``
     - entry states, free list, write pipeline, one-cycle allocate loop,
       prepare requests
   * - slice
     - ``wdb_slice_age``
     - age matrix, oldest row hit and oldest VALID entry of each of the 16
       banks
   * - slice
     - ``wdb_slice_data``
     - eight entry macros, read port arbitration, drain buffer of two lines,
       128-bit drain stream
   * - top
     - ``wdb_ingress``
     - port flops, steering, write and lookup broadcast, forward combine,
       responses, ``wr_ready``, ``lkp_ready``
   * - top
     - ``wdb_sched``
     - drain mode, WR places, bank-group rotation, rank grouping, command
       choice, ``cmd_`` port
   * - top
     - ``wdb_banks``
     - open row and timers of the 64 banks, tFAW and refresh windows of the
       ranks, ``mon_`` input, bank events
   * - top
     - ``wdb_staging``
     - staging FIFO on the four 32x46 macros, DFI sequencer
   * - top
     - ``wdb_regs``
     - register front end in ``reg_clk``, crossing, registers in
       ``core_clk``
   * - top
     - ``wdb_clkrst``
     - reset synchronizers and reset pipeline, one clock gate for each slice
   * - both
     - ``wdb_rf64x64``, ``wdb_rf32x46``, ``wdb_icg``, ``wdb_sync``
     - wrappers of the macros, the clock gate and the synchronizer

Address map
-----------

The fields of the 32-bit line address are listed in "Flathead-WDB
interface", section "Address". Bank group bits 2:1 (address bits 28:27)
select the slice, so slice *s* owns bank groups 2\ *s* and 2\ *s*\ +1 of both
ranks. A slice keeps the other 28 bits as its slice address, and inside a
slice a bank is ``{rank, bank group bit 0, bank}``. The block has 64 banks
and each slice has 16.

The register map has nine 32-bit registers from 0x00 to 0x20.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Used by
   * - 0x00
     - CTRL (ENABLE, FLUSH)
     - ``wdb_ingress`` for ``wr_ready``, ``wdb_sched`` for the flush
   * - 0x04
     - WMARK (HIGH, LOW)
     - ``wdb_sched``, drain mode
   * - 0x08
     - TACT (TRCD, TRP, TRAS, TWR)
     - ``wdb_banks``
   * - 0x0C
     - TCCD (TCCD_S, TCCD_L_WR, TRRD_S, TRRD_L)
     - ``wdb_banks``
   * - 0x10
     - TRANK (TFAW, RANK_GAP, RANK_RUN, WLAT)
     - ``wdb_banks``, ``wdb_sched``, ``wdb_staging``
   * - 0x14
     - TRFC
     - ``wdb_banks``
   * - 0x18
     - IDLE (IDLE_CYCLES)
     - ``wdb_sched``, idle drain
   * - 0x1C
     - OCC, read only
     - ``sts_count`` of the four slices as the top last saw them
   * - 0x20
     - STATUS (DRAIN, EMPTY), read only
     - ``wdb_sched``

The fields, their access and their reset values are in "Flathead-WDB
interface", section "Registers". The timing reset values are derived below
in "DDR5 timing defaults". WMARK resets to HIGH 48 and LOW 16, which is
ENTRIES - 16 and a quarter of ENTRIES at the planned size. IDLE resets to
1024 cycles (0.85 us), long enough that a pause inside a burst does not
start an idle drain. A register write takes effect in the core domain before
``csr_ack`` rises, and the bank timers compare against the values in force
at each check.

Ports
-----

Every top port belongs to one group, because the limits match ports by these
prefixes. The exact tables are in "Flathead-WDB interface".

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Signals
     - Pins
     - Budget
   * - north
     - ``wr_``
     - valid, ready, 32-bit address, 512-bit line
     - 546
     - 375 ps in and out
   * - north
     - ``lkp_``
     - valid, ready, address, hit valid, hit, data valid, 512-bit data
     - 549
     - 375 ps in and out
   * - south
     - ``cmd_``
     - valid, ready, type, rank, bank group, bank, row, column
     - 34
     - 300 ps in, 330 ps out
   * - south
     - ``mon_``
     - valid, type, rank, bank group, bank, row
     - 28
     - 300 ps in
   * - south
     - ``dfi_``
     - enable, 64 data bits, 8 mask bits, 2 rank selects, for each of two
       phases
     - 150
     - 330 ps out
   * - south
     - ``core_clk``
     - core clock
     - 1
     -
   * - west
     - ``csr_``
     - request, write enable, 8-bit address, 32-bit write and read data,
       acknowledge
     - 75
     - 2.5 ns in and out, ``reg_clk``
   * - west
     - ``scan_``
     - ``scan_en``, 41 chain inputs, 41 chain outputs
     - 83
     - 40% of the shift period
   * - west
     - clocks and resets
     - ``reg_clk``, ``reg_rst_n``, ``core_rst_n``
     - 3
     -

The slice ports are grouped as ``wr_``, ``lkp_``, ``fwd_``, ``bev_``,
``ofr_``, ``sel_``, ``prep_``, ``cmt_``, ``drn_``, ``sts_`` and ``scan_``,
with ``core_clk`` and ``rst_n``. Their widths and timing are in "Slice
partition ports". The slice has 619 input and 744 output signal pins, 1,363
in all, all on the edge that faces the spine.

Entry life cycle
----------------

An entry is FREE, VALID or LOCKED, and a LOCKED entry can be superseded. A
VALID entry holds the only current copy of its line. A LOCKED entry is
reserved for a WR that the top has asked for, and its line is in one of the
slice's two drain buffer slots. A superseded LOCKED entry holds an older copy
of a line that a later write has replaced.

The compare set of an address is its VALID entries and its LOCKED entries
that are not superseded. The rules below keep this set at one entry or none,
and both the write compare and the lookup compare use it.

1. A write whose address matches a VALID entry overwrites its line and keeps
   its age. A write that matches nothing takes a FREE entry, which becomes
   VALID and the youngest, with its row-hit bit from ``wr_rowhit``.
2. A write whose address matches a LOCKED entry takes a FREE entry and marks
   the LOCKED one superseded at the same edge.
3. A lookup hits on the entry in the compare set and returns its line.
4. A WR request for a bank locks the bank's oldest VALID entry whose row-hit
   bit is set. The slice answers every request exactly once, in request
   order. The answer either names the locked entry's drain slot, row and
   column, or says that nothing was locked because the bank had no VALID row
   hit. The fill reads the line into the slot no earlier than two edges after
   the lock, so that each write that coalesced before the lock has landed.
   The answer follows the fill.
5. When the arbiter accepts the WR, the entry is freed and the slot streams
   the line to the top. When the WR is withdrawn or cancelled, the entry
   returns to VALID, or is freed if it is superseded. A write compared in
   the same cycle as the withdraw counts, so the entry is freed in that case
   too.
6. A command of another source reported on ``mon_`` voids the block's
   commands as "Voiding" below states. A voided WR is cancelled through
   ``cmt_``, and its line stays buffered.
7. A prepared WR whose bank no longer has the WR's row open is cancelled,
   whatever command closed the row.
8. The block sends no PRE to a bank in which it has a WR requested,
   prepared or presented.
9. WRs to one bank are requested, prepared and presented in one order. WRs
   to different banks may pass each other.
10. A core reset frees all entries and empties both slots.

.. list-table::
   :header-rows: 1

   * - State
     - Event, in the slice
     - Next state
   * - FREE
     - write that matches nothing
     - VALID, youngest
   * - VALID
     - write that matches it
     - VALID, line replaced
   * - VALID
     - WR request for its bank, oldest row hit
     - LOCKED
   * - LOCKED
     - write that matches it
     - LOCKED, superseded (the write takes a new entry)
   * - LOCKED
     - ``cmt_`` accept
     - FREE, slot streams
   * - LOCKED, not superseded
     - ``cmt_`` withdraw or cancel, no write to it in the same cycle
     - VALID
   * - LOCKED, superseded or matched in the same cycle
     - ``cmt_`` withdraw or cancel
     - FREE
   * - any
     - core reset
     - FREE

Rule 8 and rule 7 together close the case in which a PRE of the block
would strand a prepared WR. Rule 8 keeps the block from closing such a row.
Rule 7 covers a row closed by anyone, so the check is made on the bank's
state and not on the command's source. Rule 4 gives the scheduler an answer
for a request that finds no row hit, which releases the WR place that was
waiting for it. The order in rule 9 and the supersede mark in rule 2 keep
two writes to one address in order on DRAM. The older line goes out first
or is dropped, and the newer one is not overtaken.

The slice keeps no open-row table. Each write carries its row-hit state from
the top, and bank events (``bev_``) set and clear the entries' row-hit bits.
An ACT event sets the bit of each entry in its bank whose row is the opened
row and clears the others. A close event (PRE, or PREA or REF for a whole
rank) clears the bits of its banks. An event is applied to the entries and
to a write in S1 at the same edge, so a write and an event cannot miss each
other.

Pipelines
---------

Edges are counted as in "Flathead-WDB interface". A transfer in cycle *c* is
taken by the top's input flops at edge *c*\ +1, and a value registered at
edge *k* is seen at a port in cycle *k*. S1 is the slice's input flop stage.

Write
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - *c*\ +1
     - ingress
     - input flops. The slice is chosen from address bits 28:27.
       ``wr_rowhit`` is looked up in cycle *c*\ +1 in the ingress copy of
       the open rows.
   * - *c*\ +2
     - slice S1
     - write, ``wr_rowhit``, and the bank event of the same edge. The CAM
       compare and the allocate loop run in cycle *c*\ +2.
   * - *c*\ +3
     - slice
     - entry state, CAM address, age row and row-hit bit. Data register.
       ``sts_count`` includes a new entry.
   * - *c*\ +4
     - slice
     - macro row written
   * - *c*\ +4
     - top
     - ``sts_count`` taken into ``wr_ready``, OCC and drain mode

The compare against all entries and the choice of a free entry form one
loop that cannot be pipelined, because the next write's compare must see
this write's entry. A lookup in S1 at *c*\ +3 or later sees the write, so a
lookup taken in cycle *c*\ +1 or later does (the requirement is *c*\ +4).

The ingress keeps a copy of the 64 open rows, written from the same
issued-command register as the bank table, because the bank table sits at
the south end of the spine and ``wr_rowhit`` must be ready beside the north
input flops within one cycle.

``wr_ready`` is registered. It is high in cycle *k*\ +1 when every slice,
counted as its last ``sts_count`` seen by the top plus the writes steered to
it in cycles *k*\ -3 to *k*\ -1, can take two more writes. Those are at most
five writes that the count does not yet include. HIGH is used as at most
ENTRIES - 8, so drain mode has always started before ``wr_ready`` can fall.

Lookup
~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - *c*\ +1
     - ingress
     - input flops, slice chosen
   * - *c*\ +2
     - slice S1
     - lookup. Compare in cycle *c*\ +2.
   * - *c*\ +3
     - slice
     - match vector
   * - *c*\ +4
     - slice
     - macro read of the matching row, ``fwd_hit``
   * - *c*\ +5
     - top
     - ``lkp_hit_valid`` and ``lkp_hit`` output flops, the OR of the four
       ``fwd_hit`` with a stopped slice's masked to 0
   * - *c*\ +5
     - slice
     - ``fwd_data``, all zero on a miss
   * - *c*\ +6
     - top
     - combine flops, the OR of the four ``fwd_data``
   * - *c*\ +7
     - top
     - ``lkp_data_valid`` and ``lkp_data`` output flops

A lookup in the same cycle as a coalescing write to its entry reads the
macro at the edge at which the write lands, and the macro returns the old
line. The wrapper's model states this behaviour. A lookup of an entry that
is being freed reads at *t*\ +5 at the latest (see "Drain"), one edge before
a new write to that entry can land, so it cannot return the line of another
address.

Lookups have priority on the read port of the entry macros, so a lookup does not
wait. A miss leaves the read edge free.

Prepare
~~~~~~~

The top registers a WR request (``sel_``) at edge *q*.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - *q*
     - top
     - ``sel_`` flop. The WR place is REQUESTED.
   * - *q*\ +1
     - slice S1
     - request
   * - *q*\ +3
     - slice
     - oldest VALID row hit of the bank LOCKED, or none found, at the
       earliest
   * - *q*\ +5 to *q*\ +10
     - slice
     - fill: the line is read at the first edge from the lock + 2 on that
       no lookup uses
   * - fill + 1
     - slice
     - drain slot written, ``prep_wr_`` answer flop (*q*\ +6 without a
       wait)
   * - fill + 2
     - top
     - answer taken. The place is PREPARED, or free again if nothing was
       locked.
   * - fill + 3
     - top
     - earliest cycle in which the WR is presented

A request that locks nothing is answered one edge after its lock attempt
(*q*\ +4). The slice serves WR requests one at a time, and a lock can be
later than *q*\ +3 after an earlier request, a withdraw or a bank event to
the bank, as "Slice partition ports" states. An ACT request is answered at
*q*\ +2.

When lookups to one slice are taken in each cycle, a fill could wait for
ever. The top therefore models the lock and fill edges of each slice from
the requests, commits and bank events that it has sent, and it counts each
lookup steered to the slice, hit or miss, as using its read edge. When a
fill has found the read port taken at four edges in a row, for example by
the lookups of cycles *q*\ +1 to *q*\ +4, the top holds ``lkp_ready`` low in
the second cycle after the last of them (*q*\ +6). The read edge four cycles
later (*q*\ +10) is then free in all slices. One such cycle serves all fills
that are waiting then, and ``lkp_ready`` is never low in two cycles in a
row. A fill therefore reads at most five edges after it could first read,
and a WR place turns round from request to acceptance in 14 cycles when the
arbiter accepts at once.

Drain
~~~~~

The arbiter accepts a WR in cycle *t*.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - *t*\ +1
     - top
     - issued-command register
   * - *t*\ +2
     - top
     - ``cmt_`` accept flop. The WR place is freed. The WR and its rank
       enter stage 0 of the delay line that times the DFI data.
   * - *t*\ +3
     - slice S1
     - ``cmt_``
   * - *t*\ +4
     - slice
     - entry FREE
   * - *t*\ +5 to *t*\ +8
     - slice
     - beats 0 to 3 in the ``drn_`` flops, ``drn_last`` with beat 3
   * - *t*\ +6 to *t*\ +9
     - top
     - drain input flops, the OR of the four slices' streams
   * - *t*\ +7 to *t*\ +10
     - top
     - beats written into the staging macros, one word a beat
   * - *t*\ +WLAT-2
     - top
     - the WR reaches stage WLAT-4 of the delay line, which enables the
       read of beat 0
   * - *t*\ +WLAT-1 to *t*\ +WLAT+2
     - top
     - beats 0 to 3 read from the staging macros, which register their read
       data
   * - *t*\ +WLAT to *t*\ +WLAT+3
     - top
     - DFI output flops, ``dfi_wrdata_en_p0`` and ``_p1`` high, rank select
       low for the WR's rank

The streams of two slices do not overlap, because WRs are at least TCCD_S
(at least 4) cycles apart and all streams start at the same edge after
acceptance. The top can therefore OR the four ``drn_`` buses.

Beat 0 is written at *t*\ +7 and read at *t*\ +WLAT-1. A read at the edge
of the write returns the old word, so the read must come at least one edge
later, and WLAT is at least 9 with these stages. The register's range
starts at 12, which leaves three cycles for register stages on the drain
path from the north row, should timing closure need them, without a change
at the ports.

The staging FIFO has 32 words, eight lines. A line holds its words from
*t*\ +7 to *t*\ +WLAT+2, inside the WLAT + 4 cycles from its acceptance to
its last DFI beat, and WRs are at least 4 cycles apart. At WLAT 28 that is
32 cycles, eight lines, so the FIFO cannot fill and the scheduler needs no
credit for it.

The top counts a slot free once it has sent the commit that releases it,
because the slice accepts a WR request at the same edge as that commit.

Bank events
~~~~~~~~~~~

Each command that the arbiter issues, from the block or from another source,
enters the issued-command register one edge after its cycle *k*. The arbiter
issues at most one command a cycle, so the register holds one command.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - *k*\ +1
     - top
     - issued-command register (``mon_`` input flops, or the accepted
       command). Voiding and the legality checks use it at once.
   * - *k*\ +2
     - top
     - bank table, ingress open-row copy, ``bev_`` flop of the slice
   * - *k*\ +3
     - slice S1
     - bank event
   * - *k*\ +4
     - slice
     - row-hit bits of the entries
   * - *k*\ +5
     - slice
     - ``ofr_rowhit``, ``ofr_ready``
   * - *k*\ +6
     - top
     - offers seen by the scheduler

Scheduler
---------

Drain mode
~~~~~~~~~~

Drain mode starts when the fullest slice holds HIGH lines and ends when
every slice holds LOW lines or fewer. The counts are the ``sts_count``
values that the top last saw, which include LOCKED entries. FLUSH holds drain
mode until ``STATUS.EMPTY`` is 1, and then reads 0. An idle spell also holds
drain mode until the buffer is empty. The idle counter counts cycles without
a taken write while the buffer is not empty, restarts at each taken write,
and starts an idle drain when it reaches IDLE_CYCLES. Without the idle drain
a burst below HIGH would leave up to LOW lines in each slice, and no slice
clock could stop.

Outside drain mode the scheduler requests no WR and chooses no new
command, so that lines stay buffered for coalescing and lookups. When drain
mode ends, a presented command stays until it is accepted or voided, as the
valid/ready rules require, and the other WR places are cancelled.

WR places
~~~~~~~~~

The scheduler has eight WR places. A place is REQUESTED from its ``sel_``
until the answer, PREPARED from the answer until acceptance, and PRESENTED
while ``cmd_`` carries it. At most two places are in use in one slice, one
for each drain slot. A place stays in use after a withdraw or cancel until
its ``cmt_`` has been sent, and is free from the next cycle, because the
slice takes a request at the edge of the commit. The bank of a cancelled WR
is guarded for six cycles after its ``cmt_``, so that no PRE and no new
request goes to it before the slice offers the returned line as a row hit
again.

The places are needed because of the prepare latency. A place turns round in
14 cycles or more, and one line every 4 cycles therefore needs at least four
places busy at a time. Consecutive WRs to one bank group of a rank are
TCCD_L_WR (24) cycles apart, so the drain rotates over at least six bank
groups and draws on at least three slices. Each of them must then serve one
WR every 12 cycles, and its two places, at 14 cycles a turn, serve one every
7. Eight places leave room to prepare ahead while earlier WRs wait for their
slot. The drain rate is measured with
lookups hitting in each cycle, which gives the longest fills.

The scheduler requests a WR for a bank whose ``ofr_rowhit`` is 1, when a
place is free and the slice has a free slot. It asks for the rank in use
first, in the rotation order given below, and then for the other rank. In the
last four WRs of a run of RANK_RUN, while the other rank has work, it asks
for the other rank first, so that the other rank's WRs are prepared when the
run ends. A slice gives at most one of its places to the rank that is not
asked for first, so that it always keeps a place for the rank in use. It also
gives at most one place to each bank group of a rank. A second WR of the
group could follow the first only after TCCD_L_WR (24 cycles), while one
place turns round in 14, so the second place would only keep the slice's
other group waiting. When both places of a slice still hold WRs of the other
rank outside those last four WRs, for example after the rank changed because
no WR of the old rank was eligible, a PREPARED one is cancelled and its line
stays buffered. Outside those four WRs a PREPARED WR of the other rank is
also cancelled when the rank in use has a row hit in its slice that finds no
free place, so that it does not hold the place through a whole run while the
slice serves its two bank groups with one place. A request that finds nothing
is answered with nothing locked.

Command choice
~~~~~~~~~~~~~~

In each cycle the scheduler chooses the command for the next cycle. It
treats the presented command as issued, so the choice is legal whether the
arbiter accepts it or not. When ``cmd_ready`` is high the choice is
registered, and otherwise the presented command stays unless it is voided.
The legality rules are in "Flathead-WDB interface", section "Command port".
The checks use the bank table, the issued-command register, and the
presented command. A command reported on ``mon_`` in cycle *m* is therefore
counted for all commands presented from cycle *m*\ +2 on.

A command chosen in cycle *k* is presented in cycle *k*\ +2 at the earliest,
and a WR must follow the last WR presented by TCCD_S cycles. The scheduler
therefore chooses a WR first only from TCCD_S - 2 cycles after the last WR
was presented, and not in the cycle in which the next WR is loaded. In
those cycles the priority is a legal PREPARED WR, then an ACT, then a PRE,
and an ACT or PRE that has waited 8 cycles goes before the WR. In the other
cycles it is an ACT, then a PRE, then a WR, so that ACT and PRE take the
command slots between WRs without delaying the next WR. The ACT or PRE
that is being loaded is left out of the next choice, so that it is not
chosen twice.

Before a WR is presented the tracker checks that its bank is open on the WR's
row and that its rank is not in refresh. An ACT goes to a closed bank that
has a VALID entry, on the row of the bank's oldest VALID entry, which the
slice returns for an ACT request (``sel_act``). The scheduler keeps two ACT
requests or answers at a time. It takes the banks that need an ACT in turn
over the bank groups, one bank of each group before the next bank of any
group, so that a rank whose banks are all closed after a refresh has row hits
in six groups after six ACTs, spaced by TRRD_S rather than TRRD_L. No ACT
request is made for a rank in refresh, and a request that is ready when its
rank enters refresh is dropped. Its ACT could not be issued before TRFC has
passed, and both request machines would otherwise wait on such ACTs through
the refresh while the other rank, which drains alone, needs ACTs for its next
rows.

A PRE goes to an open bank that has a VALID entry and no VALID row hit, or to
an UNKNOWN bank that has a VALID entry. It is sent only when no WR of the
block to that bank is requested, prepared or presented (rule 8).

Bank-group rotation
~~~~~~~~~~~~~~~~~~~

Among the legal PREPARED WRs of the rank in use, the scheduler prefers a
bank group other than the last one, round robin from the group after the
last. A group is eligible once TCCD_L_WR has passed since its last WR. When
no other group is eligible, the last group is used again once its TCCD_L_WR
has passed, so a drain whose lines all sit in one bank group still ends. WRs
can then follow each other every TCCD_S cycles while six or more groups have
row hits.

The round robin first looks only at the groups of the fullest slices, by
the ``sts_count`` values that the top last saw, and then at all groups. The
room of the fullest slice holds ``wr_ready``, so a WR from it lets writes
in. While the other rank is in refresh, half of those writes refill the row
hits of the rank that drains alone, which would otherwise run short of bank
groups.

Rank grouping
~~~~~~~~~~~~~

The scheduler stays on one rank while that rank can fill the next TCCD_S slot
with a legal PREPARED WR. It switches when the rank cannot and the other rank
can, and after RANK_RUN WRs in a row to one rank while the other has work. A
switch costs RANK_GAP cycles.

The other rank has work when it has row hits or WR places in four bank
groups, or has had them in fewer groups for 24 cycles. A rank that leaves
refresh opens its banks one ACT at a time (TRRD_S and TFAW allow one every
four cycles), and a run started on its first row hit would stall on
TCCD_L_WR after one or two WRs. Past RANK_RUN, the run goes on until the
other rank has two PREPARED WRs, or for 16 cycles at most, so that the new
run starts with WRs in hand. While both ranks have work and RANK_RUN is 5 or
more, these conditions mostly hold by the time a run reaches RANK_RUN. In
the testbench's workload most runs are then RANK_RUN WRs long and about one
in ten is one WR longer. With RANK_RUN 2 to 4 the other rank's WRs are not
prepared that early, and most runs are 5 WRs, the longest 6.

Voiding
~~~~~~~

Another source's command reported on ``mon_`` in cycle *m* voids block
commands as follows:

- a single-bank command (ACT, PRE, RD or WR) voids all block commands to
  that bank, and
- a rank-wide command (PREA or REF) voids all block commands to that rank.

Voiding applies to the presented command, to PREPARED and REQUESTED WR
places, and to ACT requests. The voiding logic runs in cycle *m*\ +1 from the
issued-command register, so a voided presented command is withdrawn in cycle
*m*\ +2 at the latest. Withdrawal is mandatory. A voided PREPARED place is
cancelled through ``cmt_``, and a voided REQUESTED place is cancelled when
its answer arrives, or simply freed if the answer locked nothing.
Cancellations go out one a cycle. A voided WR's line stays buffered and is
drained later. The arbiter never accepts a voided command from cycle *m* on,
because a WR carries no row and the arbiter could not tell that it now
writes the wrong row.

After a core reset
~~~~~~~~~~~~~~~~~~

After a core reset all banks are UNKNOWN. A bank leaves UNKNOWN when the
block or another source closes it (PRE, PREA, REF) or opens it (ACT). A RD
or WR of another source to an UNKNOWN bank leaves it UNKNOWN. The block sends
PRE to an UNKNOWN bank before its first ACT there, and the timers of a bank
start from the commands seen since the reset. The arbiter makes the final
timing check.

DDR5 timing defaults
--------------------

The reset values of the timing registers are the DDR5-4800 figures (speed
bin 4800B, tCK 0.416 ns, that is 1/2.4 GHz) converted to core cycles of
0.8333 ns, two tCK, and rounded up.

.. list-table::
   :header-rows: 1

   * - Register
     - DDR5-4800 figure
     - Core cycles
     - Reset value
   * - TRCD
     - 16.25 ns (39 tCK)
     - 19.5
     - 20
   * - TRP
     - 16.25 ns (39 tCK)
     - 19.5
     - 20
   * - TRAS
     - 32 ns
     - 38.4
     - 39
   * - TWR
     - 30 ns
     - 36.0
     - 36
   * - TCCD_S
     - 8 tCK
     - 4.0
     - 4
   * - TCCD_L_WR
     - 20 ns (48 tCK)
     - 24.0
     - 24
   * - TRRD_S
     - 8 tCK
     - 4.0
     - 4
   * - TRRD_L
     - 5 ns, more than 8 tCK
     - 6.0
     - 6
   * - TFAW
     - 32 tCK (13.33 ns, 1 KB page)
     - 16.0
     - 16
   * - TRFC
     - tRFC1 of a 16 Gb die, 295 ns
     - 354.0
     - 354
   * - WLAT
     - CWL 38 tCK (CL 40)
     - 19.0
     - 19
   * - RANK_GAP
     - 16 tCK
     - 8.0
     - 8
   * - RANK_RUN
     - 32 WRs
     -
     - 32

RANK_GAP is not a DDR5 parameter. Its default spaces two WRs to different
ranks by two BL16 bursts, which leaves one burst slot for the preamble,
postamble and termination change between the ranks. RANK_RUN bounds the
wait of the other rank at 32 WRs, 128 cycles at full rate. WLAT counts from
acceptance to the first DFI beat, so the chip team sets it from the arbiter's
command latency and the PHY's write latency ("Flathead-WDB integration
notes", section "DFI write data").

Resets
------

The two resets are ``core_rst_n`` and ``reg_rst_n``, both active low. Each is
synchronized in its domain by two non-scan flops that clear at once and
release on the second edge after the input rises. The synchronized reset is
then distributed as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The register front end has a synchronizer of its own
for ``core_rst_n`` in ``reg_clk`` (see "Register access").

Core reset pipeline
~~~~~~~~~~~~~~~~~~~

*b* is the first ``core_clk`` edge at which the synchronizer's first stage
samples ``core_rst_n`` high. If ``core_rst_n`` rises in cycle *r*, *b* is
*r*\ +1, or *r*\ +2 when the first sample resolves low.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - *b*\ +1
     - synchronizer output
   * - *b*\ +2
     - reset pipeline stage 1 in ``wdb_clkrst``. It forces the four slice
       clock gates open.
   * - *b*\ +3
     - stage 2, in the spine beside each slice and each top unit
   * - *b*\ +4
     - top units out of reset. The slice's S1 holds ``rst_n`` high and the
       slice serves requests from this edge.
   * - *b*\ +5
     - the top takes the slices' first ``sts_count`` after reset
   * - *b*\ +6
     - ``wr_ready`` and ``lkp_ready`` high

On release the ready outputs rise in cycle *r*\ +8 at the latest, as the
interface requires. A write taken in that cycle reaches S1 at *b*\ +8. On assertion the synchronizer
clears at once and each stage follows one edge earlier than in the table.
The port outputs listed in "Flathead-WDB interface", section "Clocks and
resets", are low from the third edge after ``core_rst_n`` falls, and all
flops of the block are in reset from the fourth. A write or lookup taken before
that is dropped with the rest. Stage 1 keeps the slice
clock gates open for 16 cycles after its release, so that each slice reports
``sts_empty`` from its logic before its gate may close.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core reset alone
     - All entries are freed and all slots, WR places and commands are
       dropped, with the DFI data of each WR that has not finished on DFI. The
       registers take their reset values and all banks become UNKNOWN.
       The ``reg_clk`` front end sees the reset at once through its own
       synchronizer. It withdraws the request of an unacknowledged access,
       takes no acknowledge until the core has left reset, and then issues
       the access again, which the core performs once on the reset values.
       It holds a ``csr_ack`` that has already risen until ``csr_req``
       falls.
   * - register reset alone
     - The front end returns to idle with ``csr_ack`` low. Registers and
       traffic are unchanged. A ``csr_req`` that is high when the reset ends
       is taken as a new access.
   * - both together
     - Both domains return to their reset state. The front end forgets a
       pending access, and a ``csr_req`` still high afterwards is taken as a
       new access.

Each register write is idempotent and no read has a side effect, so an
access performed again after a reset leaves the same state as one performed
once.

Register access
~~~~~~~~~~~~~~~

The front end turns the four-phase ``csr_`` handshake into an internal
four-phase handshake with the core, on one request level from ``reg_clk`` to
``core_clk`` and one acknowledge level back, each through a two-flop
synchronizer. Address, write data and read data cross as held buses that the
handshake qualifies. The core loads its read data word only at the edge at
which its acknowledge rises, and holds it while the acknowledge is high.
Each crossing is counted as in "Minimum lengths". The rising request takes
a crossing and the core's turn, 4 ``core_clk`` cycles. The acknowledge
rises at the third ``core_clk`` edge after the request, or the fourth if
the first synchronizer flop samples low. A write sets its register's select
flop at the edge of the acknowledge and lands one edge later, while the
acknowledge crosses back. The rising acknowledge takes a crossing and the
front end's turn (4 ``reg_clk`` cycles), and the falling levels take the
same, 4 ``core_clk`` and 4 ``reg_clk`` cycles. A whole internal handshake
is 8 ``reg_clk`` and 8 ``core_clk`` cycles, 46.7 ns at the nominal clocks.

The front end takes ``core_rst_n`` through its own reset synchronizer in
``reg_clk`` (``u_clkrst.u_reg_core_rst_sync``), which clears at once when
``core_rst_n`` falls and releases on the second ``reg_clk`` edge after it
rises. While that synchronizer is in reset, the front end starts no access
and takes no acknowledge. At the first ``reg_clk`` edge in reset it
withdraws the request of a pending access, one not yet acknowledged, and
marks the access to be repeated. Once the synchronizer has released and the
acknowledge synchronizer shows the core's acknowledge low, it raises the
request again, and the core performs the access once, on the reset register
values. An acknowledge that was in flight when the reset fell is never
taken, and a ``csr_ack`` that is already high is held until ``csr_req``
falls. A ``csr_req`` that rises during a core reset is taken only once the
synchronizer has released. The order in which the two sides leave reset
does not matter, because the core takes no request while it is in reset.

The repeated request rises at the edge after the release, the third
``reg_clk`` edge after ``core_rst_n`` rises, and the rest is an ordinary
access. At the nominal clocks the core has left reset by then, and its
acknowledge rises at the third ``core_clk`` edge after the request, or the
fourth if the core's first synchronizer flop samples low. That is at most 4
``core_clk`` cycles (3.3 ns) later, before the next ``reg_clk`` edge. Two
edges of the acknowledge synchronizer and the front end's turn follow, so
``csr_ack`` rises at the sixth ``reg_clk`` edge after ``core_rst_n`` rises,
or the seventh if the synchronizer's first sample resolves low. That is 25
to 35 ns after the rise.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must outlast any handshake that it can interrupt. A crossing takes three cycles of the receiving clock, two
synchronizer flops and one for the phase of the sample.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must clear
     - Need at the nominal clocks
     - Specified minimum
   * - ``core_rst_n``
     - the front end drops its request at the first ``reg_clk`` edge of the
       reset (1 ``reg_clk``), and the dropped request is seen by the core
       (3 ``core_clk``) before the core side leaves reset
     - 1 ``reg_clk`` and 3 ``core_clk``, 7.5 ns, 9 cycles
     - 64 ``core_clk`` and 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - one whole internal handshake, so that whatever phase it was in, both
       levels are low before the front end leaves reset
     - 8 ``reg_clk`` and 8 ``core_clk``, 46.7 ns, 9.3 ``reg_clk`` cycles
     - 16 ``reg_clk`` cycles

The core minimum is stated in both clocks, so that it holds at any ratio,
and at the nominal clocks the 64 ``core_clk`` cycles (53 ns) govern. Each
minimum is at least 1.6 times its need, which leaves room for a
synchronizer stage added in closure. The reset pipeline adds nothing to a
minimum, because it delays release as much as assertion. The testbench
applies each reset at its minimum, alone and together, from a random state
and in each cycle of a register access.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``core_clk``
     - ``core_clk``, south edge, middle
     - 0.833 ns
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``, west edge
     - 5.0 ns, asynchronous to ``core_clk``
     - 10 ns

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both
clock ports from its one 100 MHz shift clock, in phase, with ``scan_en`` at 1.
There is no divided clock. In ``func`` the two clocks are asynchronous, and
the only paths between them are the synchronizers and the held buses of the
register crossing. The shift constraints put one clock on both ports, so
``scan_en``, which shifts the chains of both domains, and the crossing paths
are timed within that clock, and no bound between clocks is needed.

Clock tree
~~~~~~~~~~

The top's clock trunk runs up the spine from the south pin and is placed by
script. One clock gate per slice sits in the spine beside the slice's clock
pin, in the middle of its pin edge. The tree builder is given only the top's
sinks, because it balances gated branches only coarsely. Each slice
branch is then padded so that the slice pin leads the top's registers by the
slice's insertion delay in the routed slice's timing views, within the
boundary skew budget of 30 ps.

Every clock net of the top above the leaves, from the root to the nets
that feed the leaf buffers, clock gates and slice pins, is routed with a
rule of double width and double spacing on M5 to M7, the least used layers
at global routing. Coupling on such a net moves the arrival of every
register below it, while the leaf nets at the registers are many and short
and keep the default rule. Inside the slice the tree builder's own rule of
double width and spacing covers the upper half of the tree's levels.

The gate's clock leads the top's registers by the slice insertion delay
(300 to 480 ps first-cut), so its enable has the period less that delay,
about 300 ps.
The wake path from the north input flops to the gate of a south-row slice is
the longest such path, and flat timing checks it.

Slice clock gating
~~~~~~~~~~~~~~~~~~

A slice's clock runs during reset and for 16 cycles after it. It stops only
when all the conditions below hold:

- the slice reports ``sts_empty`` (no entry, both slots free, no stream, no
  request unanswered, nothing in its input pipeline but a bank event),
- the top has taken the slice's last drain beat,
- no write, lookup, ``sel_`` or ``cmt_`` for the slice is in the top's
  pipeline or in flight to it, and
- no WR request to the slice waits for its answer, including one that will
  lock nothing.

A write steered to a stopped slice opens the gate from the top's input flops
at *c*\ +1, so the first gated edge is *c*\ +2, the one at which the slice's
S1 takes the write. A lookup does not wake a slice. The top answers miss for
a slice that is stopped in the cycle the lookup enters its input flops,
which is correct because a stopped slice holds no line. Bank events to a
stopped slice are not needed, because a write that wakes it carries its
row-hit state. In ``shift`` mode ``scan_en`` opens all four gates.

The other register banks are clock-gated in synthesis, and the test enable
of each gate is ``scan_en``.

Scan
~~~~

Every flop is a scan flop, except the two flops of each reset synchronizer
and the first flop of each crossing synchronizer, which are listed in the
scan configuration. No chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - ``scan_in`` bits
     - Flops a chain (first-cut)
   * - slice *s*
     - gated ``core_clk``
     - 8
     - 8\ *s* to 8\ *s*\ +7
     - 900
   * - top
     - ``core_clk``
     - 8
     - 32 to 39
     - 750
   * - top
     - ``reg_clk``
     - 1
     - 40
     - 150

At 100 MHz a load of the longest chain takes 9 us with the first-cut counts.

Floorplan
---------

.. code-block:: text

                      north: wr_ and lkp_ pins over the spine
        +--------------------+----------------+--------------------+
        | u_slice0 (R0)      | ingress        | u_slice2 (MY)      |
        |    logic  macros  >| forward combine|<  macros  logic    |
   west +----- channel ------+ slice gates    +----- channel ------+
   csr_ | u_slice1 (R0)      | sched, banks   | u_slice3 (MY)      |
   scan_|    logic  macros  >| regs, clkrst   |<  macros  logic    |
        +--------------------+ staging        +--------------------+
                      south: cmd_, mon_, dfi_ pins, core_clk

The four slices sit in two rows around a central spine of top logic. Each
slice faces the spine with its pin edge, so slices 0 and 2, and 1 and 3, are
mirror images whose pins line up across the spine. Each bit of the write
bus and of the forward returns then runs straight across the spine, and the
returns of a row meet at the same height. This is the bus alignment of the
fixed-outline methods in "Simulated annealing for VLSI placement and
floorplanning: a literature review", section 5. Slices 0 and 1 are placed
R0 and slices 2 and 3 MY, so one slice abstract serves all four.

The fabric pins sit at the north end of the spine and the command and DFI
pins at its south end, so the lookup loop stays in the north half and the
drain path in the south half. The register and scan pins enter by the west
channel between slices 0 and 1. The four 32x46 staging macros sit at the
south end of the spine beside the DFI pins.

Inside a slice the eight 64x64 macros stand in four columns of two behind a
band for the port registers along the pin edge, with a pin channel beside
each column. The macro has its pins on its left side, so it is placed MY in the
slice, and its pins face the pin edge and the spine in all four instances. Each slice port is
registered within about 20 um of its pin. The CAM, the age matrix and the
control lie on the far side of the macros. The pins are in bit order along
the edge, with ``wr_data`` and ``fwd_data`` of one bit side by side. The
write and lookup control groups are at the north end of the edge, the
``bev_``, ``sel_``, ``prep_``, ``cmt_``, ``drn_`` and ``sts_`` groups at the
south end, and ``core_clk`` in the middle.

Sizes
~~~~~

The sizes below are derived from the synthesized netlists of the frozen RTL
(commit 036248a) and from the floorplans of the routed levels that run
021-flat-timing read. The slice outline script and the top outline script
compute them in the same way and print them in their floorplan logs. The
plan's first-cut figures are given beside the measured inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - Measured
     - First cut
   * - ENTRIES
     - 64
     - 64
   * - slice cells, macros included
     - 41,226
     - 68,000
   * - slice flops, all scan flops
     - 9,461
     - 7,200
   * - slice cell area, each flop at the size of its scan flop
     - 6,833.1 um2 (0.166 um2 a cell)
     - 7,616 um2 (0.112 um2 a cell)
   * - top cells of its own, without macros and slices
     - 31,463
     - 32,000
   * - top cell area
     - 4,491 um2
     - 3,584 um2
   * - top flops
     - 6,680
     - 6,150

The remaining inputs do not depend on synthesis: 1,363 slice signal pins,
1,095 north, 213 south and 161 west top pins, the 64x64 macro of
8.36 x 28 um, the 32x46 macro of 6.08 x 16.8 um, a row height of 0.27 um,
a site width of 0.054 um, track pitches of 48 nm on M4 and M5 and 64 nm on
M6 and M7, and the slice's M6 strap pairs at a 5.4 um pitch.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - slice content
     - 6,833.1 um2 of cells, 8 x 234.1 um2 of macros and 3,280 well taps of
       0.029 um2
     - 8,801 um2
   * - pin slots
     - two tracks a pin on M4 and M6, 1/0.096 + 1/0.128 per um of edge
     - 18.2 per um
   * - strap slots
     - an M6 strap pair with its wide-wire spacing spans 0.85 um, seven
       M6 slots, once every 5.4 um
     - 7 per 5.4 um
   * - pin edge (slice core height)
     - the fewest rows at which pins and strap slots take at most 75% of
       the slots, 1,510 of 2,017
     - 410 rows, 110.7 um
   * - pin edge use
     - 1,363 pins and 147 strap slots in 2,017 slots (pins alone 68%)
     - 74.9%
   * - slice core width
     - content at 62% utilization over 110.7 um, rounded up to whole sites
     - 2,375 sites, 128.25 um
   * - slice utilization at the floorplan
     - 8,801 um2 over 128.25 x 110.7 um
     - 61.99%
   * - slice outline
     - core with a 0.54 um margin on each side
     - 129.33 x 111.78 um
   * - channel between rows
     - at most 12 um, the north row on the 0.192 um grid that the M4 to M7
       tracks share (161 west pins at 75% on M4 and M6 need 11.8 um)
     - 11.868 um
   * - die height
     - 2 x 111.78 um and the channel in 873 rows, with a 1.08 um margin
       on each side
     - 237.87 um
   * - die width
     - 2:1 outline, in whole sites
     - 475.74 um
   * - spine width
     - 475.74 um less two slices and their margins to the die edge, 1.152 um
       on the west and 1.194 um on the east, where the slice origins meet
       the 0.192 um grid
     - 214.73 um
   * - north pin use
     - 1,095 pins on M5 and M7 over the 212.5 um of spine that they span
     - 28%
   * - spine cell use
     - 4,491 um2 of cells and 4 x 102.1 um2 of macros in
       214.73 x 235.71 um
     - 9.7%

The slice is 129.33 x 111.78 um. Its pin edge is set by the 1,363 pins and
the strap slots, as in the first cut, and its width by the measured cell
area at 62%. The mean cell is larger than the first cut assumed, because
every flop is a scan flop, but there are fewer cells, so the slice is 11.6
um narrower than the first cut. The 2:1 outline then sets the spine at
214.7 um. The north pins need only 60 um of it and its cells fill about a
tenth of it. The spare width goes to the bus routing and to the hold
buffers of the boundary paths. In the north half the spine carries about
1,600 vertical wires: the write bus to both rows (546), the lookup address
(32), the north row's forward returns down to the combine (512) and the
combined line up to the port (512). The die is 0.113 mm2.

If a trial synthesis gives a slice of more than about 100,000 cells, more
than the sign-off machine runs in one level, ENTRIES is lowered, below 32 if
need be. The slice's area, width and spine follow from the table above, and
the pin edge does not change.

Boundary budgets
~~~~~~~~~~~~~~~~

A path between a top register and a slice register crosses a slice port.
The slice's share is at most 30% of the period on each side, 250 ps from an
input pin to S1 and 250 ps from an output flop to its pin. The top's share is
the rest, 833 - 250 - 25 (setup uncertainty) - 30 (boundary skew), or
528 ps with the top flop's clock-to-output and setup. The slice budgets are
written in the slice's frame, which a mirrored placement does not change,
so they hold in all four placed instances. The flat timing across both
levels checks the top's share in each instance.

The longest top shares are the write broadcast from the north input flops to
the far end of a south-row pin edge, about 330 um, and the return of
``fwd_hit`` from a south-row slice to the north output flop.

Input hold budgets
~~~~~~~~~~~~~~~~~~

Sign-off times every input with a minimum external delay of 0 behind a BUFx4
driver. A user of the hand-off views may drive a pin faster than that, so the
hand-off constraints give each input group the minimum delay at which its
inputs hold with no driver at all. The delays count from the mean register
clock arrival, as the other port budgets do, and the timing keeps the 8 ps
hold uncertainty and the 5% derates.

The minimum delay of a group is the margin less the group's worst hold slack
with no driver and a minimum delay of 0, taken over the slow, fast and
typical corners and both modes, rounded up to 5 ps, and 0 where that is
negative. The margin is 10 ps, because the levels will be laid out again
before release and hold at the ports moves with each layout. The power grid
of run 008 moved the top's fabric inputs from +5.9 to +0.9 ps of hold in the
flow's final report, and the margin is twice that move.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Inputs
     - Worst hold slack at 0 ps, no driver
     - Minimum delay
   * - slice
     - ``wr_``
     - 542
     - -1.8 ps (fast, ``wr_data[236]``)
     - 15 ps
   * - slice
     - ``lkp_``
     - 29
     - +12.0 ps (fast)
     - 0
   * - slice
     - ``bev_``
     - 25
     - +12.8 ps (fast)
     - 0
   * - slice
     - ``sel_``
     - 9
     - +15.4 ps (fast)
     - 0
   * - slice
     - ``cmt_``
     - 3
     - +6.8 ps (fast)
     - 5 ps
   * - slice
     - ``rst_n``
     - 1
     - +16.4 ps (fast)
     - 0
   * - slice
     - ``scan_``
     - 9
     - +3.6 ps (slow, ``scan_in[0]``)
     - 10 ps
   * - top
     - ``wr_``
     - 545
     - +19.3 ps (fast)
     - 0
   * - top
     - ``lkp_``
     - 33
     - +43.2 ps (fast)
     - 0
   * - top
     - ``cmd_``
     - 1
     - +26.3 ps (fast)
     - 0
   * - top
     - ``mon_``
     - 28
     - +11.9 ps (fast)
     - 0
   * - top
     - ``csr_``
     - 42
     - +7.4 ps (fast, ``csr_wdata[7]``)
     - 5 ps
   * - top
     - ``scan_``
     - 42
     - +14.5 ps (fast, ``scan_in[40]``)
     - 0

The slacks are those of the release 1.0 layouts (commit 8a912d6), timed from
their hand-off netlists and sign-off's parasitics in run 028-input-hold. Both
modes gave the same figures. The top has no ``dfi_``
input, its resets have hold cut, and ``scan_en`` is constant in each mode,
so it has no hold path and the ``scan_`` figures are those of ``scan_in``.

The largest minimum delay, 15 ps, is less than a register's clock-to-output
at the fast corner, which is 25 to 47 ps on the worst paths of the top's fast
read-back, so a driving register meets every figure unless its clock leads
the block's mean arrival. The inputs are therefore budgeted and not repaired, since a repair
to hold with no driver would change both layouts. Inside the block the top
drives the slice inputs itself, and its sign-off and the flat timing check
those paths with the real wires.

Power
~~~~~

Slices have rails on M1 and M2, straps on M5 and M6, and their M6 straps as
supply pins. Over the entry macros the M5 straps stand at 1.08 um and are
0.216 um wide, because each macro draws about 11 mA through the vias from
its M4 rails up to M6. The top has rails in the spine and the channels, M7
straps, and an M8 and M9 mesh. Over the slices the M7 straps stand at the
slices' M6 pitch of 5.4 um, one pair over each pair of slice pins, and each
staging macro has M5, M6 and M7 straps of its own at 1.08 to 1.28 um. M8 and
M9 carry straps of 2 um at a 6 um pitch, the widest strap and the least
spacing that the DRC deck allows, so that each rail covers a third of both
layers. Sign-off gives M8 and M9 the sheet resistance of M7 (0.4 ohm a
square), so the mesh gains only by its width.

The block is fed on M9 at the chip's bump pitch, with each rail's bumps
50 um apart and both rails in the same rows, as "Flathead-WDB integration
notes", section "Power", gives. Each bump is modelled as feed points along
the M9 straps under its 16 um pad, because a single point per bump drops
more than 2% at this power density.

The first-cut estimate was 68 mW of macros (32 x 2.0 mW and 4 x 1.0 mW) and
30 to 90 mW of cells, up to about 160 mW, 1.4 W/mm2 on 0.111 mm2. The
sign-off estimate also counts each macro's Liberty power, about 6 mW, and
gives 72.5 mW for each slice and about 340 mW for the block, 3.0 W/mm2 on
0.113 mm2 (run 008). The drops of the two levels add along the path
from bump to cell, so the 2% per rail is split. The slice is fed over its
whole area by its M6 pins, so its drop is the short run from a strap to a
cell, and it gets 0.4%. The top carries the whole block current from the
bumps through M9 and M8 and gets 1.6%.

Synthesis maps to LVT, which gives every flop and clock gate, and uses SLVT
only on paths that need it. It bars RVT. SLVT is limited to 32% of the
routed cells. The layout flow's timing repair may swap any logic cell
between the three flavours, at the floorplan, after placement, after the
clock tree and after global routing, and it leaves most cells in RVT. No
step changes a flavour after detailed routing. The routed layouts of run
031-release-1.1 (commit eab19cf) hold the mix below, as the SLVT share
check of ``make checks`` counts it without macros and physical-only cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
   * - slice
     - 49,799
     - 75.4%
     - 16.5%
     - 8.1%
   * - top, own cells
     - 60,392
     - 73.2%
     - 12.5%
     - 14.3%
   * - block, four slices
     - 259,588
     - 74.9%
     - 15.6%
     - 9.5%

Spare cells
~~~~~~~~~~~

Both levels carry spare gates, so that a late functional fix can be made in
metal and via alone. The spares stand in clusters of 13 LVT cells, the same
at both levels. Every gate input is tied to the cluster's own tie-low cell,
the outputs are left open, and the tie-high cell's output stays free for a
fix that needs a constant one.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use
   * - ``TIELOx1``
     - 1
     - ties the cluster's inputs, and a constant zero
   * - ``TIEHIx1``
     - 1
     - a constant one
   * - ``INVx1``
     - 2
     - inversion
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any function, with inverters
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a mux or an and-or in one cell
   * - ``XOR2x1``
     - 1
     - compare and parity
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater on a long ECO net, or a hold delay

The clusters carry no flop. A spare flop must be a clock sink, and the tree
builder stops on a clock sink that is dont_touch. A flop left off the tree
would need a new clock net in metal, and a flop outside the scan chains
breaks full scan. A fix that needs a new register therefore takes a base
layer change.

The pitch comes from the longest net that an ECO gate may drive without a
repeater. ``NAND2x1`` drives about 5.1 kOhm at the slow corner (its delay
rises by 5.07 ps per fF), and a signal wire has 32.3 Ohm and 0.173 fF per um
in the platform's estimate. A net of length *L* um therefore adds about
0.88 *L* + 0.0028 *L*\ :sup:`2` ps, which reaches 83 ps, a tenth of the
period, at 75 um. On a square grid of pitch *P* no point lies farther than
*P* (in x plus y) from a cluster, so *P* may be at most 75 um. Within that
bound the pitch is set by the count, roughly 1 to 2% of each level's cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid pitch
     - Dense grid
     - Clusters
     - Spare cells
     - Share of cells
   * - slice
     - 20 um
     - 10 um over the control (``u_ctrl``)
     - 30 + 8
     - 494
     - 1.2% of 41,200
   * - top
     - 48 um
     - 24 um over the register front end, the scheduler, the ingress and the staging FIFO (``u_regs``, ``u_sched``, ``u_ingress``, ``u_staging``)
     - 26 + 21
     - 611
     - 1.9% of 31,500

The dense grid covers the middle half of each such module's cells in x and
in y, widened to at least one pitch each way. These modules hold the logic
that a fix is most likely to touch: register fields and their clamping,
scheduling rules, write steering and the drain path. A grid point that has
no free row within 6 um (over a slice or a macro) gets no cluster.

The spares are inserted after global placement, after the scan chains are
stitched, by a hook that finds the rows, the fixed cells and the focus
modules by query. Each cluster stands in one row on the row's sites, one
site apart, since with every other wire held an ECO router found no way
into both pins of two abutted spares. The cells are fixed and dont_touch,
so that no later repair, resizing, buffering or legalization removes or
moves one, and ``make spare-report`` counts them at every stage. The
floorplan and its utilization are unchanged, and the spares add 0.35 points
of routed utilization in the slice and 0.10 at the top.

Functional ECOs
~~~~~~~~~~~~~~~

A functional change after the layouts are frozen is made in metal and via
alone, on the routed top, as a stage of its own that ``make`` runs after the
base top is built. The change stands as patches in ``eco/`` to the RTL, the
testbench and "Flathead-WDB interface". ``make`` applies them to a copy in
the build folder and synthesizes the patched RTL, and that netlist is the
reference of the ECO's equivalence.

The ECO stage compares the fan-in cones of the changed registers, found by
name, in the base top's routed netlist and the patched netlist, over every
value of their inputs. It maps the changed cones onto the spare cells'
masters alone, wires each new gate onto the nearest free spare of its master
(a spare beside a slice counts 60 um farther, because the channels' tracks
carry the slice buses), and routes only the changed nets on M2 to M4. Every
other net is held as fixed shapes while they are routed, so that no other
wire moves, and their wires are then spliced into the base layout. A gate
whose output is no longer read stays in place with its output open. No cell
is added, removed or moved, and M5 to M9 keep their masks.

A change that needs a new or different register cannot be made on the
spares, because the clusters carry no flop. The top is then laid out again
from the changed RTL, and every earlier metal-only change is folded into
that RTL, so that one netlist describes the top. The ECO stage and its
patches stay in the tree for the layout that they were made on, and run at
the commit that the README names.


Verification
------------

The entry protocol and the slice pipeline are model-checked before the slice
control RTL is written, as "Flathead-WDB protocol models" describes. A
reference model predicts lookup answers, the order and content of drained
lines and the legality of each command. The top-level testbench is written
from this specification and "Flathead-WDB interface". Its
workload run writes in each cycle, with a lookup that hits in each cycle, and
reports the mean spacing of WRs over at least 1,000 lines on one rank
(``drain_cycles_per_line``, at most 4.0). Its idle run starts after a burst,
so that the idle drain and the slice clock stops are part of it, and then
sees refresh only. With no traffic and refresh only, standard-cell power
must be at most 15% of the sustained-drain figure, both from these runs.
