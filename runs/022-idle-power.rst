022: idle power ratio from each slice's own activity
=====================================================

The idle ratio of run 010 took ``u_slice0``'s activity for all four slices,
because the sign-off command computes a hardened block's power on the one
bench instance that its design file names. The four slices see different
traffic in both windows, so ``tests/power/run.sh`` now runs each slice window
once for each instance, in a linked copy of the export whose
``designs/wdb_slice.json`` names that instance, and ``idle_ratio.py`` adds the
four slices' own figures. It fails a slice run whose report hashed another
design file than the one that names its instance.

``make sim-power`` ran the ten runs one after the other under ``taskset -c
13-14`` with ``SIM_THREADS=2``, on the export of commit 08cc9b6 (the RTL and
bench of main at 2481c37) with the slice routed at 23:58 on 2026-12-23 and
the top routed at 00:09 on 2026-12-24, the layouts of run 021. The ten runs
took 2 h 27 min in all: 11 to 15 minutes for a slice run and 6 minutes for a
top run on two free cores, and up to 23 minutes while the flat sessions of
run 021 shared a core.

.. code-block:: text

   idle ratio: part        idle mW   share  workload mW   share  clock idle  clock work  clock kept
   idle ratio: top          7.1449   95.2%      22.3051   38.5%      4.7976      6.1944       77.5%
   idle ratio: u_slice0     0.0891    1.2%       9.0332   15.6%      0.0128      5.2807        0.2%
   idle ratio: u_slice1     0.0897    1.2%       8.9231   15.4%      0.0128      5.2650        0.2%
   idle ratio: u_slice2     0.0893    1.2%       8.8238   15.2%      0.0128      5.2509        0.2%
   idle ratio: u_slice3     0.0895    1.2%       8.8542   15.3%      0.0128      5.2539        0.2%
   idle ratio: clock trees that keep at least half their workload power in idle: top
   idle ratio: idle 7.5026 mW over workload 57.9395 mW of standard cells
   idle ratio: PASS, 12.95% (at most 15%)

The four slices draw 8.82 to 9.03 mW of standard cells in the workload, 2.3%
apart, since each slice sees its own share of the bench's writes and
lookups. In idle all four slice clocks stop at their gates, and each slice
keeps 0.089 mW, almost all of it leakage (the runs give 0.0001 mW of
internal and no switching power), and 0.013 mW of it is counted as clock
tree. The idle figure is therefore the top's: 7.14 mW
of 7.50 mW (95.2%), of which the top's own clock tree, which keeps running, is 4.80
mW (64% of the idle figure, and 77.5% of that tree's workload power). The rest is
the top's flops and leakage.

.. list-table::
   :header-rows: 1

   * - Figure
     - 010-first-full-pass
     - 022-idle-power
   * - slice activity
     - ``u_slice0`` for all four
     - each instance's own
   * - idle, standard cells
     - 7.139 + 4 x 0.089 mW
     - 7.145 + 0.358 mW = 7.503 mW
   * - workload, standard cells
     - 22.267 + 4 x 9.033 mW
     - 22.305 + 35.634 mW = 57.940 mW
   * - ratio
     - 12.83%
     - 12.95%

On the same reports, counting ``u_slice0`` four times would give 12.84%, so
the unequal traffic costs 0.11 points. The layouts also differ from run
010's.

The ratio counts standard cells alone, so it does not rest on the macros'
power, which their typical-only models and the specification's estimates
give. The totals with macros in the reports are estimates.

Not checked
-----------

Glitch power, since the activity comes from a run without cell delays, and
any corner but the typical one. Main changed after 2481c37: the bench gained
runs (commits a93cecb to ac07ec3), and the scheduler changed in run 014
(commit 704e821). The idle and workload windows of these runs are those of
the top's whole sign-off run at f8cafee (idle 4035.7 to 7371.7 ns, workload
1884 to 6864 ns), but the ratio was not repeated on the later RTL, bench or
layouts.
