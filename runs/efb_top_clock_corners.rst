Top: clock skew across corners in the sign-off timer
====================================================

Runs ``top_*_final_41`` to ``top_*_final_47``, from the partitions of the
same commits (their layouts are those of release 1.0, ``slice_final_05``
and ``resolve_final_06``; only their timing views changed). Each run was
extracted by a ``signoff run signoff/efb_top.toml --only parasitics``, and
its flat clock was timed in the router's timer on that extraction
(``make -f flow/efb_top/top.mk flat-session-VARIANT-CORNER-func
FLAT_TIMER=router``), which takes half a minute a session against eight in
OpenSTA. On the same extraction the two timers gave the same skew within
0.2 ps on release 1.0 (``runs/flat_timing_opensta.rst``). The bound is
100 ps of skew and 595 ps of insertion delay over every sink of
``core_clk``, at every corner.

The cause
---------

The flat check in OpenSTA on sign-off's extraction found release 1.0's
base revision at 102.5 ps of skew at the fast corner
(``runs/flat_timing_opensta.rst``). Three things put the top's clock out
of step with the partitions':

- The top's tree is mostly wire and the partitions' mostly cells. From the
  slow corner to the fast one the top's registers keep 0.73 to 0.78 of
  their latency, the slices' 0.60 to 0.66. A top balanced to the
  partitions at the slow corner is late against them at the fast corner.
- The balance after the tree (``cts_post.tcl``) times the groups on
  estimated wires, which priced the long clock wires some 30% above their
  extraction: on ``top_base_final_42`` the tile controller's group, six
  delay buffers under the trunk's lower middle, read 535.3 ps after the
  tree and 532.9 ps on global-route estimates, and 471.2 ps on sign-off's
  extraction of the routed layout. Groups came out up to 64 ps from the
  aim, either way.
- The flow's own extraction gave the vias no resistance (sign-off's gives
  them the platform's 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
  and V7), so the figures that the README gave, from the flow's
  extraction, read the clock up to 26 ps early at the fast corner.

Runs
----

Skew over every sink of ``core_clk`` at the slow, typical and fast
corners, and the latest insertion delay at the slow corner, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base skew
     - Base insertion
     - Narrow skew
     - Narrow insertion
   * - release 1.0 (``_40``), OpenSTA
     - none
     - 96.1, 82.5, **102.5**
     - 578.1
     - 94.2, 76.4, 95.7
     - 584.6
   * - ``_41``
     - partition views from OpenSTA
     - **104.4**, 85.7, **102.9**
     - 583.8
     - **106.5**, 84.7, **103.9**
     - 580.7
   * - ``_42``
     - port 0's raw tap at the middle of its gates, not at the westmost
     - **107.7**, 79.2, 96.4
     - 578.9
     - **104.6**, **112.8**, **131.7**
     - 578.5
   * - ``_44``
     - balance again on the routed layout and its extraction, vias with
       the platform's resistance in the flow's extraction
     - 88.0, 83.7, 96.4
     - 592.9
     - 88.3, **102.4**, **123.7**
     - 592.9
   * - ``_45``
     - trunk and tap nets routed on M6 and M7
     - 82.5, 85.7, **107.6**
     - 577.1
     - 90.4, 90.8, **104.5**
     - 577.5
   * - ``_46``
     - the top's groups aim 12 ps before the partitions; taps that feed
       only clock gates drive them without the builder's buffers
     - 83.7, 83.3, 99.5
     - 586.0
     - 81.9, 94.3, **113.4**
     - 570.2
   * - ``_47``
     - as ``_46``, with the builder's buffers under the taps again, and the
       top's clock gates at the x3 drive
     - 81.7, 82.9, 98.0
     - 577.4
     - 89.6, 89.4, 92.0
     - 578.6

Run ``_43`` took the aim afresh in each round of the routed balance; the
branches padded in one round overshot it, and the aim rose by 22 ps over
three rounds in the narrow revision. It was stopped before routing ended,
and the aim is now the first round's.

What each run showed
--------------------

- ``_41``: with OpenSTA's views the balance aimed 13 ps lower (the views'
  clock tree paths at zero clock slew, where the router's were read at the
  middle of a slew table), and the tile controller's early leaf set the
  slow corner's skew.
- ``_42``: port 0's raw quad registers, the latest sinks at the fast corner
  of release 1.0 (407.4 ps), had their tap at the westmost of their gates,
  172 um from the trunk and back. At the middle they lost 5 ps at the fast
  corner; the base's fast skew fell to 96.4 ps. In the narrow revision the
  dispatch's slice 3 group under the north-east trunk came out 35 ps late
  at the fast corner.
- ``_44``: balanced on the routed layout, the groups came within 12 ps of
  their aim at the slow corner, and the slow corner's skew fell to 88 ps.
  The narrow revision's dispatch slice 3 group stayed late: its trunk ran
  95 ps at the fast corner, on lower layers.
- ``_45``: on M6 and M7 the trunk is faster, and every latency fell by
  some 15 ps. The top's gated groups in the north strip were now 12 to
  15 ps after their aim with no delay buffer left to take out (the
  builder's level of buffers between each north tap and its gates), and at
  the fast corner they set the skew with the slices' read-back registers.
- ``_46``: driven straight from its tap, a north gate saw 53 ps of input
  slope, and the ICGx1 took 58 ps at the slow corner; the gated groups of
  the dispatch's slices 1 and 3 stayed 20 to 33 ps after their aim, and the
  narrow revision's fast corner reached 113.4 ps. The base passed every
  corner, with 0.5 ps to spare at the fast one. The direct taps were taken
  out again.
- ``_47``: at the x3 drive each gate is some 20 ps faster at the slow
  corner, and the balance pads most gated groups to their aim. Both
  revisions meet 100 ps at every corner: the base with 2.0 ps to spare at
  the fast corner, where the dispatch's slice 1 group (one clone 16 ps
  after its aim, with no delay buffer to take out) and ``u_slice0``'s
  read-back registers (303.9 ps) set it; the narrow with 8.0 ps. The
  insertion delay stays under 579 ps.

Runs 48 and 49: slews
---------------------

Sign-off's slack, clocks and electrical checks (``--only``) on run 47 found
37 pins of the scan enable tree over the slew limit at the slow corner (up
to 426 ps against 320 ps). The routed ECO had read the constraints again
after the clock balance, and the repair that follows then left that tree
out (it found 4 slew violations where it had found 40 before). Run 48
keeps the constraints as loaded: its repair found the 40, and sign-off's
slack and electrical checks passed on the narrow revision, while the base
kept one pin over, ``wire34296/A`` on a bus wire of the dispatch, at 372 ps
at every corner; the ECO's rounds had ended because setup repair fell short
of its target, with 59 pins over the limit less its margin. Run 49 adds a
last design repair after the rounds (``ECO_FINAL_DESIGN_REPAIR``), at the
same 20% margin: it mended three slews, and ``wire34296/A`` kept its
372 ps. The flow's extraction reads that wire at 216 ps: the same
resistance (3,622 against 3,630 ohm), spread over 78 segments where
sign-off's extraction has 13. Runs 50 and 51 gave the last repair a margin
of 45% and 35%, enough to reach the wire in the flow's reading; it then
buffered so much that setup broke by 153 and 69 ps (base) and global
routing overflowed 5,056 and 1,352 edges, and both were dropped. Run 52 is
run 49's configuration built again, with the flow of commit f16f4b1 (the
next commit changes comments only): the flat check in OpenSTA on its
sign-off extraction gives 81.7, 83.0 and 98.2 ps of skew at the slow,
typical and fast corners (base) and 89.1, 89.4 and 92.2 ps (narrow), and
577.4 and 578.6 ps of insertion delay; every flat check passes
(``runs/flat_timing_opensta.rst``). Sign-off's slack check passes on both
revisions and its electrical check on the narrow one; the base keeps
``wire34296/A``.

Runs 53 and 54: long wires
--------------------------

Both rerun only the routed ECO and the finish stage of run 52, from the
same routed database. The cause of ``wire34296/A`` is in the two
extractions, not the repair: sign-off's extraction keeps each straight
wire shape as one resistor and hangs the couplings along it on one end,
where the flow's cuts it into pieces of about 50 ohm. Its net, net33673,
runs 171 um on M5 along the die's west edge beside ``u_slice0`` (3.1 kohm in
one shape, 40 of its 46 fF coupled to two neighbours). Over the 5,131 nets
of run 52's base with a shape of 1 kohm or more, sign-off's slew was at
most 1.72 times the flow's where the flow read over 150 ps.
``flow/efb_top/long_wires.tcl``, sourced between the ECO's last design
repair and its last route, takes each such net whose loads the flow reads
above 180 ps (310 ps at that ratio):

- ``_53`` put a buffer at the middle of the longest shape. The last route's
  placement drew the buffer of net33673 back to its driver, 80 um away,
  and sign-off read 380 ps on ``wire34296/A`` (base; 7 of 13 electrical
  items passed). The narrow revision passed.
- ``_54`` legalises each buffer where it is put and holds it there, and a
  shape with no row under its middle (along the die's edge, or over a
  partition) gets twice the width and spacing instead and is routed again.
  The base split 7 nets and widened 8, the narrow split 4 and widened 3.
  Sign-off's slack, electrical and parasitics checks (``--only``) pass on
  both revisions, 13 of 13 electrical items each; the ECO's own last
  figures were +29.0 ps setup and +10.6 ps hold (base).

What is left
------------

The slices' own trees spread their registers over 66 ps at the slow
corner, so the top has about 20 ps of the 100 ps for itself and for the
two corners' different scaling. The base's fast corner keeps 1.8 ps. Three
clock-gate clones of the dispatch and the quad ports' raw gates remain
later than their aim with no delay buffer to take out; a faster feed to
them, or a slice tree with less spread, would widen the margin.
