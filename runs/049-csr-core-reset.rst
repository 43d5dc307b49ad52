049: register port, a write lost to a core reset
================================================

A register write whose ``csr_ack`` rose during a core reset was lost. The
host wrote IDLE with 0x135 and held ``csr_req``. The core performed the
write, and 15 ``core_clk`` cycles after ``csr_req`` rose, with ``csr_ack``
still low, ``core_rst_n`` fell for 64 cycles. ``csr_ack`` rose 16 cycles
into the reset, and a read after it returned the reset value, 0x400. The
interface requires that such an access be performed once after the reset,
on the reset values ("Flathead-WDB interface", section "Clocks and
resets").

Cause
-----

The front end completed an access when the synchronized acknowledge was
high and the synchronized core reset was low. The two arrived through
separate two-flop synchronizers, and the reset's input was the core reset
pipeline's stage 1, one ``core_clk`` edge behind the reset synchronizer. An
acknowledge that was already in the first stage of its synchronizer when
``core_rst_n`` fell arrived one or more ``reg_clk`` edges ahead of the
reset, so the access completed and its request fell. The reset then cleared
the register. The same race let an access that the core performed in the
first cycles of the reset complete, and a read could take ``core_rdata``
while the core reloaded it in each cycle of the reset.

The testbench did not see it: its register monitor let ``csr_ack`` rise up
to four ``reg_clk`` periods into a core reset for an access pending at the
assertion, which is the window of the loss.

Fix
---

Commit 14aeddf gives the front end its own reset synchronizer for
``core_rst_n`` in ``reg_clk`` (``u_clkrst.u_reg_core_rst_sync``), which
clears at once. While it is in reset the front end starts no access and
takes no acknowledge, and at its first edge in reset it withdraws a pending
request and marks the access to be repeated. Once the synchronizer has
released and the acknowledge synchronizer reads low, the request is raised
again. The core loads ``core_rdata`` only in the cycle that its acknowledge
rises. The change adds three flops (the two of the synchronizer, which have
an asynchronous clear, and the repeat flag) and removes the two of the old
synchronizer, so it could not be made on the spares, which carry no flop.
The top is laid out again from this RTL, with the RANK_RUN change of
release 1.5.1 folded in (commit c2a06b8), and the slice is unchanged.

The monitor now fails on any ``csr_ack`` that rises while ``core_rst_n`` is
low, and on the acknowledge of an access pending at the assertion that comes
sooner than 4 ``core_clk`` and 2 ``reg_clk`` periods after ``core_rst_n``
rises (13.3 ns). ``test=csr_core_reset`` asserts a core reset of 64 cycles
in each of the 40 ``core_clk`` cycles of an IDLE write, from the rise of
``csr_req`` to the fall of ``csr_ack``, and then of an IDLE read, and reads
the register after each reset. ``test=rank_run_zero``, which stood in the
ECO's bench patch, is now in the testbench itself (below).

Before and after
----------------

Sign-off's bench (``--only lock,design,bench``) with the new testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of c2a06b8
     - repaired RTL
   * - ``test=core_reset``, monitor before the change
     - passes
     - passes
   * - ``test=core_reset``
     - fails, ``csr_ack`` rose while the core is in reset (cycle 5597)
     - passes
   * - ``test=csr_core_reset``, write
     - 12 writes lost (offsets 16 to 27), 12 ``csr_ack`` rises in the reset
     - 28 pending, all read 0x135; 12 acknowledged, all read 0x400
   * - ``test=csr_core_reset``, read
     - 3 pending reads return the old 0x135 (offsets 25 to 27)
     - 28 pending, all 0x400; 12 acknowledged, all 0x135
   * - ``csr_ack`` of a repeated access after ``core_rst_n`` rises
     - from 14.3 ns, or inside the reset
     - 25.0 to 29.9 ns
   * - top bench
     - 14 of 16 items
     - 16 of 16 items

Lines from the old RTL, with ``+soft`` so that the run goes on past the
first error::

  [4044] core reset at offset 15 of a write, pending: IDLE 00000135, csr_ack 17.2 ns after the rise of core_rst_n
  [4128] ERROR: csr_ack rose while the core is in reset
  [4230] ERROR: write pending when core_rst_n fell at offset 16: IDLE 00000400 after the reset, expected 00000135
  [12737] ERROR: read pending when core_rst_n fell at offset 25: IDLE 00000135 after the reset, expected 00000400

Each new check was also seen to fail on a bad input of its own: a 6-cycle
core reset on the old RTL gave an acknowledge 5.3 ns after the rise, which
the early-acknowledge rule failed, and a sweep of the last 6 offsets alone
failed for want of a pending case. Seeds 1 to 16, which set the phase of
``reg_clk``, pass ``csr_core_reset``, ``core_reset``, ``both_reset``,
``reg_reset`` and ``csr`` on the repaired RTL. Sign-off runs seed 1 only.

RANK_RUN of 0
-------------

The ECO's bench patch checked rank runs inside the DDR5 checker and the
bench package, which are locked, so only its part in ``tb/wdb_tb.sv`` could
move. The testbench now uses a RANK_RUN of 0 as 255 where it takes its
timing, and ``test=rank_run_zero`` checks two things with the bench's own
run tracker: during a flush of 88 row hits in each rank some run takes more
WRs while the other rank waits than a limit of 1 allows (1 + 16 / TCCD_S,
5), and in a stream with one line in 16 to rank 1 some run reaches 255.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of b5e5d17 (0 used as 1)
     - RTL of c2a06b8 and later
   * - most WRs of a run while the other rank waited
     - 1, fails
     - 84 to 85 (runs of 88)
   * - longest run that ended, streamed
     - 28, fails
     - 255, then 25

It no longer checks the rule that the checker's part held, that a run ends
before RANK_RUN only where its rank cannot fill the next slot, and its
tracker does not restart at a core reset.

Drain rate of single seeds
--------------------------

``test=workload`` was run with seeds 1 to 48 on the sign-off bench's build
of commit 14aeddf, four at a time, with the simulator command line that
sign-off writes and ``+seed=N`` added. Single seeds read 4.000 to 4.123
cycles a line, the mean of seeds 2 to 48 is 4.009 and five seeds read
exactly 4.000, as in run 041. Seed 32 is the highest: rank 0 drains alone
through rank 1's refresh and has prepared WRs only in bank groups that
TCCD_L_WR still holds.

Layout and sign-off
-------------------

The top was built from commit 23162ad in a build folder of its own, on the
routed slice of the same build (which gave SIGNOFF PASS, 29 checks). The
flow ends with no placement, global route or router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5's top (run 047)
     - this top
   * - synthesized cells (sign-off's count)
     - 31,483
     - 31,555
   * - flow, setup and hold after the ECO stage
     -
     - +21.8 ps, +2.5 ps
   * - sign-off setup (slow) and hold (fast)
     - +25.7 ps, +8.2 ps
     - +25.2 ps, +2.1 ps
   * - sign-off ``crossings``
     - passes
     - passes, 10 of 10
   * - sign-off ``equiv``, ``lvs``, ``drc``, ``routing``
     - pass
     - pass

Its sign-off run failed ``bench``, ``gatesim``, ``coverage`` and
``mutants`` on ``test=rank_run_zero``, which that commit's bench did not yet
hold, and ``power``, ``ir`` and ``levels`` because it started before the
slice's run had written its report. The release run of these sources is run
050. The hold margin fell from +8.2 to +2.1 ps, on a scan hop at the fast
corner from ``u_sched.sel_bank[11]`` to the scan input of
``u_sched.sel_valid[2]``; the worst functional output hold is +48.4 ps.
