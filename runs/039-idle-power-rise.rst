039: idle power ratio rise of release 1.2
=========================================

The idle ratio rose from 13.08% in release 1.1 (run 031-release-1.1, commit
eab19cf) to 13.81% in release 1.2 (run 036-release-1.2, commit 12d8a91). No
power run was made for this record. The ten power runs in the build folder
of each release were read again, and ``tests/power/power_groups.py`` split
both windows by cell group. ``idle_ratio.py --limit-pct 15``, run again on
both folders, gives the recorded 13.08% and 13.81%.

The bench, the power configurations and the constraints are the same in
both releases. The top's RTL is not, since run 034 changed the scheduler
(``rtl/wdb_sched.sv``, ``rtl/wdb_banks.sv`` and ``rtl/wdb_top.sv``). In
both releases the workload window runs from 1884.0 to 6864.0 ns, and the
idle window holds 3,336 ns of refresh alone. The idle window now starts at
3110.8 ns rather than 3125.8 ns, because the bench's idle test drains its
burst 15 ns sooner.

Cause
-----

The top's clock tree buffers account for 0.65 of the 0.73 points, and the
new scheduler's registers for 0.12 more. Both come from run 034's RTL
together with the tree that the builder made for it. The flow changes of
run 035 moved the ratio by less than 0.002 points.

Run 034 adds 91 registers to the top: 89 in ``u_sched``, plus
``rank_refresh`` in ``u_banks``. ``core_clk`` therefore has 6,594 sinks,
against 6,503. Of the new registers, 56 are clocked in idle:

- 46 hang directly on leaves of ``core_clk``: ``guard_wait`` (24),
  ``guard_valid`` (8), ``other_groups`` (8), ``group_start`` (3),
  ``rank_refresh`` (2) and ``switch_seen`` (1).
- 10 sit behind two clock gates that stay open in idle: ``switch_wait`` and
  ``work_wait``, 5 each.

Together the 56 draw 0.082 mW in idle and 0.077 mW in the workload, which
gives +0.12 points. They make up most of the top's "logic and registers"
row (+0.135). The top's registers that are clocked in idle go from 1,511 to
1,567.

The tree builder ran with the same command, options and constraints in
both releases: ``CTS_ARGS``, ``top_cts.tcl`` and ``constraints/`` did not
change. Up to the tree, its two logs
(``build/pd/logs/asap7/wdb_top/base/4_1_cts.log``) differ only in the
placed area, the wire length and one library warning. Its leaf slew aim,
which its LPN-0154 line derives from "the libraries' pace and
-load_ratio", is 33.1 ps in release 1.2. In release 1.1 it was 37.5 ps,
and it is still 37.5 ps in both releases' slice trees. For
``core_clk`` the builder made 315 buffers with 282 leaves, against 288
with 256. The path depth is 7 to 8 against 6 to 7, and the tree has
15,537 um of wire against 14,759.

Because of the sharper edge, each leaf drives fewer pins and the leaves
are larger. In the routed netlist of the top's power runs, 257 leaves of
``core_clk`` run in idle, against 235. They drive 2,401 pins against
2,339, which is 9.3 pins per leaf against 10.0. Among them are 171 BUFx12f
and 31 BUFx4, against 121 and 63. These leaves draw 3.900 mW against
3.508 mW, the same in both windows. The 0.392 mW added gives 0.58 points,
and 0.307 mW of it is internal power. At release 1.1's power per driven
pin, the 62 added pins would cost 0.093 mW (0.14 points). The other
0.299 mW (0.44 points) comes from the builder's denser and larger leaves.
The levels above the leaves add 0.074 mW, mostly switching power into the
larger leaves' inputs (0.11 points). The rest of the group gives back
0.03 points: the ``reg_clk`` tree (12 buffers against 29), the macros'
clock buffers and the buffers behind clock gates.

It is not known what moved the slew aim. Between the two runs, only two of
the builder's inputs differ. One is the placed top, which carries the new
netlist: placement repair ended at -44.3 ps of worst slack, against
-4.2 ps (``3_5_place_dp.log``). The other is the slice's timing views,
which were rebuilt for release 1.2.

Run 035's flow changes hardly enter the ratio:

- Placement repair now buffers input ports again. It added one cell to the
  top, ``port_buffer12358`` (a BUFx3, on ``scan_in[40]``, not a clock
  port), and 9 to each slice. These 37 cells draw only leakage, 0.0007 mW
  in each window. The script files them under "logic and registers", since
  its port pattern knows only ``input*``, ``output*`` and
  ``scan_out_buffer*``.
- The ECO stage's changes (shift mode, repair only where something misses)
  changed no layout. At both levels of both releases the stage found
  nothing to repair and kept the routed database (``7_eco.log``).

The other groups move the ratio by less than 0.13 points each:

- The top's repair buffers grow by 1,054 cells. Global routing's repair
  inserted 16,829 buffers, against 15,686 (``5_1_grt.log``). These cells
  add 0.442 mW to the workload and remove 0.017 mW from idle, which gives
  -0.127 points.
- The top has 515 fewer hold buffers. Hold repair at the tree inserted
  2,597 against 2,785, and at global routing 1,653 against 2,005. The
  workload loses 0.178 mW, which gives +0.043 points.
- The top has 11 more clock gates (970 against 959). They add 0.030 mW in
  idle, which gives +0.040 points.
- The slice clock pads are 10 cells against 12, for -0.011 points.
- The slices, rebuilt from unchanged RTL with the new port buffers, give
  -0.008 points in all.

.. code-block:: text

   power groups:                                       cells                  idle mW                 workload mW
   power groups: level   group                 before  after   before   after  change    before    after   change  points
   power groups: top     clock tree buffers       321    331   4.2423  4.6935 +0.4511    4.2908   4.7914  +0.5006  +0.653
   power groups: top     clock trunk and taps      13     12   0.1384  0.1379 -0.0005    0.1384   0.1379  -0.0005  -0.001
   power groups: top     slice clock pads          12     10   0.0298  0.0224 -0.0075    0.0298   0.0224  -0.0075  -0.011
   power groups: top     clock gates              959    970   0.5905  0.6205 +0.0300    1.9593   2.0081  +0.0488  +0.040
   power groups: top     hold buffers            4738   4223   0.0016  0.0035 +0.0020    0.6567   0.4788  -0.1779  +0.043
   power groups: top     repair buffers         22340  23394   0.1853  0.1683 -0.0170    7.1317   7.5733  +0.4416  -0.127
   power groups: top     port buffers            1352   1340   0.0016  0.0026 +0.0010    0.6451   0.6163  -0.0288  +0.008
   power groups: top     fill and tap cells    201173 201433   0.0000  0.0000 +0.0000    0.0000   0.0000  +0.0000  +0.000
   power groups: top     logic and registers    30657  31209   2.1346  2.2207 +0.0861    8.1319   8.1821  +0.0502  +0.135
   power groups: slices  clock tree buffers       196    205   0.0052  0.0054 +0.0002   16.0564  16.1529  +0.0964  -0.021
   power groups: slices  clock gates             1286   1286   0.0423  0.0415 -0.0008    4.8382   4.8089  -0.0293  +0.005
   power groups: slices  hold buffers            2210   2007   0.0016  0.0017 +0.0000    0.9094   0.7626  -0.1468  +0.033
   power groups: slices  repair buffers          4752   4346   0.1198  0.0765 -0.0433    1.6926   1.5666  -0.1260  -0.045
   power groups: slices  port buffers            1353   1353   0.0223  0.0257 +0.0034    1.6846   1.6094  -0.0752  +0.022
   power groups: slices  fill and tap cells     43655  45147   0.0000  0.0000 +0.0000    0.0000   0.0000  +0.0000  +0.000
   power groups: slices  logic and registers    40002  40001   0.1505  0.1339 -0.0167   10.4515  10.3318  -0.1197  -0.002
   power groups: idle 7.6660 to 8.1541 mW, workload 58.6164 to 59.0425 mW of standard cells
   power groups: ratio 13.08% to 13.81%, +0.73 points

The script prints a row for every group that has cells. Run 033's code
block showed only two of the slices' groups and no fill row. Its totals
and its Results table hold all groups. Where its code block has a row, the
before columns here equal its after columns.

Results
-------

Power is standard cells alone at the typical corner, with the four slices
added, in mW. The points of the rows add up to the ratio's change.

.. list-table::
   :header-rows: 1

   * - Group
     - Idle, 031
     - Idle, 036
     - Workload, 031
     - Workload, 036
     - Points
   * - Top clock tree buffers
     - 4.242
     - 4.694
     - 4.291
     - 4.791
     - +0.653
   * - Top clock trunk, taps and slice clock pads
     - 0.168
     - 0.160
     - 0.168
     - 0.160
     - -0.012
   * - Top clock gates
     - 0.591
     - 0.621
     - 1.959
     - 2.008
     - +0.040
   * - Top hold buffers
     - 0.002
     - 0.004
     - 0.657
     - 0.479
     - +0.043
   * - Top repair and port buffers
     - 0.187
     - 0.171
     - 7.777
     - 8.190
     - -0.119
   * - Top logic and registers
     - 2.135
     - 2.221
     - 8.132
     - 8.182
     - +0.135
   * - Slices, all groups
     - 0.342
     - 0.285
     - 35.633
     - 35.232
     - -0.008
   * - Total
     - 7.666
     - 8.154
     - 58.616
     - 59.043
     - +0.732
   * - Ratio
     - 13.08%
     - 13.81%
     -
     -
     -

No change was made. The ratio is 1.19 points below its limit of 15%.

What was read
-------------

In the build folders of runs 031 and 036:

- ``build/sim/power/*/power/instances.tsv``, ``report.json``, ``*.inputs``
  and ``*.design.json`` of the ten power runs, through ``power_groups.py``
  and ``idle_ratio.py``
- ``build/sim/power/wdb_top_idle/layout/final.v``, for the leaf buffers'
  pins and the clocks of the new registers
- ``build/pd/logs/asap7/wdb_top/base/4_1_cts.log``, ``3_5_place_dp.log``,
  ``5_1_grt.log`` and ``7_eco.log``, and the slice's ``4_1_cts.log``,
  ``3_5_place_dp.log`` and ``7_eco.log``
- the top's ``3_place.sdc``, which is the same in both builds apart from
  paths

In the tree: ``git log eab19cf..12d8a91`` and the diffs of ``flow/``,
``rtl/``, ``constraints/``, ``signoff/`` and ``mk/`` between the two commits.

Not checked
-----------

The tree builder was not run again on one release's placement with the
other's inputs, so it is not known what set the leaf slew aim at 33.1 ps:
the new netlist, its placement and slack, or the slice's new timing views.
No routed DEF was read, and the leaves' wires were not measured beyond the
builder's totals. The 35 new registers that are gated in idle, and the 11
new clock gates, were not traced to RTL lines. Every figure is at the
typical corner without glitches, as the power runs compute it.
