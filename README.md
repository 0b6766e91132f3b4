# Embedded framebuffer block

`efb_top` is one of a GPU's eight render backends: four render-backend slices
with 32 single-port SRAM banks of tile memory (one 64 x 64 pixel tile at four
samples per pixel) and an MSAA resolve engine that averages the tile and
writes it over AXI4. It takes two 2x2 quads per clock, 8 unblended or 4
blended pixels per cycle, and resolves a tile in 512 cycles. The target is
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, built as a top level with two
hardened partitions: `efb_slice`, placed four times, and `efb_resolve`,
placed once. It is delivered in two outline revisions, base and narrow.

![Top level, base revision, routed (top_base_final_34): cells and clock wires, without fill](doc/images/efb_top_routed.png)

**Status: the partitions are signed off, and the top (run 34) passes every
check of its whole sign-off in both revisions, DRC included, but for
`levels`.** The whole runs of `top_base_final_34` and
`top_narrow_final_34` (at commit ecafeb0) end `SIGNOFF FAIL`, 28 checks
passed, with `levels` failed: the partitions' own sign-off reports
predated the reset synchronizer's RTL edit, a file in every level's source
list that no partition instantiates. The partitions were then signed off
again on the same layouts (`SIGNOFF PASS efb_slice`, `SIGNOFF PASS
efb_resolve`, at commit 27e06f5), and `levels` alone then passes on both
revisions (`signoff run signoff/efb_top.toml --only levels`). A whole top
run after that is the step to `SIGNOFF PASS`; it takes about three hours,
most of it in the DRC deck. The flat clock and timing targets are met at every corner. Global
routing still ends 39 tracks over before detailed routing (open items).
The RTL was frozen at commit 9715281 and changed once since, in the reset
synchronizer (commit bc672c2, with its reason under RTL freeze in the
specification); the testbench is that of commit bb96db8, the partitions'
layouts come from the flow of commit 2197a83, and the top's from the flow
of commit 3984bb9.

## Targets and results

Slack is at SS, 0.63 V, 100 C, with OCV derates and uncertainty. Sign-off
figures are the sign-off command's own, from its extraction; the SRAM paths
rest on typical-only views with a 10% derate, and the top's sign-off times
the partitions by their Liberty views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Unblended fill | 8 pixels per cycle | 8.000 | bench `workload` |
| Blended fill | 4 pixels per cycle | 4.055 | bench `workload` |
| Tile resolve | 512 cycles | 512 | bench `workload` |
| Core clock, slice | 909 ps | +21.6 ps setup, +0.004 ps hold at sign-off | `slice_final_02` |
| Core clock, resolve | 909 ps | +11.1 ps setup, +2.5 ps hold at sign-off | `resolve_final_03` |
| Core clock, top | 909 ps | +14.2 ps setup, +10.1 ps hold (base); +15.1 ps, +7.1 ps (narrow), at sign-off in every mode and corner | `top_base_final_34`, `top_narrow_final_34` |
| Placed timing, top | within about 5% of the period (-45 ps) | +59.2 ps (base), +38.5 ps (narrow), TNS 0, with ideal clocks after the placement repair | placement of `top_*_final_31`, which runs 32 to 34 kept |
| Fabric clock, scan shift | 2.0 ns asynchronous, 100 MHz | met at sign-off at every level (shift mode, 10 ns) | as above |
| Utilization | slice 53%, resolve 52% at the floorplan | 53.0%, 52.0% at the floorplan; 56.7% and 58.7% routed | `slice_final_02`, `resolve_final_03` |
| Plain top channels | at most 12 um | 11.88 um and 11.96 um | every top run |
| SLVT | at most 35% of cells | slice 7.3%, resolve 4.8%, top 8.4% (base) and 7.2% (narrow), in the final netlists | final runs above |
| Insertion delay, skew | at most 595 ps and 100 ps, flat | flops of every level, flat, at the slow, typical and fast corners: 582.9, 450.5 and 392.6 ps with 93.6, 72.4 and 86.4 ps of skew (base); 573.6, 450.2 and 394.5 ps with 83.4, 68.9 and 85.3 ps (narrow); the SRAMs' clock pins are reported apart | `make -f flow/efb_top/top.mk top-flat-VARIANT` on `top_*_final_34` |
| Static IR drop | top 2.0%, partitions 1.0% | slice 0.58%, resolve 0.38%; top 1.73% (VDD) and 1.32% (VSS) at sign-off in both revisions, each bump fed over its pad | `slice_final_02`, `resolve_final_03`, `top_*_final_34` |
| Pins between revisions | no north, west or south pin moved | 0 moved | `top-pins-check` in CI (`top-floorplan-check`) and on the floorplans of run 34 |
| Cells | about 130,000 placed | synthesized: slice 29,726 (x4), resolve 10,775, top 22,971, 152,650 in all; placed and routed: slice 43,825, resolve 17,958, top 57,736 (base) and 56,607 (narrow), without taps and fill | synthesis of commit 6cd4eb6 (top: bc672c2), final runs |
| Scan | 8 chains a slice, 6 in the resolve, 6 at the top (one on `fabric_clk`) | 44 chains, 43,224 scan flops; the shift test passes on the slice (8 x 981), the resolve (6 x 601) and the flat top of both revisions | `make -f tests/scan/scan.mk scan-shift` on the final netlists (tops of run 34) |
| Four-state reset check | no control output unknown after reset | passes on the RTL (in CI) and on the partitions' and both flat tops' final netlists | `make -f tests/xcheck/xcheck.mk xcheck xcheck-top-base xcheck-top-narrow` (tops of run 34) |
| Coverage | 90% of lines and branches, in CI | 99.2% of lines, 98.9% of branches | CI, `function-efb_top` |
| Sign-off | SIGNOFF PASS at every level, both revisions | `efb_slice` PASS, `efb_resolve` PASS; `efb_top-base` and `efb_top-narrow` (run 34): SIGNOFF FAIL, 28 checks passed (DRC, LVS, slack, clocks, electrical, IR among them), `levels` failed on the partitions' reports predating an RTL edit | `runs/signoff.csv`, `runs/efb_top_signoff.rst` |

### Per level

| Level | Stage | WNS (ps) | TNS (ns) | Hold (ps) | GRT overflow | DRC | Area (um2) | Utilization | Latency, skew | IR drop | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `efb_slice` | GDS | +21.6 | 0 | +0.004 | 46 tracks, cleared | 0 | 17,579 | 56.7% | 276 ps, 42 ps | 0.58% | PASS |
| `efb_resolve` | GDS | +11.1 | 0 | +2.5 | 10 tracks, cleared | 0 | 5,776 | 58.7% | 207 ps, 14 ps | 0.38% | PASS |
| `efb_top` base | GDS | +14.2 | 0 | +10.1 | 39 tracks, cleared | 0 (deck) | 7,732 in cells (die 204,600) | 72.4% | 582.9 ps, 93.6 ps flat | 1.73% | FAIL: `levels` only |
| `efb_top` narrow | GDS | +15.1 | 0 | +7.1 | 39 tracks, cleared | 0 (deck) | 7,565 in cells (die 192,321) | 77.0% | 573.6 ps, 83.4 ps flat | 1.73% | FAIL: `levels` only |

Latency and skew of a partition are its own tree at sign-off (its registers
only); the top's are flat across the hierarchy (every flop of every level,
the SRAMs' clock pins apart), at the slow corner. The top's slack, IR and
DRC figures are the sign-off command's, from the whole runs of
`top_*_final_34` at commit ecafeb0; the overflow is the global router's
before detailed routing.

## Open items

- The top's whole runs of run 34 fail `levels` only, because the partitions'
  sign-off reports predated the reset synchronizer's edit. The partitions
  pass their own whole runs again, and `levels` alone then passes on both
  revisions, but a whole top run on the fresh partition reports has not
  been run, so the top is not signed off.
- Global routing still ends 39 tracks over in each revision
  (`top_*_final_34`) before detailed routing, which clears them. The
  requirement is none. The first runs with the stock tree overflowed by
  464,107 and 212,565 tracks; the north-strip datapath bands and the south
  strip brought that to 86 and 126 (run 29), and the upper channel's
  density limit and a final full global route to 30 and 47 (run 32) and 39
  and 39 (run 34). What is left lies at the west end of the upper channel
  (x = 110 to 140 um), where repair buffers on the west band's long nets
  crowd 795 cells into 30 x 12 um (`top_base_final_32`). It is listed in
  `signoff/pending` as `own:route_overflow`.
- Hold repair puts 15,532 buffers into the base top and 14,711 into the
  narrow one, 11,330 of the base's in the north strip, most of them on the
  quad inputs. Those inputs have no hold margin against the mean arrival,
  and the 5% derates on the clock paths cost some 40 ps at the fast corner.
- The router's own timing is optimistic against sign-off in two places,
  which the routed ECO works round (`tools/README.rst`): it puts no edge on
  nets held by case analysis (the scan enable and test-mode trees), and it
  read the AXI4 W inputs' fanout 19 to 28 ps faster than sign-off.
- The SRAMs' clock pins lie at 553 to 611 ps flat at the slow corner, beside
  the flops' 583 ps at most. The slice hangs them on its register tree, and
  they are reported apart from the flops.
- The slice's hold slack at sign-off is 0.004 ps, with no margin for flat
  timing at the top. Flat timing at the top passes at every corner.
- Mutants at the top: 30 of 30 over all modules and 19 of 20 in control
  logic. The survivor, a bank enable held high in a slice, only adds idle
  reads.

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (through `.ci/run`): the lock check and the sign-off command's design and bench checks at every level, with coverage and mutants at the top, the reference model's tests, the slice through global placement with its floorplan, constraint and equivalence checks, the early sign-off of the resolve and the top, and the top's floorplans of both revisions with their floorplan, pin-move and bump checks (`top-floorplan-check`) |
| `make bench` | Every testbench run in Verilator, as the sign-off command runs it |
| `make sim` | Every testbench run in the simulator |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make -f flow/flow.mk THREADS=8 final-efb_slice` | A partition from synthesis to routed GDS and `final.def` (also `efb_resolve`, and the stages `place-`, `cts-`, `global-route-`, `route-`) |
| `signoff run signoff/efb_slice.toml` | The whole sign-off of a partition (also `efb_resolve`; `efb_top` with `-D variant=narrow` for the narrow revision) |
| `make -f flow/efb_top/top.mk THREADS=6 top-views top-final-base top-final-narrow` | The top level with the routed partitions as blocks, to GDS, through the routed timing ECO (`top-eco-VARIANT`); `top-gds-VARIANT` merges the GDS of a layout that does not extract |
| `make -f flow/efb_top/top.mk top-flat-base handoff` | Flat timing, insertion delay and skew at every corner and mode; the hand-off views of every level |

`build/` may be a link to a folder outside the checkout; a clean checkout
builds into a plain `build/` folder.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off),
Verilator, OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform, Yosys,
Python 3, and for the protocol models rumur. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are listed in [tools/README.rst](tools/README.rst); everything that
names them lives in `tools/`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | The specification: structure, tile memory, protocol, pipelines, sizes |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | The protocol models and what they found |
| [doc/constraints.rst](doc/constraints.rst) | Clocks, budgets and exceptions by level and mode |
| [doc/floorplan.rst](doc/floorplan.rst) | Top floorplan, sizes, pins, power grid |
| [doc/integration.rst](doc/integration.rst) | Notes for the GPU's top level |
| [runs/README.rst](runs/README.rst) | The table of layout runs and their records |
