042: crosstalk bound and routing rules
======================================

The integration notes of release 1.3 said that crosstalk had not been
analysed, while the 512-bit buses run side by side across the spine with
coupling shares up to 83.5% and every clock tree was routed with the tree
builder's rule on half its levels. This run adds ``make crosstalk``, reads
it on the layouts of release 1.3 (run 041-release-1.3, commit 86d9e3d),
and gives the clock trees and the top's buses routing rules of their own.
The release run 044-release-1.4 then judges the rules.

The bound
---------

Sign-off's timing grounds each coupling capacitance once. The bound is the
usual Miller coupling factor bound of static timing without timing windows:
each coupling capacitance is grounded at twice its value for setup at the
slow corner, where a neighbour may switch the other way, and left out for
hold at the fast corner, where it may switch the same way. The timer's
``read_spef -coupling_reduction_factor`` could not serve. On the slice alone
it gave the same setup slack at the factors 0.5, 1 and 2 (+13.6 ps), and
only the factor 0 changed it, so it does not scale coupling above its full
value. ``scale_coupling.py`` writes a copy of each level's sign-off
extraction with the coupling scaled instead. The copy at factor 1 gives
+13.6 ps again, and the copy at factor 2 gives -114.7 ps.

The bound applies its factor to every net, clock nets included, so the
launch and capture branches of a path move together and coupling on the
divergent branches of a tree is not bounded. A session that read the late
side at 2 and the early side at 0 lost the timer's common path pessimism
removal (0.0 ps where the plain session credits 11.5 ps) and was dropped.
The bound leaves out timing windows, so it is pessimistic, and it does not
cover glitch noise. Sign-off writes one extraction for both corners.

Release 1.3 under the bound
---------------------------

``make crosstalk`` on the build of run 041, worst slack of each class in ps
(``func``; ``shift`` adds nothing worse):

.. code-block:: text

   session                  class                   setup    bound     hold    bound
   flat slow_func           top only                 31.6    -29.0     26.2     26.7
   flat slow_func           top to slice             28.3    -90.7    108.4     88.6
   flat slow_func           slice to top             35.2    -60.2     83.8    119.6
   flat slow_func           slice internal           28.4   -114.7     24.7     23.5
   flat slow_func           input to top             30.2     -7.9     47.9     53.1
   flat slow_func           input to slice           33.9    -47.7        -        -
   flat slow_func           slice to output          93.6    -10.2        -        -
   flat slow_func           all paths                28.3   -114.7     24.7     23.5  TNS under the bound -117229.6
   flat fast_func           input to top            224.8    247.8     14.9     -3.2
   flat fast_func           all paths               203.8    247.8      6.9     -3.2
   wdb_slice slow_func      internal                 28.4   -114.7     24.7     23.5
   wdb_slice slow_func      input to register        11.0    -11.7     25.9     29.3
   wdb_top slow_func        internal                 28.1    -69.6     26.2     26.7
   wdb_top fast_func        input to register       206.8    239.4     14.9     -3.2

Hold loses little: the one miss is ``csr_wdata[21]`` into its input
register on the west edge, -3.2 ps. Setup loses up to 143 ps, on four kinds
of path:

- Inside a slice, the lookup compare: ``lkp_addr_s1[27]`` drives 20.8 fF
  through a chain of repair buffers to the 64 entries' comparators, and the
  hit reduces to ``lookup_index`` in the same cycle. This is the CAM loop
  that the specification does not allow to be pipelined.
- From the top to a south slice, ``wr_data``: ``u_ingress.write_data[212]``
  to ``u_slice1/wr_data_s1[212]`` runs through ten repair buffers, each
  driving 10 to 23 fF of bus wire from the north end of the spine.
- From a slice to the top, ``fwd_data``: the same shape back to
  ``combine_data``.
- The register port's path from ``hold_addr`` to ``core_rdata``, under a
  one-period maximum delay, which carries 12 hold buffers.

The clock nets above the leaves had coupling shares up to 74.5% in the
slice (130 nets, mean 39.7%, 23 of them on the tree builder's rule) and
57.1% at the top (192 nets, mean 23.5%). The slice's registers came 32 ps
later under the bound at the slow corner and the top's 9 ps, so the
boundary skew broke its 30 ps budget at ``u_slice0`` (+37.5 ps) and
``u_slice2`` (+31.7 ps).

Rules
-----

- **Clock trees.** After the tree is built, and after the top's trunk and
  slice branch pads are in place, ``flow/scripts/clock_rule.tcl`` gives
  every clock net that ends at no register, macro or slice clock pin a rule
  of double width and double spacing (``clock_2w2s``), and the global router
  keeps those nets on the layers that the level names. At the top these are
  M5 to M7, the least used layers of run 041's global route (M7 12.3%, M5
  20.6%), and the rule covers 179 nets where the tree builder's own rule had
  covered 173 of its upper half. The leaf nets, about 1,100, keep the
  default rule.
- **Slice clock tree, held back.** The same rule on the slice's 130 nets
  above the leaves, on M4 to M6 (M5 46.5% at global route), routed the
  slice cleanly (global route usage 52.7% against 51.3%, slice setup +15.7
  ps after the ECO stage), and its whole sign-off run gave SIGNOFF PASS
  (29 passed, on commit 5662798). It also changed the slice's views: its clock pin grew from 10.8 to 12.3 fF,
  its ``scan_out`` pins from 21.9 to 25.0 fF, and its insertion from 177.3
  to 181.2 ps at the slow corner. Every top built on those views ended short
  on the slices' ``scan_out`` ports after routing (-68.0 ps in the second
  release attempt, -54.3 ps in a trial), with the port nets split into 14 to
  17 small buffers where run 041 had 6. The same top on the views without
  the slice's rule routed at +11.5 ps setup and +8.7 ps hold, with nothing
  for the ECO stage, so the slice keeps the tree builder's rule on the upper
  half of its tree (23 nets). The top's ``scan_out`` port nets also lose
  their repair buffers before global routing (``WDB_REBUFFER_PORTS``,
  about 140 buffers), port buffers kept, so that the repair after it
  buffers them from their routed length. That step alone did not mend the
  miss on the slice's new views, and the passing trial ran with it.
- **Top buses, dropped.** A script gave double spacing (``signal_2s``) to
  every net from ``u_ingress.write_data``, ``u_ingress.lkp_data`` and the
  slices' ``fwd_data`` pins through their buffers and inverters, the scan
  chain's own buffers left out: 10,188 nets. A first trial that followed
  the scan buffers too put the scan outputs' nets to the west edge under
  the rule and reached -354 ps before repair at global route. Without them
  the top's global route was clean and its repair ended at +2.2 ps, but the
  release attempt on commit 5662798 showed what global routing had not. After
  detailed routing the top's setup was -138.7 ps with 78 failing ends, all
  on the slices' ``scan_out`` ports: the ruled buses filled the spine, and
  ``u_slice2/scan_out[0]`` drove 28.9 fF before its first buffer (353 ps
  from the slice's clock pin). The ECO stage's incremental route then left
  93,951 router violations, and its extraction refused the layout
  (RCX-0577). The rule was taken out (8f3946e), and the buses keep the
  default rule.
- **Slice broadcast, dropped.** The same rule on the slice's 515 nets of
  ``lkp_addr_s1`` and ``wr_addr_s1`` raised the slice's global route usage
  from 52.7% to 59.9% and its overflow from 194 to 3,170 tracks, with 11.9%
  of the die over capacity. The slice's rows cannot take it, so the CAM
  loop keeps the default rule.
- **Slice branch padding.** On the slice's views with the rule the top's
  branch padding did not settle. A pad that one corner needed made the other
  corner late, the loop then delayed the top's tap, and tap and pads grew
  together for all 60 rounds: 59 tap delays and 60 pads, the top's registers
  at 578.5 ps in place of 404.6 ps, and the ``scan_out`` ports at -96.6 ps
  after routing. The first version had also turned the tree builder's own
  rule off, and restoring it changed nothing. The loop now takes a pad out
  of the latest branch before it delays the tap, and on the same views it
  settled at 18 buffers, the registers at 405.0 ps and the worst branch
  within 5.6 ps.

Trials at 8 threads on the build of run 041, with the flow's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 041
     - Clock rule
     - Clock rule and slice broadcast rule
     - Clock rule and top bus rule
   * - Slice global route usage, overflow
     - 51.3%, 166
     - 52.7%, 194
     - 59.9%, 3,170
     - 
   * - Slice setup after the ECO stage, slow
     - 
     - +15.7 ps
     - not routed
     - 
   * - Top global route usage, overflow
     - 22.6%, 0 after repair
     - 
     - 
     - 31.9%, 0
   * - Top setup after global route repair
     - +7.4 ps
     - 
     - 
     - +2.2 ps
   * - Top setup after routing, slow (flow)
     - +14.9 ps
     - 
     - 
     - -138.7 ps (release attempt)
   * - Router violations
     - 0
     - 0 (slice)
     - 
     - 0 (top), 93,951 after the ECO stage

Not done
--------

No rule was tried on the slice's paths into ``lookup_index`` other than the
broadcast nets, and no repeaters were placed for the bound. The bound's
figures on the new layouts are those of run 044-release-1.4.
