006: clock trunk, routing and sign-off of the top
=================================================

The top netlist of 10:40 (29,591 cells, 937 clock gates) was built from floorplan to GDS
with ``make top-final`` on the routed slice's views of run 005. Its clock has three parts:
the top's own tree, made by the tree builder; a trunk of five BUFx24 placed by script from
the south ``core_clk`` pin up the middle of the spine; and the four slice clock gates
(``u_clkrst.u_icg0`` to ``u_icg3``, found as the gates that drive the slice clock pins),
each moved into the spine beside its slice's clock pin.

Tree builder
------------

The plan gives the tree builder the top's own tap nets alone, with
``clock_tree_synthesis -clk_nets``. Two trials showed that this builder does not serve the
top's own 933 clock gates in that mode:

.. list-table::
   :header-rows: 1

   * - Nets given
     - Result
   * - the tap net and ``reg_clk``
     - nets behind the gates left unbuilt: 132 ps of skew, clock pin slews up to 662 ps
   * - the tap, ``reg_clk`` and every net behind a top gate
     - each gated net built as a tree of its own: registers 236 ps apart
   * - the port, with the slice gates taken off the clock
     - 248 to 268 ps of insertion, 21 ps of skew, slew at most 37.5 ps

The flow therefore takes the slice gates off ``core_clk`` before the tree, lets the builder
make the top's own tree from the port, and then hangs that tree from a tap buffer at the
pin, beside the trunk. The slice branches stay out of the builder's reach, which was the
aim of the plan.

Slice branches
--------------

Each slice pin must lead the top's registers by the slice's mean register arrival in its
routed views (174.9 ps slow, 108.4 ps fast). The trunk reached the slice pins at 200 to
245 ps, so the script first delayed the tap of the top's tree with six BUFx2 and then
padded each slice branch ahead of its gate:

.. code-block:: text

   slice clocks: slow corner, u_slice0 pin leads the top's registers (mean 405.8 ps) by 174.1 ps, its insertion 174.9 ps, skew -0.8 ps
   slice clocks: slow corner, u_slice1 pin leads the top's registers (mean 405.8 ps) by 168.2 ps, its insertion 174.9 ps, skew -6.7 ps
   slice clocks: slow corner, u_slice2 pin leads the top's registers (mean 405.8 ps) by 174.8 ps, its insertion 174.9 ps, skew -0.1 ps
   slice clocks: slow corner, u_slice3 pin leads the top's registers (mean 405.8 ps) by 169.0 ps, its insertion 174.9 ps, skew -5.9 ps
   slice clocks: fast corner, u_slice0 pin leads the top's registers (mean 248.0 ps) by 102.6 ps, its insertion 108.3 ps, skew -5.7 ps
   slice clocks: fast corner, u_slice3 pin leads the top's registers (mean 248.0 ps) by 109.9 ps, its insertion 108.3 ps, skew +1.6 ps

Every slice boundary lies within 7 ps of the plan at both corners, inside the 30 ps budget.
The cost is a top tree of about 400 ps at the slow corner. These figures rest on
placement estimates after the tree; the flat timing across both levels was not run here.

With ``scan_en`` free in the flow, its input delay counts from the mean register arrival,
and the crossing bound into ``reg_clk`` ignores clock latency, so the flow saw the built
tree's 400 ps as data and missed that bound by 145 ps. A flow-only exception removes it;
sign-off holds ``scan_en`` low in the functional mode.

Results
-------

Global routing left 9 edges over the adjusted capacity, all with free tracks, at +2.8 ps.
Detailed routing ended with no violation. The final report gives +9.4 ps of setup at the
slow corner and +3.5 ps of hold at the fast one.

Sign-off
--------

``signoff run signoff/wdb_top.toml --out build/so_wdb_top_full`` took 45 minutes, drc 18
of them:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 333 s
   PASS  clocks       16 of 16 items passed, 1111 s
   PASS  routing      6 of 6 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 2654 s
   PASS  lvs          7 of 7 items passed, 1596 s
   PASS  power        4 of 4 items passed, 838 s
   FAIL  ir           0 of 2 items passed, 1277 s
           fail drop/VDD: 5.4744 % (at most 1.6), 38.3 mV at u_staging.u_rf3.u_macro (262.969, 19.584)
           fail drop/VSS: 7.872 % (at most 1.6), 55.1 mV at u_staging.u_rf3.u_macro (262.969, 18.816)
   FAIL  rtl          4 of 6 items passed, 1208 s
           fail macros: 4 of 2900 macro inputs differ from the RTL: u_slice3/wr_rowhit, ...
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail bench_drain_cycles_per_line: 4.193 (at most 4)
   figures: power_mw=50.43 setup_slack_ns=0.019742 hold_slack_ns=0.003862 clock_latency_ns=0.398 clock_skew_ns=0.0323 port_skew_ns=0.0172
   SIGNOFF FAIL wdb_top (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, rtl, structure, ir, levels, goals, record

Timing, clocks, routing, DRC and LVS passed. The drop lies at the four staging macros:
away from them the spine stays under 0.6% on VDD and 0.7% on VSS, with the bump feed
points of signoff/wdb_top.bumps.toml. One M5 strap pair at the core pitch crosses each
macro, and its few vias to the macro's M4 rails carry the macro's 1 mW. Run 007 gives
the macros a denser M5 grid. The rtl and gatesim misses come from a netlist older than
the RTL (a new ``wr_rowhit`` per slice, commit 726f141), and levels from the slice's
open run. The bench rows, the unread inputs and the drain figure are not layout matters.
