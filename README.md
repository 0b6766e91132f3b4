# Embedded framebuffer block

`efb_top` is one of a GPU's eight render backends: four render-backend slices
with 32 single-port SRAM banks of tile memory (one 64 x 64 pixel tile at four
samples per pixel) and an MSAA resolve engine that averages the tile and
writes it over AXI4. It takes two 2x2 quads per clock, 8 unblended or 4
blended pixels per cycle, and resolves a tile in 512 cycles. The target is
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, built as a top level with two
hardened partitions: `efb_slice`, placed four times, and `efb_resolve`,
placed once. It is delivered in two outline revisions, base and narrow.

![Top level, base revision, routed (make signoff at commit b9dee46, the layout of top_base_final_40): cells and clock wires, without fill](doc/images/efb_top_routed.png)

**Release 1.0 is commit b9dee46.** One `make signoff` from a clean clone
of that commit, with an empty build folder, rebuilt every level from the
committed files and ended `SIGNOFF PASS efb_slice`, `SIGNOFF PASS
efb_resolve`, `SIGNOFF PASS efb_top-base` and `SIGNOFF PASS
efb_top-narrow`, and every own check passed, in 3 h 8 min
([runs/make_signoff.rst](runs/make_signoff.rst)). The hand-off views, their
manifests and the abstract checks were built from the same run, at the
same commit. The narrow abstract was handed over with its check's results;
its acceptance is the GPU owner's. The commits from b9dee46 to 4eccbca
changed records, documents and one diagnostic target
(`held-slews-VARIANT`), and no input of the build; the commits from e40ed66
change the flow (below). Every figure below is from that run unless a row
names another.

One item stays open: global routing ends 126 (base) and 1,223 (narrow)
tracks over before detailed routing, which clears them, against a target of
none. Three different attempts missed it, and it stays in
`signoff/pending`. Since that list is not empty, `signoff run --release`
was not run. The RTL was frozen at commit 9715281 and changed twice since,
both listed under RTL freeze in the specification: the reset synchronizer
(commit bc672c2) and the assertions' reset flag (commit daa4c6e, no netlist
change).

**Release 1.0 misses the skew bound in the sign-off timer.** Its flat clock
figures in this README came from the router's timer on the flow's own
extraction, which gave the vias no resistance. Timed in OpenSTA on each
level's sign-off extraction, the same layouts reach 102.5 ps of skew at the
fast corner of the base revision, against 100 ps; every other flat figure
holds ([runs/flat_timing_opensta.rst](runs/flat_timing_opensta.rst)). The
rows below give the sign-off timer's figures for release 1.0.

**Since release 1.0 (commits e40ed66 to the head of main, not yet a
release).** Every level's Liberty views are OpenSTA's, timed on sign-off's
extraction; on release 1.0's partitions they pass every part of the
abstract check. The flat check runs in OpenSTA on sign-off's extractions
after the tops' sign-off. The top's clock is balanced again on the routed
layout, with the vias at the platform's resistance in the flow's
extraction, the trunk on M6 and M7 and the top's clock gates at the x3
drive. On run 52, built by the flow of commit f16f4b1, the flat check in OpenSTA passes
both revisions: 81.7, 83.0 and 98.2 ps of skew at the slow, typical and
fast corners (base) and 89.1, 89.4 and 92.2 ps (narrow), at most 578.6 ps
of insertion delay ([runs/efb_top_clock_corners.rst](runs/efb_top_clock_corners.rst),
[runs/flat_timing_opensta.rst](runs/flat_timing_opensta.rst)). Sign-off's
slack and electrical checks (`--only`) pass on its narrow revision; on the
base one pin, a bus wire of the dispatch, has 372 ps of slew against
320 ps, which the flow's extraction reads at 216 ps. The tops' new views
pass the abstract check's LEF, Liberty and revision parts on run 52 and
fail its trial integration, whose clock reference they misplace (open
items). Release 1.0.1 is the
`make signoff` of a commit on main from a clean clone, which has not run
yet; until it has, release 1.0 at b9dee46 is the signed-off set.

## Targets and results

Slack is at SS, 0.63 V, 100 C, with OCV derates and uncertainty, the worst
over both modes and every corner. Sign-off figures are the sign-off
command's own, from its extraction; the SRAM paths rest on typical-only
views with a 10% derate, and the top's sign-off times the partitions by
their Liberty views, which the abstract check matches to within 0.33 ps
(slice) and on the safe side (resolve).

| Target | Required | Measured | Run |
|---|---|---|---|
| Unblended fill | 8 pixels per cycle | 8.000 | bench `workload`, in every level's sign-off |
| Blended fill | 4 pixels per cycle | 4.055 | bench `workload` |
| Tile resolve | 512 cycles | 512 | bench `workload` |
| Core clock, slice | 909 ps | +15.8 ps setup, +7.1 ps hold | `make signoff` at b9dee46 |
| Core clock, resolve | 909 ps | +19.9 ps setup, +6.0 ps hold | as above |
| Core clock, top | 909 ps | base +19.4 ps setup, +9.8 ps hold; narrow +27.7 ps and +7.8 ps | as above |
| Placed timing, top | within about 5% of the period (-45 ps) | +66.3 ps (base), +54.1 ps (narrow), TNS 0, with ideal clocks after the placement repair | `top_*_final_39` (the placement of run 40 was not read apart) |
| Fabric clock, scan shift | 2.0 ns asynchronous, 100 MHz | met at sign-off at every level (shift mode, 10 ns) | `make signoff` at b9dee46 |
| Utilization | slice 53%, resolve 52% at the floorplan | 53.0%, 52.0% at the floorplan; 57.1% and 58.8% routed | `check-floorplan-*` in `make signoff` |
| Plain top channels | at most 12 um | 11.88 um and 11.96 um | `check-top-floorplan-VARIANT` in `make signoff` |
| SLVT | at most 35% of cells | slice 7.3%, resolve 5.3%, top 7.8% (base) and 12.6% (narrow), in the final databases | `make cell-classes` in `make signoff` |
| Insertion delay, skew | at most 595 ps and 100 ps over every sink of `core_clk` | **not met at the base's fast corner**: flat in OpenSTA on sign-off's extraction, flops and the 34 SRAM clock pins together, 578.1, 455.6 and 407.4 ps with 96.1, 82.5 and **102.5** ps of skew at the slow, typical and fast corners (base); 584.6, 452.9 and 403.7 ps with 94.2, 76.4 and 95.7 ps (narrow); the SRAM pins alone reach 572.7 ps (base) | OpenSTA on the layouts and extractions of `make signoff` at b9dee46 (`runs/flat_timing_opensta.rst`); the router's timer on the flow's extraction had read 83.5 ps |
| Static IR drop | top 2.0%, partitions 1.0%, 3% in all | slice 0.51%, resolve 0.39%; top 1.73% (VDD) and 1.32% (VSS) in both revisions, each bump fed over its pad; partition plus top at most 2.24% | sign-off and `signoff-ir-share` in `make signoff` |
| Global routing | no overflow before detailed routing | **not met**: 126 tracks (base) and 1,223 (narrow) over, cleared by detailed routing; slice 46, resolve 15, cleared | `make signoff` at b9dee46; pending in `signoff/pending` |
| Pins between revisions | no north, west or south pin moved | 0 moved | `top-pins-check` in CI and in `make signoff` |
| Cells | about 130,000 placed | **above the estimate**: 250,220 placed and routed without taps and fill in the base block (slice 43,838 x4, resolve 17,660, top 57,208), 246,566 with the narrow top (53,554), on 153,885 synthesized. Layout adds 99,217, of which hold repair 59,438 (bank inputs 17,940, quad inputs 14,406, scan links 13,265), setup repair 24,954, slew and load repair 5,216, port buffers 7,186, clock tree 2,418 | `make cell-classes` in `make signoff`; the Sizes section of the specification has the tables and causes |
| Scan | 8 chains a slice, 6 in the resolve, 6 at the top (one on `fabric_clk`) | 44 chains, 43,224 scan flops; the shift test passes on the slice (8 x 981), the resolve (6 x 601) and the flat top of both revisions | `scan-shift` in `make signoff` |
| Four-state reset check | no control output unknown after reset | passes on the RTL (in CI) and on both flat tops' final netlists | `xcheck-top-VARIANT` in `make signoff` |
| Coverage, mutants | 90% of lines and branches, in CI | 99.2% of lines, 99.2% of branches; mutants 30 of 30 over all modules and 20 of 20 in control logic | CI, `function-efb_top`; the tops' sign-off in `make signoff` |
| Sign-off | SIGNOFF PASS at every level, both revisions | `SIGNOFF PASS` at `efb_slice`, `efb_resolve` (28 checks each), `efb_top-base` and `efb_top-narrow` (29 checks each, DRC deck and LVS among them) | `make signoff` at b9dee46, `runs/signoff.csv` |

### Per level

| Level | Stage | WNS (ps) | TNS (ns) | Hold (ps) | GRT overflow | DRC | Area (um2) | Utilization | Latency, skew | IR drop | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `efb_slice` | GDS | +15.8 | 0 | +7.1 | 46 tracks, cleared | 0 | 17,582 | 57.1% | 272 ps, 66 ps | 0.51% | PASS |
| `efb_resolve` | GDS | +19.9 | 0 | +6.0 | 15 tracks, cleared | 0 | 5,764 | 58.8% | 209 ps, 23 ps | 0.39% | PASS |
| `efb_top` base | GDS | +19.4 | 0 | +9.8 | 126 tracks, cleared | 0 (deck) | 7,807 in cells, die 204,597 | 72.5% | 578.1 ps, 96.1 ps flat, every sink (102.5 ps at the fast corner) | 1.73% | PASS |
| `efb_top` narrow | GDS | +27.7 | 0 | +7.8 | 1,223 tracks, cleared | 0 (deck) | 7,407 in cells, die 192,321 | 77.0% | 584.6 ps, 94.2 ps flat, every sink | 1.73% | PASS |

All rows are from `make signoff` at commit b9dee46. Area counts cells and
SRAMs without taps. Latency and skew of a partition are its own tree at
sign-off (its registers only); the top's are flat across the hierarchy
over every sink, at the slow corner, in OpenSTA on sign-off's extraction
of those layouts (run after the release). The overflow is the global router's
before detailed routing. The DRC deck ran on a sample of windows (422 of
2,107 in the base, 392 of 1,960 in the narrow revision), and the stock
markers that the kit's own blocks also raise are not judged.

## Open items

- Global routing ends 126 (base) and 1,223 (narrow) tracks over before
  detailed routing, against none; detailed routing clears every one. It
  sits at the west end of the upper channel and in the north strip beside
  the vertical channel, and it moves a great deal with small changes in
  the repairs (88 and 89 in run 39). Three different attempts and a trial
  missed it (`runs/efb_top_overflow.rst`), and it stays in
  `signoff/pending` as `own:route_overflow`. For that reason
  `signoff run --release` was not run at any level.
- Release 1.0's skew at the base revision's fast corner is 102.5 ps in the
  sign-off timer, over the bound of 100 ps (above). The flow since then
  balances the top's clock on the routed layout; its run 52 keeps 1.8 ps of
  that bound at the base's fast corner, where the slices' own trees
  already spread their registers over 66 ps at the slow corner
  (`runs/efb_top_clock_corners.rst`). It becomes a figure of record only
  with release 1.0.1.
- On run 52's base, `wire34296/A` (a bus wire of the dispatch) has 372 ps
  of slew at sign-off against 320 ps. The flow's extraction reads it at
  216 ps, with the same resistance in 78 segments against sign-off's 13, so
  the routed repair does not see it, and a wider slew margin for the last
  repair broke setup by 69 to 153 ps (runs 50 and 51). It must be mended
  before release 1.0.1.
- Release 1.0's abstract check fails in its Liberty part on the resolve and
  both top revisions. At the top, its views are optimistic by up to 5.04 ps
  on four reset-gated outputs (`quad0_ready`, `quad1_ready`, `axi_awvalid`,
  `axi_wvalid`) and pessimistic by up to 21.5 ps on the AHB-Lite inputs,
  because the router's timer wrote them (`runs/abstract_check.rst`); the
  integration notes ask the owner for a margin on those four outputs. The
  views are now OpenSTA's: on release 1.0's partitions they pass every part
  of the check (the router's failed on the resolve). The tops' views from
  OpenSTA were checked on run 52 only, not on a release: LEF, Liberty and
  revisions pass, and the trial integration fails in both revisions,
  because OpenSTA's frame gives the top's `core_clk` a clock tree path
  that ends at the partitions' clock pins (215.7 to 231.2 ps at the slow
  corner, where the registers see 430 to 580 ps), and the trial counts the
  budgets from its middle (`runs/abstract_check.rst`). The tree paths must
  come from the sinks' arrivals before release 1.0.1.
- In shift mode the flat check in OpenSTA times only the registers that no
  clock gate drives (9,574 of 43,174 sinks): a gate whose test enable is
  held at 1 passes no rising edge in OpenSTA. Sign-off's shift timing
  covers every register; the flat check judges clock figures in func mode.
- The build redoes a stage when an input's date changes, not its content;
  a clean build from an empty folder, as `make signoff` is run for a
  release, is not affected.
- The placed count is nearly twice the estimate of 130,000 cells: 250,220
  in the base, with 59,438 hold buffers. Hanging the SRAMs one tree level
  higher did not reduce the bank inputs' hold buffers, because at the fast
  corner, where hold is judged, the SRAM clock hardly moved
  (`runs/efb_clock_sinks.rst`).
- The router's own timing is optimistic against sign-off in two places,
  which the routed ECO works round (`tools/README.rst`): it puts no edge on
  nets held by case analysis (the scan enable and test-mode trees), and it
  read the AXI4 W inputs' fanout 19 to 28 ps faster than sign-off. The
  views and the flat check no longer rest on it.
- Scan capture (`test_mode` at 1, `scan_en` at 0) has no constraints and is
  not timed.
- No locked limit was found to misstate the requirements.

## Hand-off

The GPU's top level receives, for `efb_slice`, `efb_resolve`,
`efb_top-base` and `efb_top-narrow`: GDS, an abstract LEF, Liberty at the
slow, typical and fast corners, the final netlist, one SPEF a corner and
the constraints of both modes, in one folder each with a `MANIFEST.txt`
that lists every file with its run, commit and SHA-256. None of these
files is committed. They are built by `make -f flow/efb_top/top.mk
handoff` after `make signoff`, into `build/handoff/`. Release 1.0's set was
built that way from the signed-off run at commit b9dee46, and its abstract
checks passed the LEF, trial-integration and revision parts at every level;
the Liberty part passed on the slice and failed on the resolve and both
tops (open items, `runs/abstract_check.rst`). What the owner needs is in
[doc/integration.rst](doc/integration.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (through `.ci/run`), in three lanes side by side on 14 cores, each step's log in `build/ci/`: the lock check and the sign-off command's design and bench checks at every level, with coverage and mutants at the top, the reference model's tests, the slice through global placement with its floorplan, constraint and equivalence checks, the early sign-off of the resolve and the top, the top's floorplans of both revisions with their floorplan, pin-move and bump checks, and the bad cases of the bank-schedule check, the cell count, the pin tables and the IR budget. 555 s on an idle machine, about 13 minutes under load |
| `make signoff` | Every level from the committed files to GDS, the whole sign-off of each level and revision (`--record`), and our own checks: floorplan targets, flat timing and clock over every sink, scan shift, four-state reset, cell classes and SLVT share, pins and bumps, and the IR budget over the levels. It runs with four jobs at pinned thread counts on 15 cores: both partitions' layouts (8 and 6 threads, a few minutes), sign-off's extraction of each (`--only parasitics`, 4 cores, 3 to 8 minutes) and their OpenSTA views (three sessions each, up to 7 minutes), their whole sign-off (4 and 3 cores, 30 to 40 minutes) beside both tops' layouts (4 threads each, about 15 minutes) and the own checks, then both tops' sign-off (7 cores each, about 2 h 25 min, most of it in the DRC deck), then the flat check in OpenSTA on the tops' sign-off extraction (three sessions each, about 16 minutes). 3 h 8 min at b9dee46, before the extraction, views and flat steps moved |
| `make bench` | Every testbench run in Verilator, as the sign-off command runs it |
| `make sim` | Every testbench run in the simulator |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make -f flow/flow.mk THREADS=8 final-efb_slice` | A partition from synthesis to routed GDS and `final.def` (also `efb_resolve`, and the stages `place-`, `cts-`, `global-route-`, `route-`) |
| `signoff run signoff/efb_slice.toml` | The whole sign-off of a partition (also `efb_resolve`; `efb_top` with `-D variant=narrow` for the narrow revision) |
| `make -f flow/efb_top/top.mk THREADS=6 top-views top-final-base top-final-narrow` | The top level with the routed partitions as blocks, to GDS, through the routed timing ECO (`top-eco-VARIANT`) |
| `make -f flow/efb_top/top.mk top-flat-base` | Flat timing, insertion delay and skew over every sink at every corner and mode, in OpenSTA on each level's sign-off extraction (`FLAT_TIMER=router` for the router's timer, into `flat_router/`; `EXTRACTION_base=DIR` for another extraction) |
| `make cell-classes`, `make pin-tables` | Each level's final cells by class, and the integration notes' pin tables from the final DEFs |
| `make -f flow/efb_top/top.mk handoff` | The hand-off views of every level and revision, with their manifests, from the layouts in `build/` |
| `make -f flow/efb_top/top.mk abstract-check-narrow` | The checks an integrator makes on an abstract (also `-base`, `-efb_slice`, `-efb_resolve`; `test-abstract-check` shows each part failing on a spoiled copy; `held-slews-VARIANT` reads the differing arcs in both timers) |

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
