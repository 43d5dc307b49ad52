033: idle power ratio by cell group
===================================

The idle ratio rose from 12.41% in release 1.0 (run 023-release-1.0, commit
8a912d6) to 13.08% in release 1.1 (run 031-release-1.1, commit eab19cf). No
power run was made for this record. The ten power runs in the build folder of
each release were read again, and ``tests/power/power_groups.py`` split both
windows by cell group. The RTL, the bench, the power configurations and the
windows (idle 3125.8 to 6461.8 ns, workload 1884.0 to 6864.0 ns) are the same
in both releases, so the change comes from the layouts alone.
``idle_ratio.py``, run again on both folders, gives the recorded 12.41% and
13.08%.

Cause
-----

The top's clock tree buffers account for 0.62 of the 0.67 points. The top's
tree runs in idle down to its clock gates, and in release 1.1 it has 96 more
leaf buffers on the running branches of ``core_clk`` (235 against 139). Each
of them switches at 1.2 GHz in both windows. The leaves draw 3.533 mW in idle
against 3.106 mW, and 0.384 mW of the 0.428 mW added is the internal power of
the new buffers, since the pins they drive grew only from 2,252 to 2,339.
The group adds the same 0.42 mW to both windows, and that raises the ratio
because the idle figure is an eighth of the workload's.

.. code-block:: text

   power groups:                                       cells                  idle mW                 workload mW
   power groups: level   group                 before  after   before   after  change    before    after   change  points
   power groups: top     clock tree buffers       216    321   3.8249  4.2423 +0.4174    3.8752   4.2908  +0.4156  +0.624
   power groups: top     clock trunk and taps      13     13   0.1370  0.1384 +0.0014    0.1370   0.1384  +0.0014  +0.002
   power groups: top     slice clock pads          12     12   0.0252  0.0298 +0.0046    0.0252   0.0298  +0.0046  +0.007
   power groups: top     clock gates              959    959   0.6184  0.5905 -0.0278    1.9874   1.9593  -0.0281  -0.041
   power groups: top     hold buffers            4006   4738   0.0047  0.0016 -0.0031    0.6398   0.6567  +0.0169  -0.009
   power groups: top     repair buffers         22461  22340   0.1656  0.1853 +0.0197    7.2804   7.1317  -0.1487  +0.065
   power groups: top     port buffers            1346   1352   0.0034  0.0016 -0.0019    0.6419   0.6451  +0.0032  -0.004
   power groups: top     logic and registers    30442  30657   2.1158  2.1346 +0.0188    8.0096   8.1319  +0.1223  +0.006
   power groups: slices  clock tree buffers       215    196   0.0055  0.0052 -0.0003   16.2650  16.0564  -0.2086  +0.044
   power groups: slices  logic and registers    39938  40002   0.1645  0.1505 -0.0139   10.5086  10.4515  -0.0570  -0.012
   power groups: idle 7.2530 to 7.6660 mW, workload 58.4638 to 58.6164 mW of standard cells
   power groups: ratio 12.41% to 13.08%, +0.67 points

The tree builder was given the same 6,503 sinks of ``core_clk`` and the same
options in both releases. Its log
(``build/pd/logs/asap7/wdb_top/base/4_1_cts.log``) gives 288 buffers with
256 leaves in release 1.1, against 198 with 159 in release 1.0. Up to the
tree both logs run the same commands and differ only in paths, warnings and
one moved tie cell, so the builder was given another placement. Most of the
new leaves are small, with 63 BUFx4 and 48 BUFx8 in release 1.1 against 15
and 17. The routed leaves drive 10.0 pins on average, against 16.2 (counted
in the routed netlist of each top power run).

The placement and its repair changed with run 024. Since then the flow's
functional constraints hold ``scan_en`` at 0, where they left it free under a
multicycle path, and repair at placement times the shift mode as a second
mode. In
release 1.1 that repair inserted 1,037 buffers and resized 30,387 cells,
against 479 and 18,895 in release 1.0 (``3_5_place_dp.log``). The build of
run 029 (commit 365385b), which carries run 024's changes but not run
030's, already has 267 leaf buffers on ``core_clk``.

The other changes of the release move the ratio by less than 0.07 points
each:

- The slice clock pads of run 026 are the same 12 cells. The last pad of
  each branch is now a BUFx3, BUFx4 or BUFx4f in place of a BUFx2, which adds
  0.005 mW.
- The top has 732 more hold buffers, the shift mode's hold repair of runs
  024 and 030 among them. Their nets do not switch in idle, and the group
  draws 0.002 mW there.
- The top's repair buffers add 0.020 mW in idle and lose 0.149 mW in the
  workload, which together give 0.065 points.
- The slices lose 0.016 mW in idle and 0.235 mW in the workload. Of the
  workload's loss, 0.209 mW is in their own clock trees (196 buffers in each
  slice against 215). The smaller workload adds 0.022 points.

Results
-------

Power is standard cells alone at the typical corner, with the four slices
added, in mW. The points of each row add up to the ratio's change.

.. list-table::
   :header-rows: 1

   * - Group
     - Idle, 023
     - Idle, 031
     - Workload, 023
     - Workload, 031
     - Points
   * - Top clock tree buffers
     - 3.825
     - 4.242
     - 3.875
     - 4.291
     - +0.624
   * - Top clock trunk, taps and slice clock pads
     - 0.162
     - 0.168
     - 0.162
     - 0.168
     - +0.009
   * - Top clock gates
     - 0.618
     - 0.591
     - 1.987
     - 1.959
     - -0.041
   * - Top hold buffers
     - 0.005
     - 0.002
     - 0.640
     - 0.657
     - -0.009
   * - Top repair and port buffers
     - 0.169
     - 0.187
     - 7.922
     - 7.777
     - +0.061
   * - Top logic and registers
     - 2.116
     - 2.135
     - 8.010
     - 8.132
     - +0.006
   * - Slices, all groups
     - 0.358
     - 0.342
     - 35.868
     - 35.633
     - +0.022
   * - Total
     - 7.253
     - 7.666
     - 58.464
     - 58.616
     - +0.672
   * - Ratio
     - 12.41%
     - 13.08%
     -
     -
     -

No change was made. The ratio keeps 1.92 points below its limit of 15%.

What was read
-------------

In the build folders of runs 023 and 031:

- ``build/sim/power/*/power/instances.tsv`` and ``report.json`` of the ten
  power runs, through ``power_groups.py`` and ``idle_ratio.py``
- ``build/sim/power/wdb_top_idle/layout/final.v``, for the leaf buffers'
  pins
- ``build/pd/logs/asap7/wdb_top/base/4_1_cts.log`` and ``3_5_place_dp.log``

In the build folder of run 029, only the top's ``4_1_cts.log``.

Not checked
-----------

The tree builder was not run again on release 1.0's placement with release
1.1's scripts, or the other way round. Which difference in the placement
makes it split the leaves is therefore not known, and neither is whether the
constraint on ``scan_en`` or the repair in both modes brought it. The hold
buffers were not split by mode, because their names do not carry it. Every
figure is at the typical corner without glitches, as the power runs compute
it.
