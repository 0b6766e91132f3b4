Top: global-route overflow and the dispatch buses
=================================================

Runs ``top_*_final_35`` to ``top_*_final_38``. Global routing must end with
no overflow before detailed routing. Run 34 ended 39 tracks over in each
revision, at the west end of the upper channel, where repair buffers on the
west band's long nets crowded the cells. Detailed routing has cleared every
such overflow so far, but the requirement is none.

What the channel holds
----------------------

We wrote the global-routed database of ``top_base_final_35`` (the partitions
of ``slice_final_03`` and ``resolve_final_04``) as DEF and traced every
buffer and inverter chain that ends at a slice's ``quad_data`` pin back to
its register. Of the 7,812 cells in the upper channel, 4,152 were on those
chains: the dispatch's bus registers sit in the north strip over their
slice's pin, and each bus bit leaves through the inverter on the register's
QN (the scan flops have no Q). Placement put that inverter at the far end of
the 170 to 240 um wire, in the upper channel, the only rows on the way down
to the pins, and the repairs added buffers around it there. A typical bit of
``u_slice2``:

.. code-block:: text

   u_dispatch.g_slice[2].bus_data[100]/QN     (35, 424) north strip
   rebuffer3351 BUFx2, rebuffer3352 BUFx12     (35, 423)
   _26869_ INVx1                               (35, 252) upper channel
   rebuffer9143 BUFx2                          (34, 239)
   u_slice2/quad_data[100]

The path has 352 ps of setup slack at the slow corner, so none of these
cells is there for timing. The rest of the channel holds the register file,
the tile controller's state, the slices' ``zb_min`` and ``zb_max`` inputs
with their hold buffers, and the clear values.

Fixes tried
-----------

- Run 36 (base) and run 38: ``flow/efb_top/datapath_registers.tcl`` puts
  each bus register's inverter into the free site beside the register,
  as INVx8, fixed. The bus cells in the channel fell from 4,152 to 1,364
  (base) and the channel's cells from 7,812 to 5,196. About half of the bus
  nets still get one repair buffer in the channel.
- Run 37: the same, with the bus nets also kept from the repairs. The
  channel held no bus cell, but the unbuffered nets took other routes:
  overflow rose to 174 (base) and 231 (narrow), in the north strip beside
  the vertical channel (1,442 of the 1,549 nets there are the strip's own)
  and at the channel's west end. We took this back.

Global route before detailed routing:

=====================  ==============  ====  =======  =======================
Run                    Partitions      Base  Narrow   Tightest area (base)
=====================  ==============  ====  =======  =======================
``top_*_final_34``     slice_final_02  39    39       upper channel, west end
``top_*_final_35``     slice_final_03  140   51       (208.6, 440.0) um
``top_base_final_36``  slice_final_04  88    not run  (218.9, 441.2) um
``top_*_final_37``     slice_final_04  174   231      (12.5, 254.2) um
``top_*_final_38``     slice_final_04  88    89       (218.9, 441.2) um
=====================  ==============  ====  =======  =======================

Run 39 rebuilt both revisions from the same netlists after an edit to the
RTL's assertions alone (commit daa4c6e) and reproduced run 38 exactly: 88
and 89 tracks, and the same final slack. In run 38 the base's 88 tracks lie 57 in the upper channel's west end
(x = 120 to 160 um) and 31 in the north strip next to the vertical channel
between the northern slices; the narrow's 89 lie 60 in the upper channel's
west end (x = 100 to 140 um) and 29 in the north strip. Detailed routing
clears them in both revisions.

A fourth trial, not kept
------------------------

In ``top_base_final_39`` the channel's west end (x = 100 to 170 um) holds
574 hold buffers, 551 of them on ``u_slice0``'s read data into the
resolve's ``rb0_data``, whose registers are clocked after the slice's. A
trial in a build folder of its own (``top_base_trial_40``, from run 39's
floorplan) aimed the resolve's clock branch 40 ps early in
``flow/efb_top/cts_post.tcl``, which took one 25 ps delay buffer off it.
The window's hold buffers fell to 28, but the overflow rose from 88 to 98
tracks: the west end still held 48 of them, with 423 repair buffers and
202 gates there, and the north strip took more. So the hold buffers are not
what fills the channel's west end, and the trial was dropped.

Run 40 of the base, which aims the south strip's tap 20 ps late to mend a
port skew miss of run 39 (``runs/efb_top_signoff.rst``), took one more
delay buffer on that tap, and the repairs that followed ended at 126 tracks
over; the narrow revision, rebuilt the same way, ended at 1,223, with 3.7%
of the die over capacity at the channel's west end, and detailed routing
still cleared it. The overflow moves this much with one clock buffer.

What is open
------------

The overflow is not closed. The partitions of this series alone took the
base from 39 tracks (run 34) to 140 (run 35), so it moves with small
changes in the repairs. At the upper channel's west end the cells that
remain are the register file's and tile controller's, the repair buffers
still left on about half of the southern slices' bus bits, and the hold
buffers on ``u_slice0``'s read data into the resolve; the north strip
beside the vertical channel carries the ports' crossing of the midline. The
next step is a planned site for the remaining bus repeaters outside the
channel, or repeaters of a size that makes them unnecessary. The item stays
in ``signoff/pending`` as ``own:route_overflow`` with the figures of run 39,
after these attempts: the upper channel's density limit with a last full
global route (runs 30 to 34), the bus drivers at their registers (runs 36,
38 and 39), the bus nets kept from the repairs (run 37), and the resolve's
clock aimed early (trial 40).

Release 1.0.1 (``make signoff`` at commit 91908f7, ``runs/make_signoff.rst``)
ended global routing 151 tracks over in the base and 112 in the narrow
revision (``5_1_grt.log``), after the clock rebalance and the long-wire ECO
changed the tops' repairs. In the final congestion report of the base, 119
of the 151 lie in the north strip between x = 150 and 250 um, above the
vertical channel, and 30 in the upper channel between x = 100 and 150 um;
in the narrow revision 66 of 112 lie in the upper channel between x = 100
and 150 um and 34 in the north strip. Detailed routing cleared both. The
item stays pending with these figures.

Release 1.0.2 (``make signoff`` at commit b9cf52d, ``runs/make_signoff.rst``)
ended global routing 149 tracks over in the base and 114 in the narrow
revision, read by ``make congestion`` from the congestion report of the
last global route (``congestion_final.rpt``) in that run's build; the
partitions ended 43 (slice) and 9 (resolve). Detailed routing cleared all
of it. The figures first written for this release, 320 and 184, were the
router's count at its last congestion iteration, not the final route's.

.. image:: ../doc/images/efb_top_congestion_base.png
   :width: 420

The map of the base (``doc/images/efb_top_congestion_base.png``, the
narrow's beside it): the partitions in grey and each gcell edge over its
adjusted capacity in red, darker for more tracks over. The northern slices'
top edges are at y = 420.7 um, and the vertical channel between them runs
from x = 192.1 to 204.0 um.

==================================================  ====  ======
Where                                               Base  Narrow
==================================================  ====  ======
North strip, all                                    127   75
of it: lowest 25 um, within 40 um of the channel    103   69
Upper channel above the resolve, x = 126 to 158 um  22    39
==================================================  ====  ======

In the base's tightest window (x = 175 to 240 um, y = 418 to 447 um, in the
final database) stand 5,020 cells, 2,637 of them buffers (1,031 named by
the slew and load repair, 909 by setup repair and 612 by hold repair),
829 inverters, 726 scan flops and 681 AO32 gates. Of the base's 149
tracks, 138 are horizontal and 11 vertical.

The base's incremental route after the repairs ended 83 tracks over
(``congestion_post_recover_power.rpt``, read by the same script), and
the full route that ``global_route_post.tcl`` runs after it ended 149; in
the narrow revision the full route took 353 down to 114. The flow keeps the
full route in both. The item stays pending with these figures.

A fourth attempt, not kept
--------------------------

The map of release 1.0.2 put most of the overflow in the strip's lowest
rows beside the vertical channel, where 2,637 buffers stand in 65 x 29 um,
and the nets of the overflowing edges there are short and local (713 of
1,178 within one side, 334 crossing the midline over 34 to 41 um). The
strip's rows above the port entries and above the render-state table are
under 15% used at the midline. A script in the global-route stage, ahead
of the final global route, moved every buffer of the strip's lowest 96
rows within 40 um of the channel, clock buffers and fixed cells aside, up
into strip rows 96 to 127 and 160 to 191 at its own x, and legalized them
(3,334 buffers in the base, largest move 1.3 um in legalization; HPWL
1,330,252 to 1,441,952 um). A probe of the same move on release 1.0.2's
global-routed database, in a session of its own, took a plain global route from
129 to 41 tracks. The trial ``top_*_strip_01`` (build of b9cf52d's
partitions, the top from its clock tree on) gave:

============================================  ==================  ===========  ==================
Figure                                        Release 1.0.2       Base, trial  Narrow, trial
============================================  ==================  ===========  ==================
Overflow before detailed routing (tracks)     149 / 114           46           43
Of it in the north strip                      127 / 75            6            5
Of it in the upper channel                    22 / 39             40           38
Flow's setup after the routed ECO (ps)        +34.4 / +33.2       +37.3        +40.7
Flat setup, slow corner (ps)                  +19.0 / +18.9       -0.7         +5.8
Base flat skew, slow corner (ps)              83.2                95.7
Base flat skew, typical corner (ps)           84.6                95.2
Base flat skew, fast corner (ps)              92.7                **102.1**
Narrow flat skew, slow / typical / fast (ps)  91.0 / 87.6 / 89.8               92.0 / 86.6 / 89.8
============================================  ==================  ===========  ==================

The flat figures are OpenSTA's on sign-off's extraction of the trial
(``--only parasitics``), func mode only; shift mode was not timed. The
strip's overflow all but went, but the base's skew broke its bound at the
fast corner: the latest sinks, ``u_slice1``'s lane registers, came 7.5 ps
later at the slow corner and port 1's raw registers in the strip 5 ps
earlier, as the trunk and the strip's leaf wires took other routes. The
base's worst setup path became the register crossing's bounded path from
``u_ahb_slave.request_address[1]`` to ``u_regfile.read_stage[22]`` in the
upper channel. The remaining overflow lay in the upper channel above the
resolve engine, x = 120 to 160 um.

That channel's share has a cause of its own. A slice's read port is spread
over the east 96 um of its edge (pitch 0.34 um), and the resolve's copy of
it over the 64.4 um between its staging macro and the middle (0.228 um),
so the read wires of the western bits run up to 30 um sideways in the
channel. A trial of the slice (``slice_pins_01``) put its read port into
the east 64.4 um, over the resolve's pins. Its own global route then ended
85 tracks over instead of 43, inside the slice at x = 100 to 150 um, y = 50
to 100 um, and its final slack in the flow was +0.72 ps (``worst slack max`` of its
final report; sign-off was not run on it), so it went no further than the
slice.

Neither change was kept. The strip move needs the trunk and the strip's
clock wires held to their routes, and the read port needs room inside the
slice. The item stays pending with release 1.0.2's figures.

