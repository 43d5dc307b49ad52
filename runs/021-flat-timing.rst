021: flat timing on sign-off's extraction
=========================================

The flat timing of the block now reads the netlist (``layout/final.v``) and
the extraction (``parasitics/SS.spef`` and ``FF.spef``) of each level's whole
sign-off run, in place of the flow's SPEF. It ran with ``make checks`` on the
slice routed at 23:58 on 2026-12-23 and the top routed at 00:09 on
2026-12-24, with these runs of the same layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
     - Commit of its inputs
   * - ``wdb_slice``
     - ``build/so_wdb_slice_full``
     - SIGNOFF PASS
     - 2481c37
   * - ``wdb_top``
     - ``build/so_wdb_top_full``
     - SIGNOFF FAIL (``drc``: 469 markers of M4.W.3; ``levels``: a pending row
       with nothing under it), timing passed
     - f8cafee

The check names each run's commit as the newest commit whose tracked files
equal the inputs that the run hashed. Run on branch ``checks``, which then
lacked main's bench commits, it printed e16bc00 for the slice and no commit
for the top. The same function run on main gives the commits in the table.

Both runs read exactly the DEFs that the checks copied. Sign-off writes one
extraction, with the kit's RC rules and its own via resistances, into all
three corner files, so ``SS.spef``, ``TT.spef`` and ``FF.spef`` are equal. The
slice's is 116.6 MB against the flow's 84.3 MB.

Shift mode
----------

The first pass of the four sessions found no path in ``shift`` that starts or
ends in a slice:

.. code-block:: text

   error: slow_shift: no setup path of the class top to slice was timed
   error: slow_shift: no setup path of the class slice internal was timed
   error: fast_shift: no hold path of the class slice to top was timed

The constraints of ``shift`` hold the ``scan_en`` port at 1 by case analysis.
The timer takes a constant 1 on a clock gate's SE as stopping the gate's
clock:

.. code-block:: text

   u_clkrst.u_icg0.u_gate CLK GCLK constant SE=1
   u_slice0/u_data.drn_data[40]$_DFFE_PP_/CLK arrival -INF

So every register behind a clock gate, all of the slices' and those of the
top behind its gates, had no clock in ``shift``, and only the ungated registers, the
synchronizers and the register front end were timed. The flat session now
holds the SE pin of each of the 44,518 scan flops at 1, leaves ``scan_en``
free and cuts its paths, since it is constant through the shift. With that
model the chains are timed, and their hold equals that of the same paths in
``func``, because hold does not depend on the period. Note that sign-off's
own ``shift`` timing of both levels and the flow read the same constraints,
so their ``shift`` figures also cover only the ungated registers.

Results
-------

Slack in ps, worst of each class between registers, macros and clock gates
counted as registers. Port paths count from the mean clock arrival of all
registers in the session and are reported, not judged.

.. code-block:: text

   session      class               setup     hold
   slow_func    top only             33.8     21.4
   slow_func    top to slice         41.3    131.2
   slow_func    slice to top         38.2     64.9
   slow_func    slice internal       63.7     21.6
   fast_func    top only            366.7      4.3
   fast_func    top to slice        401.5     53.1
   fast_func    slice to top        366.6     27.4
   fast_func    slice internal      388.8      6.2
   fast_func    input to top        249.1      3.5
   fast_shift   top only            499.3      4.3
   fast_shift   slice internal     9555.8      6.2
   check flat timing: PASS  setup 33.8 ps (top only, slow_func), hold 4.3 ps
   (top only, fast_func) between registers; port paths 3.5 ps

The worst setup path between the levels runs from ``u_slice1``'s
``prep_wr_tag[0]`` to ``u_sched.place_state[3][2]`` (+38.2 ps), which is
also sign-off's worst top path through the slice's timing view (+33.0 ps).
The worst hold paths are scan paths, inside the scheduler (+4.3 ps) and
inside each slice (+6.2 ps, as in the slice's own sign-off). The worst port
path is the hold of ``wr_data[97]`` (+3.5 ps). The total negative slack is 0
in all four sessions. Each session took 9 to 10 minutes on one core, two at
a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - 010-first-full-pass (flow SPEF)
     - 021-flat-timing (sign-off SPEF)
   * - setup between registers, slow ``func``
     - +19.6 ps
     - +33.8 ps
   * - hold between registers, fast ``func``
     - +4.9 ps
     - +4.3 ps
   * - hold between registers, fast ``shift``
     - not checked
     - +4.3 ps
   * - worst port path
     - -6.2 ps (hold, ``wr_data``)
     - +3.5 ps (hold, ``wr_data[97]``)
   * - worst slice share, slow
     - 228.1 of 249.9 ps
     - 231.7 of 249.9 ps (``wr_``, ``u_slice1``)
   * - boundary skew, slow and fast
     - +6.4 and -9.3 ps
     - -5.9 and -10.5 ps

The layouts differ between the two runs, so the change is not the SPEF
alone. The other checks of the same ``make checks`` passed: SLVT 8.3% in the
slice, 14.5% in the top and 9.7% in the block, routed slice utilization 67.3%
(reported) and the widest channel 11.87 um.

Not checked
-----------

The typical corner, crosstalk, and the macros' own delay beyond the derates
(their views are typical only, so each path through a macro is an estimate).
The slice's ``shift`` constraints carry no derate on its entry macros, so the
flat ``shift`` sessions have none either. The worst slack of each slice
instance is taken among the 40 worst paths of each group, so an instance
with no path among them shows none. Shift-mode setup is reported but is not
critical at 10 ns.
