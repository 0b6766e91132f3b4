Integration notes
=================

These notes are for the GPU's top level. The block is delivered as one hard
macro in two revisions, with the same pins on the north, west and south
edges. The signals themselves are described in :doc:`interface`, and the
derivation of sizes and pins in :doc:`floorplan`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Domain
   * - ``core_clk``
     - 909 ps
     - south edge, x 0 to 2.16 um, M7
     - quad ports, rasterizer bus, AXI4, scan chains 0 to 42
   * - ``fabric_clk``
     - 2,000 ps
     - west edge, M4
     - AHB-Lite, scan chain 43

The two clocks are asynchronous. The block crosses between them inside, so
the GPU needs no relation between them. The clock spine of the GPU arrives
at the south-west corner, where the ``core_clk`` pin is placed.

Resets
------

``core_rst_n`` can be asserted at any time, without a clock. It is released
through synchronizers inside the block, so the release need not be
synchronous to ``core_clk``. The neighbours must keep these rules:

- ``core_rst_n`` must also reset the AXI4 slave port on the fabric, the
  rasterizer's receiving port and both shader export pipes. The block drops
  any AXI4 burst that is open at the assertion, and AXI4 has no ID by which a
  slave could tell the old burst from the next one.
- From the assertion, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``,
  ``rast_valid``, ``quad0_ready`` and ``quad1_ready`` are low.
- After the release, the shader export pipes must restart at the beginning
  of a tile, namely the first tile whose tile-done the rasterizer has not
  taken. The quad ports stay closed until the block has cleared its tile
  memory (256 cycles).

``fabric_rst_n`` is the AHB-Lite HRESETn. It must be released synchronously
to ``fabric_clk``, because it is timed as an AHB-Lite input. It resets the
AHB-Lite interface only.

In functional mode ``scan_en`` and ``test_mode`` must be tied low.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Range (um)
     - Pins, in order
   * - north
     - M5
     - x 2.16 to 198.06
     - ``quad0_data[0]`` to ``[279]``, ``quad0_valid``, ``quad0_ready``,
       ``quad0_data[280]`` to ``[559]``
   * - north
     - M5
     - x 198.06 to 393.96
     - the same for ``quad1_``
   * - south
     - M7
     - x 0 to 2.16
     - ``core_clk``
   * - south
     - M7
     - x 92.256 to 303.882
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awlen``,
       ``axi_awsize``, ``axi_awburst``, ``axi_wvalid``, ``axi_wready``,
       ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``, ``axi_bvalid``,
       ``axi_bready``, ``axi_bresp``
   * - west
     - M4
     - y 169.56 to 242.46
     - ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 43, ``test_mode``,
       ``scan_en``, ``core_rst_n``, ``fabric_rst_n``, ``fabric_clk``, then
       AHB-Lite in signal order
   * - east
     - M4
     - y 181.44 to 230.58
     - ``rast_valid``, ``rast_ready``, ``rast_data[0]`` to ``[63]``

Pins are spread evenly over their range, on every second track of their
layer. Buses run from bit 0 in the direction of increasing x or y, but for
port 1: port 0 takes the west half of the north edge from bit 0 at its west
end, and port 1 the east half from bit 0 at its east end, so the two ports
are mirror images about the middle of the north edge. The exporters route
port 1 in that mirrored order.

The fixed AXI4 fields are tied inside the block: ``axi_awaddr[7:0]`` is 0,
``axi_awlen`` 7, ``axi_awsize`` 5 (32 bytes), ``axi_awburst`` INCR and
``axi_wstrb`` all ones. Their pins are present and can be left to the
fabric as constants.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Outline (um)
     - East edge
   * - base
     - 421.45 x 459.00
     - x = 421.45
   * - narrow
     - 396.163 x 459.00
     - x = 396.163

The narrow revision gives the east 6% of the base width (25.287 um, full
height) to the rasterizer. The north, west and south pins keep their
position and layer. The east pins keep their layer, height and order and
move with the edge. Either revision can be placed with its south-west
corner at the same point of the GPU floorplan.

Power
-----

The block is supplied on M9, where VDD and VSS straps (1.6 um wide) run
vertically as pairs on a 50 um pitch. The package's bumps must land on these
straps, 50 um apart along a strap and between straps of one rail, with VSS
25 um above VDD. The block's static drop budget of 3% counts from the bumps,
so the package must deliver the nominal supply at every bump. No supply pin
lies on a lower layer.

Port budgets
------------

Delays are from the mean clock arrival at the block's registers, in ps, and
apply to input and output alike. Every input is characterized with a
``BUFx4`` driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, functional
     - Outside the block, scan shift
   * - ``quad0_*``, ``quad1_*``
     - ``core_clk``
     - 360
     - 5,000
   * - ``rast_*``
     - ``core_clk``
     - 360
     - 5,000
   * - ``axi_*``
     - ``core_clk``
     - 500
     - 5,000
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 1,000
     - 5,000
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - ``core_clk``
     - 100
     - 5,000
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``fabric_clk``
     - 100
     - 5,000

``core_rst_n`` has no budget in functional mode, because it is asynchronous.
In scan shift the tester clock is 10 ns on both clock pins.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - SDC
     - ``constraints/efb_top_func.sdc`` and ``efb_top_shift.sdc``
     - available
   * - netlist
     - Verilog of the top with the partitions as instances
     - placed only, not routed
   * - LEF
     - abstract of the block, pins and blockages
     - not built
   * - Liberty
     - timing model per corner (slow, typical, fast)
     - not built
   * - SPEF
     - parasitics of the routed top and partitions
     - not built
   * - GDS
     - merged layout of the top and the partitions
     - not built

The LEF, Liberty, SPEF and GDS views will be written from the routed block.
Until then, any figure that rests on the placed partitions is an estimate.
