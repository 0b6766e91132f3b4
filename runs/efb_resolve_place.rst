efb_resolve: floorplan and placement
====================================

Runs ``resolve_place_01`` to ``resolve_place_03``. The resolve meets timing
after placement (+13.5 ps), but its outline could not keep the estimate of
220 x 52 um.

Outline
-------

The two staging macros are 46.8 um tall, so the core is at least 174 rows
(46.98 um). At the target of 52% the width then follows from the area after
the scan swap and taps:

===================================  ==============
Item                                 Area (um2)
===================================  ==============
macros, 2 x 33.25 x 46.8 (LEF)       3,112.2
cells with scan flops and taps       2,004.8
total at the floorplan               5,117
===================================  ==============

5,117 / (0.52 x 46.98) = 209.5 um, so the core is 209.47 x 46.98 um (3,879
sites by 174 rows) at 52.0%, and the die 211.63 x 49.14 um with 1.08 um on
every side. A 220 um wide core 52 um tall would sit at 45%; one 220 um wide at
52% would be 45 um tall, under the macros. The slices therefore face 99.8 um
of each edge, not 104 um, and the slice's read-data pins lie in its east
96 um. The second run had 5,018 um2 and a core 205.42 um wide; the revised RTL
of the third grew by 319 registers.

Floorplan
---------

- Macros: at the west (MY) and east (R0) ends, flush with the south edge,
  pins facing the logic between them. They fill all but 0.18 um of the height,
  so no short rows arise beside them.
- Pins, all on M5 and clear of the macros' spans: ``rb0_`` and ``rb1_`` on the
  north edge, ``rb2_`` and ``rb3_`` on the south edge, each from the macro to
  the 12 um channel between its two slices; ``axi_`` spread along the south
  edge between the macros; ``core_clk`` at the middle of the south edge, where
  the trunk arrives along the lower channel; ``cfg_``, ``tile_``, scan and the
  rest spread along the north edge between the macros.
- Scan: 3,601 flops in 6 chains of 600 and 601.
- Taps and grid as in the slice; the worst distance to a tap is 24.9 um.

Placed timing
-------------

==================  ============  =============  ===========  ===========
Run                 WNS (ps)      TNS (ns)       Synthesis    Placed
==================  ============  =============  ===========  ===========
resolve_place_01    -44.1         -13.7          10,028
resolve_place_02    -10.2         -1.3           9,564        11,849
resolve_place_03    +13.5         0              9,810        11,917
==================  ============  =============  ===========  ===========

From the second run on, SLVT is allowed (2.0% of the placed cells in the
third). In the second run all 296 failing endpoints started at ports, the
worst being ``axi_wready``, which loaded the 256-bit W data register through
logic (-10.2 ps at 256 ends). In the revised RTL of the third run ready only
chooses between outcomes formed from flops and drives the enable of one clock
gate in front of the W register, and no endpoint fails.

Clock tree
----------

Runs ``resolve_cts_01`` and ``resolve_cts_02``. The tree has a latency of
214.6 to 223.2 ps and 8.6 ps of skew; each staging macro has its own leaf
buffer, as in the slice.

==================  ============  =============  ==========  ===========
Run                 WNS (ps)      TNS (ps)       Hold (ps)   Cells
==================  ============  =============  ==========  ===========
resolve_cts_01      -63.6         -63.6          -40.1       14,672
resolve_cts_02      -63.6         -63.6          +6.0        16,513
==================  ============  =============  ==========  ===========

In the first run hold repair stopped at its default limit of new buffers
(RSZ-0508, 2,577 buffers) with 2,095 endpoints open, most of them macro
inputs, which need 50 ps of hold. The limit was raised to half the cells, and
the second run closed hold with 4,418 buffers. Clocking the macros one level
of the tree earlier would cut that number, at the cost of setup into the
macros; it was not tried.

The one failing endpoint after the tree is the clock gate of the W register:

.. code-block:: text

   -63.6      1  axi_wready -> u_stage.u_out_gate.u_icg

The gate is clocked near the root of the tree, about 200 ps before the
registers from whose mean arrival the port delay counts, so an enable taken
straight from a port cannot meet it. The enable needs to come from a flop.

What was not checked
--------------------

Routing of the resolve was not run. The macros' place at the ends of the
outline has not been weighed against the top's channels.
