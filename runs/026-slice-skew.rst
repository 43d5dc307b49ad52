026: slice clock branches balanced at both corners
===================================================

The top pads each slice clock branch so that the slice pin leads the top's
registers by the slice's insertion delay. Release 1.0 padded against the
slow corner alone, and the boundary skew changed sign between the corners
(+15.9 ps slow in ``u_slice3``, -9.7 ps fast in ``u_slice1``, run
023-release-1.0).

Cause
-----

The routed clock paths of release 1.0 were traced stage by stage at both
corners on sign-off's parasitics. Three causes were found:

- The pads (BUFx2, LVT) grow by a factor of 1.8 from the fast to the slow
  corner, and the BUFx24 trunk only by about 1.5, against 1.66 for the top's
  registers. A branch of five pads (``u_slice1``, ``u_slice3``) therefore
  comes late at the slow corner once it is right at the fast one.
- Repair after the tree moved the gate of ``u_slice3`` from beside its pads
  to 20 um away. The pad then drove 20 um of wire, which added about 10 ps
  at the slow corner and 3 ps at the fast one after padding had ended.
- One BUFx2 pad is about 19 ps at the slow corner, so the limits of 8 and
  10 ps left a band of 18 ps.

The RVT gate (ICGx4_ASAP7_75t_R) grows by a factor of 2.1 between the
corners. Swapped for the LVT gate in the same timing session, the pins came
10.0 ps earlier at the slow corner and 3.2 ps at the fast one, the same in
every branch. That shift would move the branches without pads, whose slow
skew already lies below their fast skew, further apart. The gate is
therefore kept, and the RTL is unchanged.

Fix
---

``pad_slice_branches`` now measures each pin against the slice's insertion
at both corners. A pad is kept only if it makes the branch's worse corner
better, and a pin later than 10 ps at either corner delays the tap of the
top's tree. The last tap delay and the last pad of each branch are then
trimmed among BUFx2, BUFx3, BUFx4 and BUFx4f in SLVT, LVT and RVT
(``WDB_CLOCK_TRIM_MASTERS``), and the gates and trunk are fixed in place.
The flow's estimate at the tree gave a worst skew of 5.8 ps over both
corners, against 12.6 ps in release 1.0:

.. code-block:: text

   slice clocks: tap delay clock_tap_delay7 is BUFx2_ASAP7_75t_SL
   slice clocks: u_slice1 last pad u_slice1_clock_pad17 is BUFx4_ASAP7_75t_SL
   slice clocks: u_slice3 last pad u_slice3_clock_pad16 is BUFx4_ASAP7_75t_SL
   slice clocks: 18 pad buffers, worst skew over both corners 5.8 ps

Results
-------

The top was rebuilt from the synthesized netlist to GDS at commit db91d7e on
the slice of release 1.0, whose sign-off run was reused. Boundary skew is
from ``checks/slice_skew.py`` (slice register mean less the mean of the top
registers that talk to the slice), in ps.

.. list-table::
   :header-rows: 1

   * - Instance
     - slow, 023
     - slow, 026
     - fast, 023
     - fast, 026
   * - ``u_slice0``
     - +8.8
     - -5.6
     - +6.8
     - -0.1
   * - ``u_slice1``
     - -4.3
     - -0.4
     - -9.7
     - -6.1
   * - ``u_slice2``
     - +6.2
     - -8.1
     - +4.4
     - -2.2
   * - ``u_slice3``
     - +15.9
     - -1.9
     - +0.3
     - -7.5

The worst skew over both corners fell from 15.9 ps to 8.1 ps (``u_slice2``,
slow), against a budget of 30 ps. ``signoff run --only timing`` on the new
top passed all eight groups. Its figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 023-release-1.0
     - 026-slice-skew
   * - setup, func, slow
     - +17.1 ps
     - +22.0 ps
   * - hold, func, fast
     - +8.2 ps
     - +8.3 ps
   * - port skew, core_clk, slow, typical, fast
     - 22.9, 20.7, 19.3 ps
     - 22.9, 20.7, 19.2 ps

Sign-off's port skew covers the top's port registers and times the slices
by their views, so it does not see the boundary skew.

Not checked
-----------

The timing-only sign-off run keeps no netlist, and the whole top run was not
made. The flat sessions (slow and fast, func mode only) were therefore run
by hand with the project's flat timing script on a manifest that names the
flow's routed netlist with sign-off's parasitics, not through ``make
checks``. The shift sessions, slice budgets, the other project checks and
the rest of sign-off were not run on this layout. The slices without pads
(``u_slice0``, ``u_slice2``) cannot be trimmed, and they keep the largest
spread between corners (about 6 ps). The estimate at the tree still differs
from the routed skew by up to 5 ps.
