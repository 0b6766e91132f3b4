# Embedded framebuffer block

`efb_top` is one of a GPU's eight render backends: four render-backend slices
with 32 single-port SRAM banks of tile memory (one 64 x 64 pixel tile at four
samples per pixel) and an MSAA resolve engine that averages the tile and
writes it over AXI4. It takes two 2x2 quads per clock, 8 unblended or 4
blended pixels per cycle, and resolves a tile in 512 cycles. The target is
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, built as a top level with two
hardened partitions: `efb_slice`, placed four times, and `efb_resolve`,
placed once. It is delivered in two outline revisions, base and narrow.

![Top level, base revision, routed (top_base_final_39): cells and clock wires, without fill](doc/images/efb_top_routed.png)

**Status: the partitions and the narrow revision of the top pass their whole sign-off; the base revision does not yet.** The partitions
pass their whole sign-off (`SIGNOFF PASS efb_slice` on `slice_final_05`,
`SIGNOFF PASS efb_resolve` on `resolve_final_06`, at commit a7894b6).
The top's whole sign-off of run 39 (at commit a7894b6, on the layouts of
the flow of commit dc7a6cb) ends `SIGNOFF PASS efb_top-narrow` in the narrow revision
(29 checks passed, DRC and LVS among them). In the base revision it failed `clocks`: 22 of the 1,499
port registers, the AXI4 valid and ready pin registers and their reset
synchronizers, came up to 54 ps early at the fast corner, against the 45 ps
allowed a port register; that run was stopped in its DRC deck, with every
other check passed. The flow now aims the south strip's tap 20 ps late
(commit 1ba506f), and run 40 of the base passes `clocks`, `slack`,
`electrical` and `crossings` and the flat check, but has had no whole run,
so the base is not signed off. The flat clock
targets now hold over every sink of `core_clk`, the SRAM clock pins
included, at every corner of both revisions. Every own check passes on
run 39 but the IR budget over the levels, which reads each level's sign-off
report and found none for the base's stopped run (the narrow revision's
sums are 2.24% and 2.12% of 3%). Global routing still ends 88 and 89 tracks over before detailed
routing (open items). These figures come from runs made stage by stage in a
working build; the one `make signoff` from a clean checkout that signs the
block off has not been run yet. The RTL was frozen at commit 9715281 and
changed twice since, both listed under RTL freeze in the specification:
the reset synchronizer (commit bc672c2) and the assertions' reset flag
(commit daa4c6e, no netlist change). The partitions' layouts come from the
flow of commit 9393e49 and the top's from that of commit dc7a6cb, both
built with the RTL of commit daa4c6e.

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
| Core clock, slice | 909 ps | +15.8 ps setup, +7.1 ps hold at sign-off | `slice_final_05` |
| Core clock, resolve | 909 ps | +19.9 ps setup, +6.0 ps hold at sign-off | `resolve_final_06` |
| Core clock, top | 909 ps | narrow, run 39, whole run: +20.8 ps setup, +9.5 ps hold; base: +6.1 ps setup, +10.4 ps hold in run 39 (whole run, `clocks` failed), +19.4 ps and +9.8 ps in run 40 (`--only clocks,slack,electrical,crossings`, all passed); every mode and corner | `top_base_final_39`, `top_narrow_final_39` |
| Placed timing, top | within about 5% of the period (-45 ps) | +66.3 ps (base), +54.1 ps (narrow), TNS 0, with ideal clocks after the placement repair | `top_*_final_39` |
| Fabric clock, scan shift | 2.0 ns asynchronous, 100 MHz | met at sign-off at every level (shift mode, 10 ns) | as above |
| Utilization | slice 53%, resolve 52% at the floorplan | 53.0%, 52.0% at the floorplan; 57.1% and 58.8% routed | `slice_final_05`, `resolve_final_06` |
| Plain top channels | at most 12 um | 11.88 um and 11.96 um | every top run, `check-top-floorplan-VARIANT` |
| SLVT | at most 35% of cells | slice 7.3%, resolve 5.3%, top 8.7% (base) and 13.7% (narrow), in the final databases | `make cell-classes` on the runs above |
| Insertion delay, skew | at most 595 ps and 100 ps over every sink of `core_clk` | flat, flops and the 34 SRAM clock pins together, at the slow, typical and fast corners: 574.8, 447.8 and 399.2 ps with 94.7, 74.5 and 94.9 ps of skew (base); 572.1, 437.7 and 382.5 ps with 94.2, 69.9 and 83.3 ps (narrow); the SRAM pins alone reach 566.7 and 564.0 ps | `make -f flow/efb_top/top.mk top-flat-VARIANT` on `top_*_final_39` |
| Static IR drop | top 2.0%, partitions 1.0%, 3% in all | slice 0.51%, resolve 0.39%; top 1.73% (VDD) and 1.32% (VSS) in both revisions, each bump fed over its pad; partition plus top at most 2.24% | `slice_final_05`, `resolve_final_06`, `top_*_final_39` |
| Global routing | no overflow before detailed routing | 88 tracks (base) and 89 (narrow) over, cleared by detailed routing; slice 46, resolve 15, cleared | `top_*_final_39`; pending in `signoff/pending` |
| Pins between revisions | no north, west or south pin moved | 0 moved | `top-pins-check` in CI and on the floorplans of run 39 |
| Cells | about 130,000 placed | 250,474 placed and routed without taps and fill (slice 43,838 x4, resolve 17,660, top 57,462 in the base; 244,873 with the narrow top at 51,861), nearly twice the estimate: hold repair 59,366 (bank inputs 17,940, quad inputs 14,598, scan links 13,136), setup repair 24,805, slew and load repair 5,506, port buffers 7,185, clock tree 2,417, on 153,880 synthesized | `make cell-classes` on the final databases of the runs above; the Sizes section of the specification has the tables |
| Scan | 8 chains a slice, 6 in the resolve, 6 at the top (one on `fabric_clk`) | 44 chains, 43,224 scan flops; the shift test passes on the slice (8 x 981), the resolve (6 x 601) and the flat top of both revisions | `make -f tests/scan/scan.mk scan-shift` on the final netlists of run 39 |
| Four-state reset check | no control output unknown after reset | passes on the RTL (in CI) and on both flat tops' final netlists | `make -f tests/xcheck/xcheck.mk xcheck xcheck-top-base xcheck-top-narrow` on run 39 |
| Coverage, mutants | 90% of lines and branches, in CI | 99.2% of lines, 99.2% of branches; mutants 30 of 30 over all modules and 20 of 20 in control logic | CI, `function-efb_top`; whole runs of run 39 |
| Sign-off | SIGNOFF PASS at every level, both revisions | `efb_slice` PASS, `efb_resolve` PASS (whole runs at commit a7894b6); `efb_top-narrow` (run 39): SIGNOFF PASS, 29 checks passed; `efb_top-base`: run 39 failed `clocks` (port skew at the fast corner), run 40 passed the checks it ran, no whole run; not from one `make signoff` on a clean checkout | `runs/signoff.csv`, `runs/efb_top_signoff.rst` |

### Per level

| Level | Stage | WNS (ps) | TNS (ns) | Hold (ps) | GRT overflow | DRC | Area (um2) | Utilization | Latency, skew | IR drop | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `efb_slice` | GDS | +15.8 | 0 | +7.1 | 46 tracks, cleared | 0 | 17,582 | 57.1% | 272 ps, 66 ps | 0.51% | PASS |
| `efb_resolve` | GDS | +19.9 | 0 | +6.0 | 15 tracks, cleared | 0 | 5,764 | 58.8% | 209 ps, 23 ps | 0.39% | PASS |
| `efb_top` base | GDS | +6.1 (run 39), +19.4 (run 40) | 0 | +10.4, +9.8 | 88 tracks (run 39), 126 (run 40), cleared | not finished (run 39) | die 204,597; cells not measured (run stopped) | not measured | 574.8 ps, 94.7 ps flat, every sink | 1.73% | FAIL: `clocks` (run 39); run 40 not run whole |
| `efb_top` narrow | GDS | +20.8 | 0 | +9.5 | 89 tracks, cleared | 0 (deck) | 7,222 in cells, die 192,321 | 76.9% | 572.1 ps, 94.2 ps flat, every sink | 1.73% | PASS (run 39) |

Area counts cells and SRAMs without taps. Latency and skew of a partition
are its own tree at sign-off (its registers only); the top's are flat
across the hierarchy over every sink, at the slow corner. The top's slack,
IR and DRC figures are the sign-off command's, from the whole runs of
`top_*_final_39`; the overflow is the global router's before detailed
routing.

## Open items

- The base revision is not signed off. Its whole run of run 39 failed
  `clocks` on the port registers' skew at the fast corner (54 ps against
  45 ps). The mended flow (run 40) passes that check and the timing checks,
  but its whole run, three hours, has not been made. The signed-off narrow
  revision is run 39, built before that change; rebuilt with it (run 40),
  it passes slack and electrical and routes clean, but went from 89 to
  1,223 tracks over at global routing (`runs/efb_top_signoff.rst`).
- One `make signoff` from a clean checkout, which is what signs the block
  off, has not been run. It takes about four hours (Use, below).
- Global routing ends 88 and 89 tracks over (run 39), 126 in run 40 of the
  base, against none; detailed routing clears every one. It sits at the
  west end of the upper channel and in the north strip beside the vertical
  channel, and it moves a great deal with small changes in the repairs.
  Three different attempts and a trial missed it
  (`runs/efb_top_overflow.rst`), and it stays in `signoff/pending` as
  `own:route_overflow`.
- The placed count is nearly twice the estimate of 130,000 cells: 250,474
  in the base, with 59,366 hold buffers. Hanging the SRAMs one tree level
  higher did not reduce the bank inputs' hold buffers, because at the fast
  corner, where hold is judged, the SRAM clock hardly moved
  (`runs/efb_clock_sinks.rst`).
- The clock targets hold over every sink with little to spare: 94.9 ps of
  skew at the fast corner of the base against 100 ps (run 39), and 99.0 ps
  at the slow corner of the narrow revision of run 40.
- The abstract check fails in its Liberty part on the resolve and on both
  top revisions: the top's views differ from the layout's timing on about
  100 port arcs, five of them optimistic by up to 5.06 ps
  (`runs/abstract_check.rst`, integration notes). Release 1.0 has not been
  made.
- The router's own timing is optimistic against sign-off in two places,
  which the routed ECO works round (`tools/README.rst`): it puts no edge on
  nets held by case analysis (the scan enable and test-mode trees), and it
  read the AXI4 W inputs' fanout 19 to 28 ps faster than sign-off.
- Scan capture (`test_mode` at 1, `scan_en` at 0) has no constraints and is
  not timed.

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (through `.ci/run`), in three lanes side by side on 14 cores, each step's log in `build/ci/`: the lock check and the sign-off command's design and bench checks at every level, with coverage and mutants at the top, the reference model's tests, the slice through global placement with its floorplan, constraint and equivalence checks, the early sign-off of the resolve and the top, the top's floorplans of both revisions with their floorplan, pin-move and bump checks, and the bad cases of the bank-schedule check, the cell count, the pin tables and the IR budget. 555 s on an idle machine, about 13 minutes under load |
| `make signoff` | Every level from the committed files to GDS, the whole sign-off of each level and revision (`--record`), and our own checks: floorplan targets, flat timing and clock over every sink, scan shift, four-state reset, cell classes and SLVT share, pins and bumps, and the IR budget over the levels. It runs with four jobs at pinned thread counts on 15 cores: both partitions' layouts (8 and 6 threads, a few minutes), their sign-off (4 and 3 cores, about 45 minutes) beside both tops' layouts (4 threads each, about 20 minutes) and the own checks, then both tops' sign-off (7 cores each, about three hours, most of it in the DRC deck). About four hours in all |
| `make bench` | Every testbench run in Verilator, as the sign-off command runs it |
| `make sim` | Every testbench run in the simulator |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make -f flow/flow.mk THREADS=8 final-efb_slice` | A partition from synthesis to routed GDS and `final.def` (also `efb_resolve`, and the stages `place-`, `cts-`, `global-route-`, `route-`) |
| `signoff run signoff/efb_slice.toml` | The whole sign-off of a partition (also `efb_resolve`; `efb_top` with `-D variant=narrow` for the narrow revision) |
| `make -f flow/efb_top/top.mk THREADS=6 top-views top-final-base top-final-narrow` | The top level with the routed partitions as blocks, to GDS, through the routed timing ECO (`top-eco-VARIANT`) |
| `make -f flow/efb_top/top.mk top-flat-base` | Flat timing, insertion delay and skew over every sink at every corner and mode |
| `make cell-classes`, `make pin-tables` | Each level's final cells by class, and the integration notes' pin tables from the final DEFs |
| `make -f flow/efb_top/top.mk handoff` | The hand-off views of every level and revision |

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
