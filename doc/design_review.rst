Flathead-WDB design review
==========================

The plan of Flathead-WDB was reviewed twice by working concrete cases
through it. Each row below gives a failing case that the review showed, its severity, the fix that "Flathead-WDB specification" now
carries, and the test or run that covers it. Rows R1 to R10 come from the
first review and S1 to S6 from the second, L1 from a fault that the
layout's closure found, D1 and D2 from the trace of the drain rate, H1 to
H6 from a review of the hand-off of release 1.0, H7 from the release run
of 1.1, H8 to H11 from a review of release 1.1, H12 from the layout of
the new scheduler, H13 to H19 from release 1.2's open items and review,
M1 to M9 from the slice's mutant survivors of release 1.2 (run 038),
one row for each survivor, X1 to X8 from the crosstalk bound of
release 1.4 (runs 042 and 044), E1 to E12 from the spare cells and the
functional ECO of releases 1.5 and 1.5.1 and the review of release 1.4, and C1 to
C4 from the register port's core reset race and the review of the documents
that followed it. A test name
is a run of the top-level testbench (``test=NAME``). The status gives the
result of the release run 031-release-1.1 (commit eab19cf), whose sign-off
bench passed every test at both levels, unless it names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A withdraw and a write that supersedes the same LOCKED entry reach
       the slice in one cycle. The withdraw returns the entry to VALID, and
       two VALID copies of one address remain.
     - high
     - A withdraw frees a superseded entry, also when the write that
       supersedes it is compared in the same cycle.
     - ``test=collide``, and the pipeline model in "Flathead-WDB protocol
       models"
     - passes (run 031)
   * - R2
     - A slice drains its last entry and reports empty while beats 2 and 3
       are still streaming. The top stops its clock, and the WR gets wrong
       DFI data.
     - high
     - A slice may stop only with its drain slots empty and its last beat
       taken by the top.
     - ``test=drain_empty``
     - passes (run 031)
   * - R3
     - A WR is prepared, and another source then closes its bank and opens
       another row before it is presented. The WR is accepted and writes
       the wrong row.
     - high
     - A prepared WR can be cancelled through ``cmt_``. The tracker checks
       row and refresh before presenting. The arbiter never accepts a
       voided command.
     - ``test=void``
     - passes (run 031)
   * - R4
     - A flush leaves lines in one bank group only. The rotation finds no
       other group and the flush never ends.
     - high
     - Rotation is a preference. The last group is used again once
       TCCD_L_WR has passed, and the rank switches when it cannot fill the
       next slot and the other can.
     - ``test=onegroup``
     - passes (run 031)
   * - R5
     - Lookups hit one slice in each cycle. Its fill never gets the read
       port, and in-order presentation stops the whole drain.
     - medium
     - Order holds only within a bank. A fill that has waited four read
       edges makes the top lower ``lkp_ready`` for one cycle.
     - ``test=lookup_hammer``
     - passes (run 031)
   * - R6
     - A burst below the high watermark leaves lines in every slice. No
       slice clock stops during the idle period that follows.
     - high
     - After IDLE_CYCLES without a taken write the buffer is drained to
       empty.
     - ``test=idle``
     - passes, idle power ratio 13.08% (run 031)
   * - R7
     - At 1.2 to 2 W/mm2 a grid fed at one point per bump drops more than
       the top's share and the 2% total.
     - high
     - Each bump is modelled as feed points along the M9 straps under its
       pad. The M8 and M9 straps are sized from a power estimate. The split
       is 0.4% slice and 1.6% top.
     - ``signoff run --only power,ir`` at both levels
     - passes: slice 0.290%, top 1.170% on its worse rail (VSS), run 031
   * - R8
     - A trial synthesis of 120,000 cells in a slice is more than sign-off
       runs in one level on this machine.
     - medium
     - Above about 100,000 cells a slice lowers ENTRIES, below 32 if need
       be.
     - the synthesis trial record
     - done: 41,218 cells at ENTRIES = 64 (run 031)
   * - R9
     - The tree builder balances the gated slice branches coarsely. Hold
       repair then adds about 10,000 buffers on the short top-to-slice
       paths.
     - medium
     - The trunk and the slice gates are placed by script, the tree builder
       gets only the top's sinks, and each slice branch is padded to the
       slice latency within 30 ps.
     - the flat timing script at the fast corner, and the slice pin skew
       figure
     - passes: flat hold +7.6 ps between registers, boundary skew +6.7 ps
       (slow) and +4.5 ps (fast) against 30 ps (run 031)
   * - R10
     - A 92 um pin edge gives about 1,570 slots for 1,331 pins, 85% full.
     - medium
     - A taller pin edge keeps the pins under 75% of the slots. The
       half-width forward return that this fix first allowed was dropped
       (S4).
     - the slice's first placement record
     - done: 74.4% of the slots, the slice routes with no violation (run
       023)
   * - S1
     - The block's own PRE closes a bank in which it has a WR prepared. The
       WR waits on a closed row with no rule to end it.
     - high
     - No PRE to a bank with a WR requested, prepared or presented. A
       prepared WR whose row is no longer open is cancelled, whatever
       command closed it.
     - the own-PRE part of ``test=onegroup``
     - passes (run 031)
   * - S2
     - A WR request finds no VALID row hit and gets no answer. Its place is
       never released, and the slice clock can stop with the request open.
     - high
     - Every request gets one answer, which may say that nothing was
       locked and releases the place. The slice clock runs until the answer
       is received.
     - ``test=nofind``
     - passes (run 031)
   * - S3
     - "A command to its bank or rank" can be read as voiding a whole rank
       for a single-bank command, or a single bank for REF.
     - medium
     - A single-bank command voids that bank's commands, PREA or REF all of
       the rank's. Withdrawal is mandatory, by cycle *m*\ +2.
     - ``test=void``
     - passes (run 031)
   * - S4
     - The half-width forward return takes two cycles a lookup and cannot
       carry one lookup a cycle.
     - high
     - The fallback is dropped. The slice keeps 512 forward pins on a
       taller edge (110.7 um) and is narrower at the same area.
     - the slice's first placement record
     - done: 74.4% of the slots, the slice routes with no violation (run
       023)
   * - S5
     - With lookups hitting, two prepared WRs turn round too slowly for one
       line every 4 cycles.
     - high
     - Up to eight WRs requested or prepared, two for each slice. The drain
       rate is measured with lookups hitting in each cycle.
     - ``test=lookup_hammer``
     - passes (run 031)
   * - S6
     - A core reset alone interrupts a register access. The front end
       waits for an acknowledge that the reset drops, or takes one that was
       already in its synchronizer when ``core_rst_n`` fell, so that a
       write that the reset then clears is acknowledged and lost.
     - high
     - The front end takes ``core_rst_n`` through its own reset
       synchronizer in ``reg_clk``, which clears at once. While it is in
       reset the front end starts no access and takes no acknowledge, and it
       withdraws a pending request. Once it has released and the
       acknowledge reads low, it raises the request again, so the core
       performs the access once on the reset values. A ``csr_ack`` that has
       risen is held until ``csr_req`` falls. The core loads its read data
       only as its acknowledge rises.
     - ``test=core_reset``, ``test=csr``, ``test=csr_core_reset`` (a core
       reset of the minimum length in each ``core_clk`` cycle of a write and
       of a read), and the register port monitor, which fails on any
       ``csr_ack`` that rises while ``core_rst_n`` is low
     - passes (run 049)
   * - L1
     - The top's input ports are repaired to the flow's 5 ps hold margin,
       and then lose about 4 ps in routing and 1.2 ps more in sign-off's
       own extraction, because the reference register of the budget shares
       no clock path with the capturing one. ``wr_data[100]`` failed hold
       by 0.24 ps at the fast corner.
     - medium
     - Every clocked input of the top is repaired to 10 ps more hold
       margin than its registers, from the tree to routing.
     - run 015, and the top's whole sign-off run
     - passes, top hold +7.6 ps at the fast corner (run 031)
   * - D1
     - With writes and hitting lookups in each cycle, ``test=workload``
       drains at 4.028 cycles a line against 4.0 (run 011). After a
       refresh the rank that drained alone runs short of bank groups with
       row hits, a prepared WR of the other rank holds a slice's second
       place through a run, and the refreshed rank opens its banks in bank
       order.
     - medium
     - A prepared WR of the other rank is cancelled when the rank in use
       has a row hit in its slice that finds no place (run 012). ACTs take
       one bank of each group before the next bank of any group (run 013).
       The bank-group round robin looks first at the groups of the fullest
       slices (run 014).
     - ``test=workload`` with the drain trace over 48 seeds, and the held WR
       of ``test=drain_empty`` and the entry reuse of ``test=core_reset``,
       which catch the mutants of the changes (run 019)
     - 4.010 (run 031), mean 4.028 over seeds 1 to 48 (run 014, commit
       704e821), continued in D2
   * - H1
     - The shift constraints held ``scan_en`` at 1 and the functional ones at
       0, so no sign-off session timed its tree to about 48,000 SE pins and
       every clock gate's test enable. The flow freed it under a multicycle
       of four core cycles and a false path to ``reg_clk`` that nothing
       proved.
     - medium
     - ``scan_en`` is free in shift with the shift budget, the flow repairs
       the shift mode as a second mode beside the functional one, and the
       multicycle and the false path are gone. At the top, where
       ``scan_en`` also shifts chain 40 on ``reg_clk``, the tester drives
       both clock ports from one shift clock, so the shift constraints put
       one clock on both and need no bound between clocks (run 030).
     - sign-off's shift timing at both levels, the flat check's shift
       sessions and ``make scan-enable`` (runs 024 and 030)
     - passes at both levels in both modes, with the longest
       ``set_max_delay`` at 0.833 ns (run 031)
   * - H2
     - The hand-off views are read with no input driver, and at the
       constraints' minimum input delay of 0 the slice's ``wr_`` inputs miss
       hold by 1.8 ps at the fast corner (``wr_data[236]``). The slice's
       ``scan_`` and ``cmt_`` and the top's ``csr_`` keep less than 10 ps.
     - medium
     - The hand-off constraints give each input group the minimum delay of
       "Flathead-WDB specification", section "Input hold budgets" (slice
       ``wr_`` 15 ps, ``cmt_`` 5 ps, ``scan_`` 10 ps, top ``csr_`` 5 ps, the
       rest 0), with a margin of 10 ps.
     - the input hold step of ``make handoff`` and its bad cases in ``make
       handoff-bad`` (run 028)
     - passes on the release layouts, least +9.9 ps on the slice's ``rst_n``
       at the fast corner (run 031)
   * - H3
     - The flow had no step after detailed routing, so a violation left by
       routing could be mended only by running the flow again.
     - low
     - A post-route ECO stage at both levels times the routed database at
       both corners and repairs setup, hold, slew and capacitance with
       incremental placement and routing where anything misses. Sign-off and
       the hand-off read its outputs.
     - ``make eco-bad``, which plants a 19.6 ps setup and a 1.5 ps hold miss
       in the routed slice (run 025), and every build
     - passes: nothing to repair on the release layouts, planted misses
       repaired (runs 025 and 031)
   * - H4
     - The slice clock branches were padded at the slow corner alone, and
       repair after the tree moved ``u_slice3``'s gate 20 um away from its
       pads. The boundary skew changed sign between corners, +15.9 ps slow
       in ``u_slice3`` and -9.7 ps fast in ``u_slice1`` (run 023).
     - low
     - Each branch is padded against its worse corner, its last pad is
       trimmed among buffers of three thresholds, and the gates and trunk are
       fixed in place after padding.
     - ``checks/slice_skew.py`` in ``make checks`` (run 026)
     - passes, worst +6.7 ps slow and +4.5 ps fast (run 031, ``make
       checks``)
   * - H5
     - The flow's merged top GDS held the shapes of 318 cells twice, and the
       hand-off wrote a second merge that no DRC or LVS read.
     - medium
     - One merge of the top (``make top-gds``) is judged by sign-off and
       copied by the hand-off, and a check holds every cell in it to one
       source definition.
     - ``make gds-bad``, the ``unjudged_gds`` case of ``make
       handoff-bad``, sign-off's DRC and LVS (run 027)
     - passes: the top's DRC and LVS on the single merge give release
       1.0's results (run 027), and the release merge defines its 397
       cells once (run 031); with pin placeholders in the slice's GDS both
       levels' DRC and LVS pass with no M4.W.3 marker (run 032), and every
       build delivers that layout since commit d676bc6
   * - H6
     - The integration notes gave figures of run 021, made before the
       scheduler changes, the specification said that RVT replaced cells
       after routing, which no step did, and the entry reuse test rested on
       an allocation order that no document stated.
     - low
     - The notes' tables come from the release run, the specification
       gives the threshold mix that the flow leaves, and "Flathead-WDB slice
       ports" states the allocation order.
     - a release run and ``test=core_reset``
     - passes: the notes' tables give run 031, the threshold mix and the
       allocation order are stated
   * - H7
     - Scripts changed after the last whole run failed in the release run:
       the flat check's shift sessions lacked the shared ``scan_en``
       script, ``make scan-enable`` at the top read no slice view and
       stopped on the unlinked slices, the hand-off still wanted
       ``scan_en`` held at 1 in shift, and the layout picture's rule named
       no GDS.
     - low
     - Each script was mended (commits bfb2bbc, feb54a6, 5d01734 and
       6062760), and each step was run again on the release build.
     - ``make checks``, ``make scan-enable``, ``make handoff`` and ``make
       doc/layout.png`` on the build of run 031
     - passes (run 031)
   * - D2
     - After run 014, ``test=workload`` still drains at 4.010 cycles a line
       on seed 1 and 4.028 over seeds 1 to 48. Both ACT request machines
       wait out TRFC on banks of a rank in refresh, so the rank that drains
       alone gets no ACT for some 400 cycles. The first row hit of a
       refreshed rank ends a run far past RANK_RUN and cancels its prepared
       WRs, the refreshed rank changes back after one or two WRs, and the
       old rank restarts from places that settle for five cycles after their
       cancel. A slice can spend both places on one bank group.
     - medium
     - No ACT request for a rank in refresh. A cancelled place is free after
       its ``cmt_``, with its bank guarded. The other rank has work with row
       hits in four bank groups, and a run past RANK_RUN waits for two of
       its prepared WRs. One place for each bank group of a rank in a slice
       (run 034).
     - ``test=workload`` with the drain trace over seeds 1 to 96: 1,829
       cycles lost over seeds 1 to 48 before, 574 after; mean of seeds 2 to
       48 from 4.028 to 4.009 (run 034). The bank sweep of
       ``test=drain_empty`` caught a one-cycle switch fault of the first
       version.
     - open: 4.003 on seed 1, one 4-cycle gap in a rank's own refresh
       recovery (runs 034 and 036); the slice's mutant score fell to 25 of
       30 and the gating bench's ``test=core_reset`` stops, both open (run
       036); the score is 27 of 30 again with ``test=slice_entries`` (run
       038, rows M1 to M9)
   * - H8
     - The top's DRC reports 469 markers of M4.W.3 on the supply pins of
       the register files inside the slices, whose cells are empty in the
       slice's GDS, so the M4 of their vias stands alone at the top.
     - low
     - The slice's delivered GDS carries each ``fakeregfile_64x64`` cell
       with its LEF pin shapes, which the macro's own layout replaces at the
       final merge, and the cell check holds those cells to the pins alone.
     - sign-off's DRC and LVS of both levels, ``make gds-bad``
     - passes: both levels' DRC and LVS clean, no M4.W.3 marker (run 036)
   * - H9
     - The idle power ratio rose from 12.41% (run 023) to 13.08% (run 031)
       with no stated cause, 1.9 points from the limit.
     - low
     - ``tests/power/power_groups.py`` splits the change by cell group. The
       top's clock tree has 96 more leaf buffers on the running branches of
       ``core_clk`` after the placement changes of run 024, which give 0.62
       of the 0.67 points (run 033).
     - run 033, and ``make sim-power`` in each release run
     - explained (run 033); 13.81% in run 036, not split by group
   * - H10
     - The README's placed timing gave runs 010 and 014, not the release's
       own layouts.
     - low
     - The README gives the placed slack of the release run at both levels.
     - the README's targets table
     - given: slice +22.1 ps, top -45.3 ps, which misses the budget by
       3.6 ps (run 036)
   * - H11
     - The data buses show coupling shares up to 83.9% against routed
       margins of 7.6 to 15.5 ps, and no figure ties the two.
     - low
     - ``make crosstalk`` bounds the delay that coupling adds, and ``make
       bus-coupling`` gives the 20 nets of each bus with the highest share
       and their slack with and without the bound. "Flathead-WDB integration
       notes", section "Crosstalk", gives the figures.
     - ``make crosstalk``, ``make bus-coupling``
     - analysed (run 044); the paths left negative are rows X2 to X6
   * - H12
     - The timing-driven placer's repair removed ``reg_rst_n``'s port buffer,
       which sign-off's electrical check wants, and sign-off read a shift
       hold path from a ``reg_clk`` register to a ``core_clk`` register at
       -2.6 ps at the fast corner, which the ECO stage could not see, since
       it timed the functional constraints alone.
     - medium
     - Placement repair puts back and keeps a buffer on every input port that
       meets logic directly. The ECO stage times both modes, asks the flow's
       hold margin of the shift paths between the two clock ports' registers,
       and runs each repair only where something misses.
     - sign-off's electrical and timing groups at the top (run 035), and
       ``make eco-bad``
     - passes: electrical and timing at both levels (runs 035 and 036),
       ``make eco-bad`` after commit 7903659
   * - H13
     - The gating bench's ``test=core_reset`` stalls on seed 1 (run 036):
       the arbiter model's directed ACT for the first cycle after a core
       reset opens a bank of rank 0 after its PREA, the REF never becomes
       legal, and the block's ACT to that rank is neither accepted nor
       voided.
     - medium
     - The arbiter model holds a directed ACT back while its rank's refresh
       is under way. It fails a run on any ACT between a rank's PREA and its
       REF, and on a presented command that waits past a bound drawn from
       the DDR5 timing (888 cycles at the reset values).
     - ``test=core_reset`` on seeds 1 to 48 in both benches (run 037)
     - passes: both benches (runs 037 and 041)
   * - H14
     - A REF reported in the cycles after ``core_rst_n`` rises finds the
       bank tracker still in reset, and the block presents an ACT 351
       cycles after it against TRFC 354 (gating bench, seed 36, run 037).
     - high
     - The tracker starts every timer at zero in reset, so that the block's
       first PRE and ACT after a core reset are legal against every
       command reported during the reset. "Flathead-WDB interface",
       section "Clocks and resets", states the rule.
     - ``test=core_reset``, whose reset report test places another
       source's PREA, REF, ACT, WR and PRE from before the fall of
       ``core_rst_n`` to ten cycles after its rise, and the DDR5 checker,
       which holds the block to those reports (run 037)
     - passes (run 041); fails the old tracker in all 21 resets (run 037)
   * - H15
     - The top places at -45.3 ps against the budget of -41.7 ps (run 036),
       on the WR pick, whose group and place are encoded and decoded again
       through 22 cells.
     - medium
     - Each place's bank group and its side of the round-robin start are
       registered, every pair of places is ordered from registers, and each
       pool masks that order. A region for the scheduler's registers was
       tried and dropped (-68.7 ps).
     - the placed slack of the release run, run 040
     - passes: -15.8 ps (run 041)
   * - H16
     - The functional constraints time the scan ports, and the wire from a
       west scan port to ``u_slice2`` is the longest of the top (-25.8 ps
       placed in run 034).
     - low
     - The ports stay timed, because the specification's limits give them a
       budget in both modes and sign-off requires each mode's constraints
       to set it. Repair meets them with buffers.
     - sign-off's timing at the top
     - passes: scan input to ``u_slice2`` +33.9 ps and scan output +77.9 ps, routed (run 041)
   * - H17
     - The idle ratio rises from 13.08% to 13.81% between releases 1.1 and
       1.2, 1.19 points below the bar.
     - low
     - No fix. The top's clock tree, built for the scheduler of run 034,
       has 22 more running leaves, and 56 new registers run in idle.
     - ``make sim-power``, run 039
     - explained (run 039); 12.60% in run 041
   * - H18
     - The scheduler computes its rank switch condition twice, names the
       guard of a cancelled WR's bank SETTLE_WAIT, and the placement
       repair's port loop scans every load after the first bare one.
     - low
     - One wire (``switch_now``) feeds both registers, the constant is
       GUARD_WAIT, and the loop stops at the first bare load. Nothing else
       changes.
     - every bench run, and the release run
     - done (commits c6db447, c06cc90, d13cc68; run 041)
   * - H19
     - The integration notes' tables and the hand-off views of release 1.2
       were not renewed from its release run.
     - low
     - Both are renewed from the release run of 1.3.
     - ``make handoff``, "Flathead-WDB integration notes"
     - done: both renewed from run 041
   * - M1
     - Survivor 7, ``in_bank[840]`` stuck at 0: slice 0 never offers local
       bank 13 while its only line is in entry 8. No bench run left a line
       there after the scheduler of run 034.
     - medium
     - ``test=slice_entries`` steers the last line of each local bank of
       slice 0 into each of its 64 entries through the write port and
       requires it drained last in its bank, within a bound.
     - ``test=onegroup+slice_entries``; all 1,024 bits of ``in_bank`` held
       at 0 in a copy of the RTL (run 038)
     - caught (run 038)
   * - M2
     - Survivor 6, bit 49 of ``new_hit_blocked`` inverted: a lock in the
       cycle after a new row hit of a bank takes the new line and the
       older line in entry 49 together.
     - medium
     - ``test=slice_entries`` locks the only row hit of bank 13, in entry
       49, while a second line of its row takes an entry 1 to 5 cycles
       after IDLE_CYCLES; the WR must carry the older line's column.
     - ``test=onegroup+slice_entries`` (offset 3)
     - caught (run 038)
   * - M3
     - Survivor 8, ``phase[0]`` stuck at 0 where FILL holds.
     - none
     - Equivalent: FILL holds with bit 0 at 0, and the unused code 3 is
       never reached.
     - reasoning in run 038
     - survivor, equivalent
   * - M4
     - Survivor 19, ``new_ready_blocked`` stuck at 1: a new line is not its
       bank's oldest VALID line for one cycle.
     - none
     - Not reachable from the top: an ACT request reaches S1 four edges
       after the offer that asks for it, and the line behind the offer can
       only leave VALID by a lock on an open, settled row.
     - reasoning in run 038
     - survivor, not reachable
   * - M5
     - Survivor 21, five terms of ``pipeline_idle`` stuck at 1:
       ``sts_empty`` ignores S1 traffic and lookup hits.
     - none
     - Redundant at the top (its own write, request and commit terms cover
       them), except a lookup to a running empty slice, where the mutant
       keeps to the interface and the RTL does not (M9).
     - reasoning and a probe run in run 038
     - survivor, redundant
   * - M6
     - Survivor 96, ``~prep_act_valid`` stuck at 1 in ``pipeline_idle``.
     - none
     - Redundant at the top: an ACT answer goes to a slice whose line waits
       for that ACT, so ``sts_count`` is above 0 then.
     - reasoning in run 038
     - survivor, redundant
   * - M7
     - Survivor 103, ``~next_free_any`` stuck at 1: the next free entry is
       picked again in every cycle.
     - none
     - Not reachable from the top: ``wr_ready`` lets a write into a slice
       with one FREE entry only in the cycle after the write that took the
       other, where the pick is the RTL's.
     - reasoning in run 038; a full slice 0 at write gaps of 1 to 4 did
       not catch it
     - survivor, not reachable
   * - M8
     - Survivor 106, ``phase == SETUP`` stuck at 1 for ``engine_col``.
     - none
     - Equivalent: ``prep_wr_col`` takes the column only at
       ``answer_fill``, and the locked entry and its address stay from
       SETUP to then.
     - reasoning in run 038
     - survivor, equivalent
   * - M9
     - While lookups keep reaching an empty slice whose clock runs,
       STATUS.EMPTY reads 0, and drain mode and CTRL.FLUSH stay on, with
       nothing buffered, because each lookup in S1 clears the slice's
       ``sts_empty``. After a flush of slice 0 with a lookup in every cycle,
       reads sampled 10 and 352 cycles after the last DFI beat give EMPTY 0,
       DRAIN 1 and FLUSH 1.
     - medium
     - STATUS.EMPTY counts each slice's lines (``sts_count``) in place of
       its empty flag, which still keeps the slice's clock running
       (b1b5409, ``wdb_sched.sv`` only).
     - ``test=empty_lookups`` in the run ``test=csr+empty_lookups``: a
       flush of slice 0 with a lookup to it in every cycle, EMPTY 1 sampled
       1 to 6 cycles past the bound after the last DFI beat, then FLUSH 0
       and DRAIN 0, also after the lookups stop
     - passes (run 038) with b1b5409, fails on the RTL without it
   * - X1
     - Under the crosstalk bound at the slow corner, the slices' registers
       are clocked 32 ps later and the top's 9 ps later, on the layouts of
       release 1.3, so the boundary skew reaches +37.5 ps at ``u_slice0``
       and +31.7 ps at ``u_slice2`` against its 30 ps budget. The clock nets
       above the leaves have coupling shares up to 74.5% in the slice and
       57.1% at the top.
     - medium
     - The top's clock nets above the leaves (219 nets) are routed with
       double width and spacing on M5 to M7 (``clock_rule.tcl``). The same
       rule on the slice's 130 nets signed the slice off but grew its pin
       loads, and every top on those views missed setup on the
       ``scan_out`` ports after routing, so the slice keeps the tree
       builder's rule on its upper half (run 042).
     - ``make crosstalk`` (``crosstalk_skew.txt``, clock arrival table),
       ``make clock-coupling``
     - done for the top (run 044): boundary skew under the bound +21.1 ps slow, -5.6 ps fast; the top's clock nets above the leaves have a weighted coupling share of 27.8% against 21.4%, since double width adds coupling to the layers above and below; the slice's tree is open
   * - X2
     - Under the bound the write data to the south slices and the forward
       data back lose up to 119 ps and 95 ps of setup on release 1.3
       (-90.7 ps from ``u_ingress.write_data[212]`` to ``u_slice1``, -60.2
       ps from ``u_slice1`` to ``combine_data[505]``), through chains of ten
       repair buffers that drive 10 to 23 fF of bus wire each.
     - medium
     - Double spacing on the 10,188 bus nets routed, but crowded the spine:
       the ``scan_out`` ports then missed by 138.7 ps after routing and the
       ECO stage left 93,951 router violations, so the rule was dropped
       (run 042). No fix is in the layout.
     - ``make crosstalk``, ``make bus-coupling``
     - open (run 044): -66.3 ps top to slice, -35.4 ps slice to top under the bound; +40.3 and +19.6 ps without it; run 050: -103.4 ps and -32.6 ps
   * - X3
     - Under the bound the slice's lookup compare misses setup by 114.7 ps:
       ``lkp_addr_s1[27]`` drives 20.8 fF of broadcast wire through repair
       buffers to the 64 comparators, and the hit reduces to
       ``lookup_index`` in the same cycle.
     - medium
     - Double spacing on the 515 lookup and write address broadcast nets
       raised the slice's global route overflow from 194 to 3,170 tracks
       (11.9% of the slice over capacity), so it was dropped. The compare
       loop cannot be pipelined ("Flathead-WDB specification", section
       "Write").
     - ``make crosstalk``
     - open (run 044): -114.7 ps under the bound, +28.4 ps without it; in run 048 the slices' worst path under the bound is from the age matrix, ``u_age.oldest_ready[48]`` to ``u_ctrl.prep_act_row[3]``, at -92.6 ps (+62.1 ps without it), and so in run 050
   * - X4
     - Under the bound the register port's path from ``u_regs.hold_addr``
       to ``u_regs.core_rdata``, under its one-period maximum delay, misses
       setup by 29.0 ps on release 1.3: it carries 12 hold buffers, each
       with its own coupled wire.
     - low
     - none; listed
     - ``make crosstalk``
     - open (run 044): -56.8 ps under the bound, +19.6 ps without it; run 050: -48.6 ps
   * - X5
     - Under the bound the scan paths miss setup in ``func`` on release
       1.3: from ``scan_in`` ports into the slices' first scan flops (-47.7
       ps), and from the slices' last scan flops to ``scan_out`` ports
       (-10.2 ps), whose nets cross the die to the west edge.
     - low
     - none; listed. In ``shift`` the same paths have over 2 ns of slack
       under the bound.
     - ``make crosstalk``
     - open (run 044): -65.2 ps at ``scan_in[26]`` into ``u_slice3`` under the bound; the scan outputs keep +18.2 ps; run 050: -48.2 ps at ``scan_in[16]`` into ``u_slice2``
   * - X6
     - Under the bound at the fast corner (no coupling) hold at an input
       register of the register port misses, ``csr_wdata[21]`` into
       ``u_regs.wdata_pin[21]``, -3.2 ps on release 1.3.
     - low
     - none; listed
     - ``make crosstalk``
     - open (run 044): the worst hold under the bound is now ``scan_in[36]`` into ``u_banks.since_group_write[11][7]``, -2.4 ps in ``func`` and -2.5 ps in ``shift``; run 050: ``scan_in[36]`` into ``u_banks.since_group_write[7][7]``, -2.6 ps and -3.1 ps
   * - X7
     - With the slice's clock rule the top's slice branch padding did not
       settle: tap delays and pads grew together for 60 rounds and put the
       top's registers at 578.5 ps in place of 404.6 ps.
     - medium
     - The loop takes a pad out of the latest branch before it delays the
       top's tap (332966e).
     - the clock tree stage's log, on the slice views of run 042
     - fixed: 18 buffers and 5.6 ps on those views; 16 buffers and 4.5 ps in run 044
   * - X8
     - The repair before global routing can leave a chain of small buffers
       on a ``scan_out`` port net, 14 to 17 buffers and 350 ps across the
       top where run 041 had 6 and 214 ps, and the repair after global
       routing does not undo it.
     - low
     - The top's ``scan_out`` nets lose their repair buffers before global
       routing and are buffered again from their routed length (51f8589).
     - the global route stage's log
     - done (run 044): 132 buffers taken out, the top routed at +10.7 ps setup before the ECO stage
   * - E1
     - Neither level carries a spare cell, so a late functional fix needs
       new base layers.
     - medium
     - Spare clusters on a grid at both levels, denser over the logic that
       a fix most likely touches ("Flathead-WDB specification", section
       "Spare cells").
     - ``make spare-report``
     - done (run 045): 494 spares in the slice and 611 at the top, none removed, moved or resized at any stage
   * - E2
     - With every other wire held, the ECO router could not reach both pins
       of two abutted spares: 3 violations left inside one cluster.
     - medium
     - The cells of a cluster stand one site apart (9324502).
     - the ECO route stage's log
     - fixed (run 046): 0 violations
   * - E3
     - ECO nets from spares in the west channel between ``u_slice0`` and
       ``u_slice1`` found no free track on their way out past the slice
       corner: 457 violations on M2 to M4, and 271 with M5 and M6 too.
     - medium
     - A spare within 6 um of a partition counts 60 um farther in the
       choice of the nearest spare.
     - the ECO route stage's log
     - fixed (run 046): 0 violations on M2 to M4
   * - E4
     - Each cluster's tie net bore its tie cell's name, which no netlist can
       hold, and sign-off's netlist reader stopped on the routed top.
     - high
     - The tie net is named ``spare_N_low`` (b84e657).
     - sign-off's ``structure`` and ``frozen`` checks
     - fixed (run 045)
   * - E5
     - With the spares in place the slice's input path from
       ``wr_data[320]``, with five hold buffers, read +3.4 ps in the flow
       and -3.2 ps at sign-off, whose mean clock arrival, from which the
       port budgets count, lies 8 ps later.
     - high
     - The slice's repair keeps 10 ps of setup margin in place of 5
       (a3681a8).
     - sign-off's ``slack`` check on the slice
     - fixed (run 045): +11.8 ps
   * - E6
     - The DEF that the ECO's router reads carries no dont_touch, so the
       ECO top's spares lost it.
     - low
     - The ECO's last step sets dont_touch on every spare and tie net again.
     - ``make eco-spare-report``
     - fixed (run 046)
   * - E7
     - A RANK_RUN of 0 is used as 1, so firmware that writes 0 to turn the
       run limit off gets a rank switch, and RANK_GAP, after every WR.
     - medium
     - A RANK_RUN of 0 is used as 255. Release 1.5.1 made the change as a
       metal-only ECO on spares ("Flathead-WDB specification", section
       "Functional ECOs"), and the RTL carries it from release 1.6 on.
     - ``test=rank_run_zero``
     - done (runs 046, 050 and 051)
   * - E8
     - The README's "What is open" called the drain rate the one row of
       ``signoff/pending``, which also lists the crosstalk bound.
     - low
     - The section names every row.
     - the README
     - done
   * - E9
     - Every section of the integration notes but "Flat timing", "Crosstalk"
       and "Read-back" gave run 041's figures.
     - low
     - The notes are renewed from the release runs of 1.5 and 1.5.1.
     - "Flathead-WDB integration notes"
     - done (runs 047 and 048)
   * - E10
     - The top's clock rule of double width raised its clock nets' weighted
       coupling share from 21.4% to 27.8%; double spacing at single width
       was never tried.
     - low
     - Both rules were built on the spare layout (run 047). Double width
       is kept: single width cut the ruled nets' weighted coupling share
       from 26.6% to 20.4% and the worst boundary skew under the bound from
       +29.5 to +25.3 ps, but closed with 15 ps less setup and 5 ps less
       hold after routing and a hold miss of -8.0 ps under the bound.
     - ``make clock-coupling``, ``make crosstalk``
     - tried (run 047), double width kept
   * - E11
     - A spare flop would be a clock sink that the tree builder refuses
       when dont_touch, and a register outside the scan chains.
     - low
     - none; the clusters carry no flop, and a fix that needs a new
       register takes new base layers ("Flathead-WDB specification",
       section "Spare cells").
     - ``make spare-report`` (no flop in the mix)
     - listed; the register port's core reset repair needed three new flops,
       so release 1.6 lays the top out again (run 049)
   * - E12
     - Under the crosstalk bound the ECO's own path from
       ``u_regs.trank_reg[20]`` to ``u_regs.rank_run[4]`` misses setup by
       29.8 ps: its nets run up to about 40 um from x1 spares among held
       wires, and it has +151.7 ps without the bound.
     - low
     - The spares were chosen for distance alone. Release 1.6 synthesizes
       and places this logic with the rest of the top.
     - ``make crosstalk``
     - closed (run 050): the ECO's path is gone, and no ``rank_run`` register is among the worst endpoints listed under the bound
   * - C1
     - The testbench's register port monitor let ``csr_ack`` rise up to
       four ``reg_clk`` periods into a core reset for an access pending at
       its assertion, which is the window in which a write was lost.
     - high
     - The monitor fails on any ``csr_ack`` that rises while
       ``core_rst_n`` is low, and on the acknowledge of an access pending at
       the assertion that comes sooner than 4 ``core_clk`` and 2 ``reg_clk``
       periods after ``core_rst_n`` rises.
     - every run of the testbench; it fails ``test=core_reset`` and
       ``test=csr_core_reset`` on the RTL before the repair of S6
     - done (run 049)
   * - C2
     - The reasons of three register port crossings were not true during a
       core reset: ``core_rdata`` was reloaded in every core cycle while the
       reset held the acknowledge low, the acknowledge fell while the
       request was high, and the copy of the core reset stage reached the
       front end too late to repeat an access.
     - medium
     - The crossings are declared once for both top configurations, and
       each reason states the repaired front end. The reset stage's copy is
       gone with its synchronizer.
     - sign-off's ``crossings`` check
     - passes (runs 049 and 050)
   * - C3
     - "Flathead-WDB specification", section "Drain", gives each step after
       a WR's acceptance one edge earlier than the RTL: the ``cmt_`` flop at
       *t*\ +2, the entry freed at *t*\ +4 and the slice's beats at *t*\ +5
       to *t*\ +8. DFI still starts at *t* + WLAT.
     - low
     - The section gives the RTL's edges: the ``cmt_`` flop, the freed WR
       place and the delay line's stage 0 at *t*\ +2, the entry freed at
       *t*\ +4, the ``drn_`` beats at *t*\ +5 to *t*\ +8, the staging
       writes at *t*\ +7 to *t*\ +10 and the staging reads at
       *t*\ +WLAT-1 to *t*\ +WLAT+2. WLAT is still at least 9, so the range
       from 12 still leaves three cycles for register stages.
     - the RTL, read edge by edge; a trace of the first WR of
       ``test=idle`` (seed 1, WLAT 19) at the slice ports and in the staging
       FIFO; the staging FIFO alone, whose DFI data is stale at WLAT 8 and
       correct at 9, and correct at WLAT 28 with 40 lines 4 cycles apart.
       These traces are not part of the testbench, so no regression holds
       the inner edges.
     - closed
   * - C4
     - "Flathead-WDB specification", section "Register access", gives 5
       ``core_clk`` cycles for the request crossing and the access in the
       core, where at most 3 cycles to the acknowledge (4 to the write
       landing) are counted from the RTL.
     - low
     - The section counts the rising request as the other levels, a
       crossing and the core's turn (4 ``core_clk`` cycles), with the
       acknowledge at the third ``core_clk`` edge after the request (the
       fourth if the first sample resolves low) and the write one edge
       later. A whole handshake is 8 ``reg_clk`` and 8 ``core_clk`` cycles,
       46.7 ns, which is the ``reg_rst_n`` need in "Minimum lengths". The
       repeated access's acknowledge comes at most 4 ``core_clk`` cycles
       (3.3 ns) after its request, still before the next ``reg_clk`` edge.
     - the RTL, read edge by edge; a trace of the first 12 accesses of
       ``test=csr`` (seed 1), in which the acknowledge rose at the third
       ``core_clk`` edge after the request, and the select flop of the one
       write among them at the same edge. The trace is not part of the testbench, and a first
       sample that resolves low cannot occur in this simulation.
     - closed
