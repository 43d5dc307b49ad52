Run 024: scan enable timed in shift
===================================

The shift constraints held ``scan_en`` at 1, so no sign-off mode timed its
tree. The flow left it free under a multicycle of four core cycles and a
flow-only false path to ``reg_clk``, which nothing proved. The case analysis
is gone from both shift constraints, and ``scan_en`` has the shift budget.
The flow now loads the shift constraints as a second mode at placement,
after the tree and after global routing, and repair mends both modes. The
multicycle and the false path are removed.

Both levels were rebuilt at commit fd7e45e. The slice passed sign-off's
timing groups (``--only timing``). The slice's shift figures from sign-off:

.. code-block:: text

   shift SS setup: 10747 paths from scan_en, worst 2.280095 at clockgate$_489/SE
   shift SS hold:  10747 paths from scan_en, worst 0.077508 at u_data.store_data[454]$_DFFE_PP_/SE
   shift FF setup: 10747 paths from scan_en, worst 2.621356 at clockgate$_489/SE
   shift FF hold:  10747 paths from scan_en, worst 0.037894 at u_cam.entry_addr[1710]$_DFFE_PP_/SE

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (023)
     - This run
   * - Slice setup, slow, func
     - +7.4 ps
     - +6.5 ps
   * - Slice hold, fast, func and shift
     - +6.2 ps
     - +8.2 ps
   * - Top setup, slow, func
     - +17.1 ps
     - +21.8 ps
   * - Top hold, fast, both modes
     - +8.2 ps
     - +7.5 ps
   * - ``scan_en`` paths timed in shift
     - none
     - 10,747 in the slice, 7,581 at the top

At the top, ``scan_en`` also reaches chain 40 on ``reg_clk``, and the
crossing bound of one core cycle, which ignores clock latency, took its 4 ns
budget. A false path on that crossing failed sign-off's crossing check, and a
bound of one shift period (commit 7106412, judged on the layout of fd7e45e)
fails the specification's limit on ``set_max_delay`` (0.833 ns). Every slack
passed in both runs (top ``scan_en`` setup +4,109.8 ps slow, hold +27.9 ps
fast). The top is therefore open on the ``sdc`` group in shift.

Not run: the flat check and its bad cases, the whole sign-off runs, and the
top's flow on commit 7106412.
