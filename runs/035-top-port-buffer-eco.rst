035: port buffer and shift hold of the new top
==============================================

Sign-off's timing and electrical groups (``signoff run --only
slack,electrical,clocks,sdc``) on the routed top of run 034 found two misses
that the flow had not seen:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 206 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n
   PASS  slack        42 of 42 items passed, 207 s

The flow had put a buffer on every input port, but the timing-driven
placer's repair removed the one on ``reg_rst_n`` (it is missing from
``3_3_place_gp.odb`` on), while it kept it in the top of run 031. The
placement repair now puts a buffer back on every input port that meets logic
directly, other than the clock ports, and marks it so that later repair
keeps it. The top of the next layout had three such ports (``reg_rst_n``,
``scan_en`` and ``scan_in[40]``), and sign-off's electrical group passed on
it. In that layout a buffer put back without the mark was removed again
after the tree.

With the port buffer kept, sign-off's hold at the fast corner missed in the
shift mode, on a path from the register port's ``reg_clk`` registers to its
``core_clk`` registers, which only that mode times as one clock:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 156 s
         fail hold/shift/FF: -0.002649 ns (at least 0), u_regs.hold_addr[1]$_DFFE_PP_/QN to u_regs.core_rdata[31]$_DFFE_PP_/D; 1 of 24640 endpoints miss, by 0.002649 ns in all

The ECO stage did not see it, because it timed only the functional
constraints. It now reads the shift mode as the flow's repair stages do, and
judges both modes' constraints as they stand, without the flow's port hold
margins. On that layout it read the path at +0.6 ps, 3.2 ps above sign-off's
figure, and repaired nothing, since nothing missed.

Two trials of the repair did not converge. One repaired every check within
the flow's 5 ps hold margin and added 360 cells at the top, the other ran
the limit and setup repairs before the hold repair, as the stage always
had, and added 191 cells for one hold end. In both the top's detailed
routing swung between about 25 and 170 violations from pass to pass for
seven to nine minutes, and each was stopped. A trial that asked 10 ps more
hold of these paths in the flow's own shift mode, before routing, added 660
hold buffers at the tree and failed global routing at the spine's west edge
(GRT-0232, 168% near (127.7, 109.4) um).

The ECO stage now asks the flow's hold margin (5 ps) of the paths from the
register port's 121 ``reg_clk`` registers to the 6,602 ``core_clk``
registers in the shift mode only, by a ``set_min_delay`` of its own session,
runs each repair only where something misses, and repairs hold to zero. On
the same layout:

.. code-block:: text

   eco: 121 reg_clk registers held 5 ps from 6602 core_clk registers in shift
   eco: before: fast hold, worst slack -4.4 ps, 1 failing endpoints, TNS -4.4 ps
   eco: repairing hold
   eco: 84 cells added, 2 resized, 86 cells moved or changed, 133 nets routed again
   eco: 0 router violations left
   eco: after: slow setup, worst slack 9.5 ps, 0 failing endpoints, TNS 0.0 ps
   eco: after: fast hold, worst slack 7.7 ps, 0 failing endpoints, TNS 0.0 ps

Sign-off's timing and electrical groups on that ECO's layout (commit
ef8d014, the slice of run 031):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 292 s
   PASS  slack        42 of 42 items passed, 292 s

The worst slack there is +25.8 ps setup at the slow corner and +7.6 ps hold
at the fast corner, in both modes.

.. list-table::
   :header-rows: 1

   * - Figure (routed top)
     - Run 034
     - This run
   * - Ports without a buffer (sign-off)
     - 1 (``reg_rst_n``)
     - 0
   * - Worst hold, fast, shift (sign-off)
     - -2.6 ps (the layout with the port buffer kept)
     - +7.6 ps
   * - Worst setup, slow (flow after the ECO)
     - +12.4 ps
     - +9.5 ps
   * - Cells added by the ECO
     - 0
     - 84

Not run: the whole sign-off of this layout, which the release run makes
from a clean build.
