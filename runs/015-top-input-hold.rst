015: hold margin of the top's input ports
=========================================

The top's whole sign-off run of 008 missed hold by 0.24 ps at the fast corner, in both
modes, on one fabric input, while the flow's final report read +0.9 ps on the same path
and the flat session of 010 read -6.2 ps on ``wr_data`` inputs. Both levels were rebuilt
from an empty build folder at 2481c37, which gave the figures of 008 and 010 again.

.. code-block:: text

   slack (008, sign-off):
     fail hold/func/FF: -0.00024 ns, wr_data[100] to u_ingress.write_data[100]$_DFFE_PP_/D
     fail hold/shift/FF: -0.00024 ns, wr_data[100] to u_ingress.write_data[100]$_DFFE_PP_/D
   flow, routed top of 2481c37, fast corner, endpoints with less than 10 ps of hold:
     ports below 10 ps: 86, below 5 ps: 17, below 1 ps: 1 (wr_data[100], +0.92 ps)
     registers below 10 ps: 9, below 5 ps: 1

Cause
-----

An input's budget counts from the clock arrival at a reference register near the mean
(``u_banks.since_group_act[5][2]`` here), and its data is caught by a register on another
branch of the tree. The early and late derates then apply to the whole latency on both
sides, with no common path that pessimism removal could credit, and every change of the
clock wires between the repair after global routing and the final extraction moves the two
ends apart. Register paths share most of their tree and kept their margin. Port paths did
not: 86 of the 95 endpoints under 10 ps were inputs, and 17 had lost more than the flow's
5 ps hold margin. Sign-off reads the same path 1.2 ps lower again, since it picks its
reference register from its own extraction. The write data registers sit behind clock gates
and lie about 37 ps after the reference at the fast corner, which makes them the first to
go. The flat session of 010 took its budgets from a reference among all registers, the
slices' included, and is not the sign-off's reading (see 021).

Fix
---

The flow now repairs every clocked input of the top to 10 ps more hold margin than its
registers. ``flow/scripts/top_port_hold.tcl`` lowers the minimum input delay of the 647
``core_clk`` and 43 ``reg_clk`` inputs by 10 ps after the tree is built, so that the repair
after the tree and the one after global routing both see it, and the final report reads the
specification's constraints again (``flow/scripts/top_final_report.tcl``). The margin covers
the 4.1 ps lost in routing and the 1.2 ps between the flow's reading and sign-off's, twice
over. No ECO was needed, since no residue was left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (008, 2481c37)
     - After (015)
   * - Sign-off hold, func and shift, fast corner
     - -0.24 ps (``wr_data[100]``)
     - +4.3 ps (``u_sched.place_preferred[3]`` to a scan input)
   * - Sign-off setup, func, slow corner
     - not kept from 008
     - +33.0 ps
   * - Flow, fast hold, worst
     - +0.9 ps
     - +3.5 ps
   * - Flow, fast hold, worst input port
     - +0.9 ps
     - +9.9 ps (``wr_data[112]``)
   * - Flow, slow setup, worst
     - +15.8 ps
     - +24.3 ps
   * - Hold buffers inserted after the tree and after global routing
     - 1,362 and 975
     - 1,859 and 851
   * - Router violations, overflow
     - 0, 0
     - 0, 0

Sign-off's timing checks (corners, parasitics, slack, clocks) ran on the routed top of this
change; the whole run, with DRC and LVS, is in 017.
