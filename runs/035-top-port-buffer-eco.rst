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

A trial ECO that also repaired every check within the flow's 5 ps hold
margin added 360 cells at the top, and its detailed routing did not
converge: after nine minutes it swung between 27 and 172 violations from
pass to pass, and it was stopped. The margin was therefore given to these
paths before routing instead. In the shift mode the paths between the
registers of the two clock ports are timed as one clock across about 200 ps
of insertion difference, so the flow's port hold hook now asks 10 ps more
hold of them there (a ``set_min_delay`` in the flow's shift mode only, on
the 121 ``reg_clk`` and 6,602 ``core_clk`` registers that the functional
mode names). Sign-off reads the committed constraints, which do not carry
it.
