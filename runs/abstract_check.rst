Hand-off views and the abstract check
=====================================

We wrote the hand-off views of all four levels with ``make -f
flow/efb_top/top.mk handoff`` and ran the abstract check on each
(``abstract-check-efb_slice``, ``-efb_resolve``, ``-base`` and
``-narrow``) with ``HANDOFF_DIR`` in a scratch folder and ``THREADS=2``. The
inputs were the layouts in ``build/`` as they stood at 16:30 UTC:
``slice_final_05`` and ``resolve_final_06`` (results of 15:42, views of
15:43) and ``top_base_final_39`` and ``top_narrow_final_39`` (results of
16:05). The hand-off was written at commit 70500d9 with the check's own
files not yet committed (the manifests say so). The checks ran on the
scripts of commit d7dcd73, and those of the partitions and the test below
again on ff755ec, which lists the Liberty differences differently and gave
the same figures. The LEFs' SHA-256 begin ``bd72021e`` (slice),
``e2837317`` (resolve), ``98b5137e`` (base) and ``8c4ea837`` (narrow). One
check took 6 minutes for the resolve, 12 for the slice and 13 to 14 for
each revision of the top, most of it in the timing sessions.

Every level passes the LEF, trial and revision parts. The Liberty part
passes on the slice and fails on the resolve and both tops.

.. list-table::
   :header-rows: 1

   * - Level
     - LEF
     - Liberty, largest difference (slow)
     - Trial, setup and hold WNS (slow, typical, fast)
     - Revisions
   * - ``efb_slice``
     - 25 of 25 rules
     - PASS, 0.33 ps
     - +25.2 / +35.0, +88.7 / +19.9, +117.5 / +11.4 ps
     - no revisions
   * - ``efb_resolve``
     - 25 of 25 rules
     - FAIL, +5.56 ps on 2 ports, pessimistic
     - +40.6 / +41.4, +94.4 / +26.8, +123.2 / +16.5 ps
     - no revisions
   * - ``efb_top`` base
     - 29 of 29 rules
     - FAIL, 102 port arcs, 5 optimistic (up to 5.06 ps)
     - +54.1 / +55.4, +145.4 / +34.4, +182.2 / +23.3 ps
     - 9 of 9 rules
   * - ``efb_top`` narrow
     - 29 of 29 rules
     - FAIL, 93 port arcs, 2 optimistic (up to 3.65 ps)
     - +57.5 / +48.6, +155.1 / +25.4, +199.4 / +15.4 ps
     - 9 of 9 rules

LEF
---

The outline, every pin's name, direction, layer and shape, and the supply
straps agree between each abstract, its routed DEF and its GDS. The
obstruction covers the whole outline on M1 to M6 (partitions) and M1 to M9
(top) outside the pins. It covers most pins as well:

.. code-block:: text

   efb_slice  PASS obstruction M5: 0.0000 um2 of the outline open outside the pins, 2.0483 um2 over the pins
   efb_slice  PASS obstruction M6: 0.0000 um2 of the outline open outside the pins, 3352.6068 um2 over the pins
   base       PASS obstruction M9: 0.0000 um2 of the outline open outside the pins, 30794.1120 um2 over the pins

The GDS names a pin shape by its net, so ``scan_out[0]`` of the slice is
found as ``scan_out_net_0``, with its label under the pin's own name. The
supply straps are M6 in the partitions (0.288 um on a 5.4 um pitch a rail)
and M9 at the top (4 um on a 50 um pitch, VSS 5.4 um west of VDD, eight
pairs in the base and seven in the narrow revision).

Liberty
-------

The slice's views match its layout at every corner within 0.33 ps, over
696 inputs and 317 outputs at three points each. The resolve's differ only
on the AXI4 ready inputs:

.. code-block:: text

   FAIL slow: axi_wready hold +5.56 ps (pessimistic), 3 of its points beyond the tolerance, largest fall at zero: view 129.28 ps, layout 123.72 ps
   FAIL slow: axi_wready setup +4.14 ps (pessimistic), 6 of its points beyond the tolerance, largest fall at zero: view -4.57 ps, layout -8.71 ps
   FAIL slow: axi_awready hold +1.06 ps (pessimistic), 3 of its points beyond the tolerance, largest fall at zero: view 92.72 ps, layout 91.66 ps

Every other arc of the resolve is within 0.51 ps. At the top the view is
pessimistic on the AHB-Lite inputs and ``fabric_rst_n`` (up to 20.4 ps of
hold and 14.8 ps of setup in the base at slow), on ``quad0_data[551]`` to
``[558]`` (14.3 ps of hold), on ``axi_wready``, ``axi_awready``,
``rast_ready`` and ``quad0_valid`` (5.3 to 10.1 ps of hold in one revision
or the other) and on the scan outputs (1.4 ps). It is optimistic on the late
clock-to-output arcs of the outputs that the reset synchronizers gate:

.. list-table::
   :header-rows: 1

   * - Output
     - Base, slow
     - Base, fast
     - Narrow, slow
     - Narrow, fast
   * - ``quad1_ready``
     - -5.06 ps
     - -1.43 ps
     - within 1 ps
     - within 1 ps
   * - ``quad0_ready``
     - -4.77 ps
     - -1.49 ps
     - within 1 ps
     - within 1 ps
   * - ``rast_valid``
     - -3.77 ps
     - within 1 ps
     - within 1 ps
     - within 1 ps
   * - ``axi_wvalid``
     - within 1 ps
     - within 1 ps
     - -3.65 ps
     - -1.08 ps
   * - ``axi_awvalid``
     - -2.54 ps
     - -1.03 ps
     - -1.96 ps
     - -1.61 ps
   * - ``axi_bready``
     - -1.16 ps
     - within 1 ps
     - within 1 ps
     - within 1 ps

All early clock-to-output arcs are within 0.42 ps. ``core_rst_n`` is not
compared at the top, because its paths end on the ``set_max_delay`` bound
of the constraints, which a view cannot carry; the view gives it a setup
and a hold arc. We have not found why the router's timing differs from
OpenSTA's on these ports. The resolve's ``axi_wready`` fans out to 257
registers, and the router's notes in ``tools/`` record a difference of the
same kind on the top's AXI4 W inputs.

The ports of the Liberty, the LEF and the netlist agree in name,
direction and bus width at every level (1,016 in the slice, 1,523 in the
resolve, 1,712 at the top).

Trial integration
-----------------

Each parent links the abstract with no unlinked pin, ``check_setup`` and
``report_checks -unconstrained`` show nothing, and every port that the
view gives an arc reaches a check (1,013 in the slice, 1,504 in the
resolve, 1,645 at the top). The slacks above are at the specification's
budgets, counted from the middle of the view's clock tree paths, which the
parent takes as the mean clock arrival: 263.5 ps for the slice, 175.0 ps
for the resolve and 483.8 ps (``core_clk``) and 170.9 ps (``fabric_clk``)
for the base at slow.

Two results of the first runs changed the parent. With an ideal clock,
OpenSTA took the view's clock tree path off every arc, and the slice's
setup slack read -201.7 ps against +25.2 ps with the clock propagated. The
top's 53 tied AXI4 outputs showed in ``check_setup`` as unconstrained
endpoints or as outputs without a delay, until the parent held them by case
analysis at the block's pins.

Check of the check
------------------

``make -f flow/efb_top/top.mk test-abstract-check`` passed: every part
passed the views as they are, and each of the 16 cases in
``tests/cases/abstract_check/`` failed its part, for example:

.. code-block:: text

   lef_obstruction_gap.sed: FAIL obstruction M3: 31392.6080 um2 of the outline open outside the pins, 0.0000 um2 over the pins
   lib_arc_shifted.py: FAIL slow: quad_credit late +5.24 ps (pessimistic), 3 of its points beyond the tolerance, largest rise at load: view 390.66 ps, layout 385.42 ps
   trial_pin_missing.py: FAIL slow: unlinked pins 2
   revisions_east_swapped.py: FAIL east: 66 pins in the base, 66 in the narrow revision, in another order

Not run or not checked
----------------------

- The views are written in functional mode only, so the Liberty part and
  the trial time nothing in scan shift.
- The clock pins' own arcs (clock tree paths, minimum period and pulse
  width) are not compared with the layout.
- The trial does not judge the block's mean clock arrival; it takes the
  middle of the view's clock tree paths, which is not the mean of sign-off.
- No router other than ours was tried on the abstracts, so whether the
  obstruction over the pins blocks another router's access is not known.
- The layouts in ``build/`` were rebuilt more than once while this ran.
  Every figure here is from the results named above, after the last
  rebuild.
