034: ACT requests in refresh, free places and rank changes
==========================================================

Cause
-----

Run 014 left ``drain_cycles_per_line`` at 4.010 on seed 1 and at a mean of
4.028 over seeds 1 to 48, with most of the loss in three settings: while
the other rank is in refresh, at a rank change, and while a rank recovers
from its own refresh. The trace of run 014's design over seeds 1 to 48
(``tests/drain/run.sh`` and ``tests/drain/seeds.sh``) splits the 1,829
lost cycles as follows:

.. code-block:: text

   484 cycles  other rank in refresh, tCCD_L_WR (prepared WRs only in recent groups)
   377 cycles  after a rank change, prepare pipeline latency
   266 cycles  own refresh recovery, prepare pipeline latency
   106 cycles  other rank in refresh, row hit, no WR requested

The largest share was a fault. A print of both ACT request machines in
seed 16 showed them in ACT_READY for banks 54 and 62 of rank 1 from before
cycle 3070 to past 3110, while rank 1 was in refresh and ``act_rank_ok``
held them back. The REF voids the requests that are in flight when it is
reported, but a bank closed by the REF needs an ACT at once, so both
machines took new requests for the refreshing rank and held them through
TRFC. Rank 0, which drained alone, had closed banks with lines in bank
groups 1, 4 and 6 and ``act_ok`` set, yet no ACT went out, and its WRs
waited on TCCD_L_WR in the few groups that still had row hits:

.. code-block:: text

   DRAIN DBC 3101 ... start 00 state 3/3 bank 54/62 rank_ok 01 ready 00
   DRAIN DBG bank r0g1b3 open 0 unknown 0 settled 1 pre_ok 1 act_ok 1 has_place 0
   DRAIN GAP cycle 3108 rank 0 gap 8 to bg3, run WR 109, REF 1902/335 ago: tCCD_L_WR (prepared WRs only in recent groups); other rank in refresh

The rank changes lost cycles in two ways. After the other rank's refresh,
the rank that drained alone is far past RANK_RUN, so the first row hit of
the refreshed rank ended its run at once and cancelled its prepared WRs.
The refreshed rank had one or two WRs and then changed back, and the old
rank restarted from places that were still settling for five cycles after
their cancel. A slice could also spend both places on one bank group
(run 014's steady gap at 6811), whose second WR must wait TCCD_L_WR.

Change
------

Four changes to ``wdb_sched`` and one output of ``wdb_banks``, each stated
in "Flathead-WDB specification", sections "WR places", "Command choice" and
"Rank grouping":

- ACT requests leave out a rank in refresh, and a ready request whose rank
  enters refresh is dropped (``rank_refresh`` from the bank tracker).
- A cancelled place is free from the cycle after its ``cmt_``, and a guard
  of its own keeps PREs and new requests off its bank for the six cycles
  that the settling place used to.
- The other rank has work once it has row hits or places in four bank
  groups, or has waited 24 cycles with fewer. A run past RANK_RUN goes on
  until the other rank has two prepared WRs, or for 16 cycles at most.
- A slice keeps at most one place for each bank group of a rank.

The switch can now come in the cycle in which the other rank's WRs become
ready, and the WR pick read the registered preferred flags one cycle after
the switch flag, which emptied its pool for that cycle. The first bench run
caught it in ``test=drain_empty`` (a WR of the bank sweep one cycle late),
and the pick now reads a registered copy of the switch flag.

The first placement of the new top missed by 25.5 ps on the ACT pick's
rotating start, whose adder and enable followed the 64-bit pick in one
cycle, and by 8.9 ps on the WR pick, whose pool was chosen before the group
round robin. The start now moves one cycle after a start, from the
registered pick, which no start can follow in that cycle. The WR pick runs
on the preferred and on all places side by side, with the start group
registered, and the pool is chosen at the end. Neither changes a decision
(the seed figures below are the same before and after).

Two other steps were tried on seeds 1 to 96 and dropped, because neither
moved the mean beyond the spread between the two halves of the seeds
(about 0.004): a third ACT request machine (4.0097 against 4.0089) and
six bank groups in place of four for the other rank's work (4.0080
against 4.0082 over seeds 1 to 48).

Results
-------

Seeds 2 to 48 judged each step, with seeds 49 to 96 as a second sample for
the chosen one and for the ablations. Seed 1, which sign-off drives, was read
once the change was chosen. Without any one of the four changes the mean of
seeds 1 to 48 is 4.0114 (no free places), 4.0122 (no switch hold) and
4.0171 (neither), and the refresh fix alone gives 4.0269.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014 design (commit 48d3530)
     - This change
   * - ``drain_cycles_per_line``, seed 1
     - 4.010
     - 4.003
   * - ``drain_cycles_per_line_all``, seed 1
     - 4.145
     - 4.107
   * - gaps / cycles lost, seed 1
     - 6 / 14
     - 1 / 4
   * - mean of seeds 2 to 48
     - 4.028
     - 4.009
   * - mean of seeds 49 to 96
     - 4.033
     - 4.009
   * - seeds at 4.000, of 96
     - 0
     - 11
   * - mean over all WRs, seeds 1 to 48, and its floor
     - 4.169, floor 4.113
     - 4.117, floor 4.109
   * - cycles lost, seeds 1 to 48
     - 1,829
     - 574

``tests/drain/floor.py`` on the new logs gives a scheduler loss of 0.008
cycles a line over all WRs (0.056 before), all of it in same-rank gaps.

The one gap left in seed 1 is at cycle 7332, 486 cycles after rank 0's REF,
while rank 0 still opens its banks one ACT at a time. Bank group 4 of rank 0
had no row hit until its bank 2 was opened at cycle 7312, and the WR that
followed was 4 cycles late:

.. code-block:: text

   DRAIN GAP cycle 7332 rank 0 gap 8 to bg7, run WR 18, REF 486/1253 ago: row hit, no WR requested; own refresh recovery
   DRAIN GAP   at cycle 7325: past tCCD_L_WR 456, prepared 037, requested 12 (fill wait -), open row hits 012347, lines 01234567, ACT requests 67, port 7331 ACT 7327 PRE

The lines of a rank that was in refresh sit on many rows, about one line a
bank, so the first WRs after a refresh need about one ACT each, and two ACT
requests in flight give one ACT every six cycles (cycles 7222 to 7330 of
seed 1). A third request machine gave no better mean, as said above.

Layout
------

The top was synthesized, placed and routed at commit d0d7d0f with the
slice of run 031 (whose inputs did not change), at 8 threads. Synthesis
gives 31,865 cells (32,013 before the pick restructuring). After placement
the scheduler's worst path is +0.2 ps (``u_slice0/ofr_rowhit[4]`` to
``request_start[0]``), and the three endpoints that miss are port paths:

.. code-block:: text

   paths: setup WNS -25.8 ps, TNS -32.4 ps; hold WNS -8.6 ps
   paths:     1 endpoints, worst   -25.8 ps  scan_in[*] -> u_slice2/scan_in[*]
   paths:     1 endpoints, worst    -3.6 ps  u_ingress.write_addr[*] -> u_slice2/wr_rowhit
   paths:     1 endpoints, worst    -3.0 ps  u_ingress.compare_row[*][*] -> u_slice3/wr_rowhit

Areas in the run table include the slices and the staging macros. The placed slack stays within the budget of 5% of the period (-42 ps), and
the repair after the tree and global routing closes it. No placement region
was given to the scheduler, since its cone now passes at placement with the
spine as it is. The routed top needs no ECO repair:

.. code-block:: text

   eco: before: slow setup, worst slack 12.4 ps, 0 failing endpoints, TNS 0.0 ps
   eco: before: fast hold, worst slack 6.5 ps, 0 failing endpoints, TNS 0.0 ps
   eco: nothing needs repair at slow and fast, so the routed database is kept as it is
   flow results wdb_top: PASS

Checks
------

``signoff run --only lock,design,bench,coverage`` passes at the top with 16
of 16 bench items and the figures ``bench_drain_cycles_per_line=4.003`` and
``bench_drain_cycles_per_line_all=4.107``. The slice is unchanged. The
seed figures are the trace's own runs (``tests/drain/seeds.sh`` over seeds
1 to 96), not sign-off figures. The goal of at most 4.0 is still missed on
seed 1, by the one gap above, so the drain row stays in
``signoff/pending``.
