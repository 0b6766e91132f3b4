CI placement of the slice
=========================

``make -f flow/flow.mk ci-place`` synthesizes the slice, runs it through
global placement with the scan swap and stitch, and then runs three checks on
that placement: the floorplan check, the equivalence of its netlist with the
RTL, and the early sign-off. Every one runs, and any failure fails the target.
The placement stage itself stops on a constraint that matches nothing, an
unconstrained endpoint, a macro that overlaps another or leaves the core, and a
supply pin or grid that is not connected.

Run time
--------

A run from an empty build folder on 8 threads took 4 min 27 s:

=================================  ===========
Step                               Wall time
=================================  ===========
synthesis                          33 s
floorplan to global placement      50 s
floorplan check                    3 s
equivalence check                  18 s
early sign-off                     157 s
=================================  ===========

The early sign-off uses every core of the machine, so on a shared runner it
takes longer. The whole stays well inside the 20 minutes that CI aims at.

Results
-------

.. code-block:: text

   check_floorplan: efb_slice: utilization 54.0% of a 187.76 x 165.24 um core
   check_floorplan: efb_slice: 8 chains of 950 to 951 flops, 7607 scan flops
   check_floorplan: efb_slice: PASS
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  constrained  19 of 19 items passed, 156 s
   FAIL  sdc          12 of 20 items passed, 157 s
           fail input_delay/func: clr_color[0], ... no [[timing.port]] gives input_ns

The early sign-off fails only because ``signoff/efb_slice.toml`` has no
``[[timing.port]]`` entries yet; the taps pass on the placed rows. The
resolve's netlist at global placement is proven equal to its RTL in the same
way (8 s).

The checks seen to fail
-----------------------

Each case in ``tests/cases`` spoils one thing, and each check must fail on
it. ``make -f flow/flow.mk test-check-floorplan`` first passes the slice's
placement as it is, then:

.. code-block:: text

   chain_cut.sed: check_floorplan: efb_slice: FAIL chain 4 forks or ends after 10 flops
   macro_turned.sed: check_floorplan: efb_slice: FAIL u_lane0.u_color_bank.u_sram is N, not MY (FN)
   pin_m7.sed: check_floorplan: efb_slice: FAIL pin quad_valid on M7, above M6
   pin_moved.sed: check_floorplan: efb_slice: FAIL pin rb_data[0] is not on the south edge

``make -f flow/flow.mk test-place-checks`` reruns the placement checks on the
saved global placement with one case each:

.. code-block:: text

   macro_overlap.tcl: CHECK FAILED: macros u_lane1.u_color_bank.u_sram and u_lane1.u_depth_bank.u_sram overlap
   supply_open.tcl: CHECK FAILED: supply pin bound_last$_DFF_P_/VDD is not connected
   unconstrained.sdc: CHECK FAILED: timing: Warning: There is 1 unconstrained endpoint.
   unmatched.sdc: CHECK FAILED: constraint: [WARNING STA-0366] port 'zb_mean' not found.

What was not checked
--------------------

The equivalence check holds ``scan_en`` at 0 and leaves out ``scan_out``, so
the chains themselves are checked only by the floorplan check, not by a shift
simulation.
