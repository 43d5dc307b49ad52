Slice partition ports
=====================

``wdb_slice`` is the hardened partition, placed four times (``u_slice0`` to
``u_slice3``). Slice *s* owns bank groups 2\ *s* and 2\ *s*\ +1 of both
ranks. It has one parameter, ``ENTRIES`` (default 64, range 32 to 64), and
the top instantiates it without an override. Every input is registered in
the slice's input flops (stage S1) and every output comes from a flop.

Inside a slice an address is the 28-bit ``{rank, bg[0], bank[1:0], row[17:0], col[5:0]}``
(full-address bits 29, 26, 25:24, 23:6 and 5:0), and a bank is the 4-bit
``{rank, bg[0], bank[1:0]}``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - The slice's gated clock from the top.
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, already synchronized and pipelined by the top.
   * - ``wr_valid``
     - 1
     - in
     - A write for this slice.
   * - ``wr_addr``
     - 28
     - in
     - Slice address.
   * - ``wr_rowhit``
     - 1
     - in
     - The write's row is open in its bank, as the top's bank table holds it
       after every bank event sent to the slice up to and including this
       cycle.
   * - ``wr_data``
     - 512
     - in
     - The line.
   * - ``lkp_valid``
     - 1
     - in
     - A lookup for this slice.
   * - ``lkp_addr``
     - 28
     - in
     - Slice address.
   * - ``fwd_hit``
     - 1
     - out
     - Answer of the lookup taken into S1 at edge *e*, registered at edge *e*\ +2. 0 in other cycles.
   * - ``fwd_data``
     - 512
     - out
     - Line of a hit, registered at edge *e*\ +3. All zero in other cycles.
   * - ``bev_valid``
     - 1
     - in
     - A bank event: an ACT, PRE, PREA or REF issued by anyone.
   * - ``bev_open``
     - 1
     - in
     - 1: ACT of ``bev_row`` in ``bev_bank``. 0: close.
   * - ``bev_all``
     - 1
     - in
     - With ``bev_open`` 0: close every bank of rank ``bev_bank[3]``.
   * - ``bev_bank``
     - 4
     - in
     - Slice bank.
   * - ``bev_row``
     - 18
     - in
     - Row opened.
   * - ``ofr_rowhit``
     - 16
     - out
     - Bank *b* has a VALID entry whose row is open.
   * - ``ofr_ready``
     - 16
     - out
     - Bank *b* has a VALID entry.
   * - ``sel_valid``
     - 1
     - in
     - A prepare request.
   * - ``sel_act``
     - 1
     - in
     - 0: lock the oldest VALID row hit of ``sel_bank`` for a WR. 1: return the
       row of the oldest VALID entry of ``sel_bank`` for an ACT; nothing is locked.
   * - ``sel_bank``
     - 4
     - in
     - Slice bank.
   * - ``sel_tag``
     - 3
     - in
     - The top's tag, returned with the answer.
   * - ``prep_wr_valid``
     - 1
     - out
     - Answer to a WR request. Exactly one for each, in request order.
   * - ``prep_wr_tag``
     - 3
     - out
     - Tag of the request.
   * - ``prep_wr_found``
     - 1
     - out
     - 1: an entry is locked and its line is in drain buffer slot ``prep_wr_slot``.
       0: the bank had no VALID row hit; nothing is locked.
   * - ``prep_wr_slot``
     - 1
     - out
     - Drain buffer slot.
   * - ``prep_wr_row``
     - 18
     - out
     - Row of the locked entry.
   * - ``prep_wr_col``
     - 6
     - out
     - Column of the locked entry.
   * - ``prep_act_valid``
     - 1
     - out
     - Answer to an ACT request, a fixed number of cycles after it.
   * - ``prep_act_tag``
     - 3
     - out
     - Tag of the request.
   * - ``prep_act_found``
     - 1
     - out
     - 0: the bank has no VALID entry.
   * - ``prep_act_row``
     - 18
     - out
     - Row of the bank's oldest VALID entry.
   * - ``cmt_valid``
     - 1
     - in
     - The end of a prepared WR.
   * - ``cmt_accept``
     - 1
     - in
     - 1: the arbiter accepted it; the entry is freed and the slot streams.
       0: withdrawn or cancelled; the entry returns to VALID, or is freed if
       it is superseded, also by a write compared in the same cycle.
   * - ``cmt_slot``
     - 1
     - in
     - Drain buffer slot.
   * - ``drn_valid``
     - 1
     - out
     - A drain beat.
   * - ``drn_data``
     - 128
     - out
     - Beat *k* carries line bits 128\ *k*\ +127 to 128\ *k*.
   * - ``drn_last``
     - 1
     - out
     - Beat 3.
   * - ``sts_count``
     - 7
     - out
     - Entries that are not FREE.
   * - ``sts_empty``
     - 1
     - out
     - No entry, both slots free, no stream, no request unanswered, nothing in the input pipeline but a bank event.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable and clock-gate test enable.
   * - ``scan_in``
     - 8
     - in
     - Chain inputs.
   * - ``scan_out``
     - 8
     - out
     - Chain outputs, tied low in the RTL until the chains are stitched.

Timing at the slice ports, with S1 at edge *e*:

.. list-table::
   :header-rows: 1

   * - Request in S1 at *e*
     - Effect
   * - write
     - compared with every entry in cycle *e*; entry state and data register
       at *e*\ +1; macro row written at *e*\ +2. A lookup in S1 at *e*\ +1
       or later sees it.
   * - lookup
     - match vector at *e*\ +1; macro read at *e*\ +2, with ``fwd_hit``;
       ``fwd_data`` at *e*\ +3. A lookup at the edge at which a coalescing
       write lands reads the old line.
   * - bank event
     - applied to every entry's row-hit bit at *e*\ +1, and to a write in S1
       at *e* as well.
   * - WR request
     - locked at *e*\ +2 at the earliest. The fill reads the macro at the
       first edge from the lock + 2 on that no lookup read takes, and the
       answer is registered one edge after that read, so at *e*\ +5
       without a wait. A request that finds no VALID row hit is answered
       at the edge after its lock attempt (*e*\ +3).
   * - ACT request
     - answer at *e*\ +1, from the oldest entries as of *e*\ -1.
   * - accept
     - entry freed at *e*\ +1; beats 0 to 3 on ``drn_`` at *e*\ +2 to
       *e*\ +5.
   * - withdraw
     - entry back to VALID or freed at *e*\ +1; slot free.

WR requests are served one at a time, in the order received. A request is
locked one edge after the previous request's fill read at the earliest, or
two edges after the previous lock when that one locked nothing. There is no
lock at the edge two after a withdraw, or a bank event to the request's
bank or rank, reaches S1, and none while both drain slots are held. The lock
chooses among the entries at the edge two before it. A slot is held from
the edge after its lock to the edge after its commit, so a WR request may
reach S1 at the same edge as the commit that releases a slot.

A write that matches no VALID entry takes the entry that the slice chose at
its previous allocation, so each choice is made one write ahead. When a write
in S1 at *e* allocates, the slice chooses the lowest-numbered entry that is
FREE in cycle *e*, other than the one being taken. An entry freed by a
commit in that cycle is chosen only when no other entry is FREE, and while
the slice holds no choice it chooses again at every edge. A coalescing write
leaves the choice as it is. A core reset sets the choice to entry 0. After
a reset, *n* writes to different addresses therefore take entries 0 to
*n*\ -1, and once they have all drained the next write takes entry *n*
and the one after it entry 0.

``rst_n`` is registered in S1 like every other input, so a request in S1 at
the first edge at which S1 holds ``rst_n`` high is served.

``ofr_rowhit`` and ``ofr_ready`` at edge *n* show the entries at edge
*n*\ -1. ``sts_count`` at edge *n* counts the entries at edge *n*, so a write
in S1 at *e* that takes a new entry is counted from *e*\ +1. ``sts_empty``
at edge *n* describes the slice at edge *n*\ -1, its input flops and
output flops included, and it is 0 during reset.

The top never has more than two WR requests or prepared WRs in one slice,
so both drain slots suffice. It sends at most one ``sel_`` and one ``cmt_`` a cycle.

A slice's clock may stop only while ``sts_empty`` is 1, the top has taken
the last drain beat, and no request to the slice is in flight in the top.
