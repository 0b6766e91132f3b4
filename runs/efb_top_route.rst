Top level: first pass to GDS
============================

The top was taken from placement through our own clock trunk, global and
detailed routing, and the GDS merge in both revisions, on the routed
partitions' views (``slice_final_02``, ``resolve_final_03``). The runs below
are named ``top_VARIANT_final_NN``. The flow settings are those of commit
07e8c08 and its successors named here.

Stock tree and the review
-------------------------

The first runs used the tree builder on the whole clock, with the
partitions' clock pins as sinks. It built 705 buffers and 26.6 mm of clock
wire, with latencies of 497 to 995 ps at the top's registers and 264 ps at
the partitions' pins. Global routing then overflowed on 464,107 tracks
(base) and 212,565 (narrow). These runs were stopped, and a review of the
top floorplan (``doc/design_review.rst``, TR-1 to TR-12) traced the overflow
to the midline crossing in the upper channel, the reversed read ports of the
eastern slices and the AXI4 wire over the southern slices.

Regions for the crossbar (TR-1)
-------------------------------

A region in the north strip for ``u_port0``, ``u_port1`` and ``u_dispatch``
(and in a second try also ``u_regfile``) was tried three times. Placed
timing fell to between -870 and -1,308 ps, and global routing still
overflowed:

.. code-block:: text

   -1308.1    598  u_port0.count[*] -> u_port0.head[*]
   -1146.8    914  u_port0.head[*] -> u_dispatch.g_slice[*].bus_data[*]

The worst path runs from the strip down to repair buffers in the upper
channel and back several times: the gates that the region sweep leaves free
(nets of more than 40 pins) and the repair buffers, which join no region,
were placed in the channel next to the slices' pins. A probe global route of
the region run still put 29% of the die over capacity, up to 261% at
(189.2, 248.5) um, and filled M7 over ``u_slice0``. The region was taken out
again, and TR-1 stays open.

Clock trunk
-----------

Our own trunk (``flow/efb_top/cts_pre.tcl``) builds the spine and taps by
hand and lets the builder make only the subtrees. The subtrees came out at
80 to 595 ps. The spine, whose hops over the slices are up to 170 um of
wire with no place for a repeater, reaches the slice pins at about 560 ps,
so the slices' registers lie near 890 ps:

.. code-block:: text

   Clock balance step 0: clkbuf_tap_lower at 612.9 ps, aim 890.3 ps.

The balance then added its limit of 80 delay buffers and left the groups
between 1,013 and 1,140 ps (narrow). The repair after the tree ran out of
buffers (RSZ-0060) on the hold misses this spread causes, and the flow went
on with what it had repaired: setup -495.2 ps and hold -721.6 ps in the
base after the tree.

Routing and GDS
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - After the tree (ps)
     - Hold after the tree (ps)
     - Global route
     - Detailed route
   * - ``top_base_final_10``
     - -154.0
     - -495.2
     - -721.6
     - 17% of the die over capacity
     - 750,540 violations
   * - ``top_narrow_final_10``
     - -172.8
     - -485.7
     - -493.9
     - 24% of the die over capacity
     - 315,723 violations

Global routing kept its overflow (``-allow_congestion``) and detailed routing
stopped after four passes (``DETAILED_ROUTE_END_ITERATION``). Extraction then
refused the layout (``RCX-0577: 43276 faults of the layout``), so the final
report has no SPEF and no timing, and ``make -f flow/efb_top/top.mk
top-gds-VARIANT`` merged the GDS from the final DEF. The worst global-route
spot of the base is at (301.0, 233.7) um, at the east end of the resolve's
top edge.

Sign-off
--------

The narrow revision's whole sign-off run read the dirty route with its own
extraction (14 nets partial) and ended:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.9752 ns, u_resolve/axi_wdata[38] to u_axi_slice.w_main[38]$_DFFE_PP_/D
   FAIL  clocks       port_skew/func/SS/core_clk: 0.47091 ns (at most 0.04545)
   FAIL  ir           drop/VDD: 9.1177 % (at most 2), drop/VSS: 7.117 %
   FAIL  lvs          shorts: 272 shorts
   SIGNOFF FAIL efb_top-narrow (not signed off): 19 passed; failed: crossings, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels, record

With each bump fed over its 16 um pad (nine points along its strap in
place of one), a run of the IR check alone read 3.6% on VDD and 4.9% on VSS,
still over 2.0%, worst inside ``u_slice1`` and ``u_slice2`` in line with
their clock pins. The base's run could not read its extraction (a net with
no connections in the SPEF), failed routing on 46 of 49 items, and was
stopped for memory in its DRC, so it has no verdict. Every miss is in
``signoff/pending``.

What was not checked
--------------------

Flat timing, insertion delay and skew across the hierarchy need the top's
extraction and did not run. The top's hand-off views were not written for
the same reason.
