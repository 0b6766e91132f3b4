# Embedded framebuffer block

`efb_top` is one of a GPU's eight render backends: four render-backend slices
with 32 single-port SRAM banks of tile memory (one 64 x 64 pixel tile at four
samples per pixel) and an MSAA resolve engine that averages the tile and
writes it over AXI4. It takes two 2x2 quads per clock, 8 unblended or 4
blended pixels per cycle, and resolves a tile in 512 cycles. The target is
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, built as a top level with two
hardened partitions: `efb_slice`, placed four times, and `efb_resolve`,
placed once. It is delivered in two outline revisions, base and narrow.

![Top level, base revision, routed (make signoff at commit d4ffaf9, release 1.0.3): cells and clock wires, without fill](doc/images/efb_top_routed.png)

**Release 1.0.3 is commit d4ffaf9.** One `make signoff` from a clean clone
of that commit, with an empty build folder, rebuilt every level from the
committed files and ended `SIGNOFF PASS efb_slice`, `SIGNOFF PASS
efb_resolve`, `SIGNOFF PASS efb_top-base` and `SIGNOFF PASS
efb_top-narrow`, and every own check passed, in 1 h 27 min on 2026-12-23
([runs/make_signoff.rst](runs/make_signoff.rst)). The hand-off views, their
manifests and the abstract checks were built from the same run
([runs/abstract_check.rst](runs/abstract_check.rst)). Its layouts equal
release 1.0.2's (commit b9cf52d): every level's final DEF and netlist are
the same files, and so is every sign-off and flat-timing figure but the
bench's run time. Every figure below is from that run unless a row names
another. The commits after d4ffaf9 change records and documents, and copy
`final.def` only when it differs (commit 5ff5d15), which changes no result.

What changed since release 1.0.2, each with its reason:

- The bench sweeps the core reset across the four clock ratios of the
  fabric-reset sweep (608 cases in the `core_reset` run), because the core
  reset's side of the crossing had been checked at the rated clocks only;
  `make bench-fault` requires that run to fail on a slave whose request
  survives a core reset ([runs/ahb_fabric_reset.rst](runs/ahb_fabric_reset.rst)).
- A stage is redone when the content of its inputs changes, not their
  dates, so that a build folder stays valid across a fresh checkout
  (`flow/stamps.mk`); the top's layout hooks, untracked before, now redo
  its layout.
- `make congestion` reports each level's global-route overflow from the
  congestion report of its last global route, with maps of the top,
  because the figures given for release 1.0.2 (320 and 184 tracks) were the
  router's last congestion iteration, not the route that detailed routing
  starts from (149 and 114).
- The specification gives the AHB-Lite wait states as counted edge by edge
  (6 after exactly one idle cycle, up to 10 after a fabric reset that cut a
  request).

Release 1.0.2 changed the AHB-Lite register crossing into a four-phase
handshake that neither reset breaks on one side only, because a read in
the first cycle after a fabric reset that cut a write could take that
write's acknowledge as its own, and spaced the top's clock trunk, because
the base's flat skew at the fast corner was over its bound without it.

Global routing still ends with tracks over before detailed routing, which
clears them, against a target of none. It stays in `signoff/pending`, so
`signoff run --release` was not run. The RTL was frozen at commit 9715281
and has changed three times since, each listed under RTL freeze in the
specification, the last being the AHB-Lite crossing (commit 6f42772).

## Targets and results

Slack is at SS, 0.63 V, 100 C, with OCV derates and uncertainty, the worst
over both modes and every corner. Sign-off figures are the sign-off
command's own, from its extraction; the SRAM paths rest on typical-only
views with a 10% derate, and the top's sign-off times the partitions by
their Liberty views, which the abstract check matches to within 0.001 ps
at every corner.

| Target | Required | Measured | Run |
|---|---|---|---|
| Unblended fill | 8 pixels per cycle | 8.000 | bench `workload`, in every level's sign-off |
| Blended fill | 4 pixels per cycle | 4.055 | bench `workload` |
| Tile resolve | 512 cycles | 512 | bench `workload` |
| Core clock, slice | 909 ps | +15.8 ps setup, +7.1 ps hold | `make signoff` at d4ffaf9 |
| Core clock, resolve | 909 ps | +19.9 ps setup, +6.0 ps hold | as above |
| Core clock, top | 909 ps | base +19.0 ps setup, +9.3 ps hold; narrow +18.9 ps and +10.0 ps | as above |
| Flat timing, top | setup and hold met across the hierarchy | flat in OpenSTA on sign-off's extraction, func mode: base +19.0, +95.4 and +134.0 ps setup and +23.4, +14.2 and +7.5 ps hold at the slow, typical and fast corners; narrow +18.9, +105.2, +145.0 and +23.4, +14.2, +7.5 ps; shift mode at least +204.6 ps setup and +8.5 ps hold | `top-flat-VARIANT` in `make signoff` at d4ffaf9 (`runs/make_signoff.rst`) |
| Placed timing, top | within about 5% of the period (-45 ps) | +199.1 ps (base), +30.6 ps (narrow), TNS 0, with ideal clocks after the placement repair | `stage_figures.tcl` on the `3_place` databases of `make signoff` at b9cf52d |
| Fabric clock, scan shift | 2.0 ns asynchronous, 100 MHz | met at sign-off at every level (shift mode, 10 ns) | `make signoff` at d4ffaf9 |
| Utilization | slice 53%, resolve 52% at the floorplan | 53.0%, 52.0% at the floorplan; 57.1% and 58.8% routed | `check-floorplan-*` in `make signoff` |
| Plain top channels | at most 12 um | 11.88 um and 11.96 um | `check-top-floorplan-VARIANT` in `make signoff` |
| SLVT | at most 35% of cells | slice 7.3%, resolve 5.3%, top 6.6% (base) and 6.3% (narrow), in the final databases | `make cell-classes` in `make signoff` |
| Insertion delay, skew | at most 595 ps and 100 ps over every sink of `core_clk` | met: flat in OpenSTA on sign-off's extraction, the flops and the 34 SRAM clock pins together (43,174 sinks), 574.8, 453.4 and 394.0 ps with 83.2, 84.6 and 92.7 ps of skew at the slow, typical and fast corners (base); 578.0, 456.0 and 390.5 ps with 91.0, 87.6 and 89.8 ps (narrow); the SRAM pins alone reach 569.3 ps (base) and 572.5 ps (narrow) | `top-flat-VARIANT` in `make signoff` at d4ffaf9 |
| Static IR drop | top 2.0%, partitions 1.0%, 3% in all | slice 0.51%, resolve 0.39%; top 1.73% (VDD) and 1.32% (VSS) in both revisions, each bump fed over its pad; partition plus top at most 2.24% | sign-off and `signoff-ir-share` in `make signoff` |
| Global routing | no overflow before detailed routing | **not met**: 149 tracks (base) and 114 (narrow) over, most in the north strip's lowest rows beside the vertical channel, cleared by detailed routing; slice 43, resolve 9, cleared | `make congestion` on the build of `make signoff` at d4ffaf9, maps in `doc/images/efb_top_congestion_*.png`; pending in `signoff/pending` |
| Pins between revisions | no north, west or south pin moved | 0 moved | `top-pins-check` in CI and in `make signoff` |
| Abstracts | LEF, Liberty, trial integration and revisions checked at every level, 1 ps tolerance | all four parts pass at `efb_slice`, `efb_resolve`, `efb_top-base` and `efb_top-narrow`; largest Liberty difference 0.001 ps | `abstract-check-*` on the hand-off of `make signoff` at d4ffaf9 (`runs/abstract_check.rst`) |
| Cells | about 130,000 placed | **above the estimate**: 243,599 placed and routed without taps and fill in the base block (slice 43,838 x4, resolve 17,660, top 50,587), 247,307 with the narrow top (54,295), on 153,976 synthesized. Layout adds 92,363, of which hold repair 54,379 (bank inputs 17,940, quad inputs 12,485, scan links 12,940), setup repair 23,045, slew and load repair 5,335, port buffers 7,178, clock tree 2,386 | `make cell-classes` in `make signoff`; the Sizes section of the specification has the tables and causes |
| Scan | 8 chains a slice, 6 in the resolve, 6 at the top (one on `fabric_clk`) | 44 chains, 43,216 scan flops (the top's 20 flops with an asynchronous clear stay out); the shift test passes on the slice (8 x 981), the resolve (6 x 601) and the flat top of both revisions | `scan-shift` in `make signoff` |
| Four-state reset check | no control output unknown after reset | passes on the RTL (in CI) and on both flat tops' final netlists | `xcheck-top-VARIANT` in `make signoff` |
| Coverage, mutants | 90% of lines and branches, in CI | 99.5% of lines, 99.5% of branches; mutants 30 of 30 over all modules and 20 of 20 in control logic | CI, `function-efb_top`; the tops' sign-off in `make signoff` |
| Sign-off | SIGNOFF PASS at every level, both revisions | `SIGNOFF PASS` at `efb_slice`, `efb_resolve` (28 checks each), `efb_top-base` and `efb_top-narrow` (29 checks each, DRC deck and LVS among them) | `make signoff` at d4ffaf9, `runs/signoff.csv` |

### Per level

| Level | Stage | WNS (ps) | TNS (ns) | Hold (ps) | GRT overflow | DRC | Area (um2) | Utilization | Latency, skew | IR drop | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `efb_slice` | GDS | +15.8 | 0 | +7.1 | 43 tracks, cleared | 0 | 17,582 | 57.1% | 272 ps, 66 ps | 0.51% | PASS |
| `efb_resolve` | GDS | +19.9 | 0 | +6.0 | 9 tracks, cleared | 0 | 5,764 | 58.8% | 209 ps, 23 ps | 0.39% | PASS |
| `efb_top` base | GDS | +19.0 | 0 | +9.3 | 149 tracks, cleared | 0 (deck) | 7,155 in cells, die 204,597 | 72.2% | 574.8 ps, 83.2 ps flat, every sink (92.7 ps at the fast corner) | 1.73% | PASS |
| `efb_top` narrow | GDS | +18.9 | 0 | +10.0 | 114 tracks, cleared | 0 (deck) | 7,405 in cells, die 192,321 | 77.0% | 578.0 ps, 91.0 ps flat, every sink (89.8 ps at the fast corner) | 1.73% | PASS |

All rows are from `make signoff` at commit d4ffaf9; the partitions'
layouts equal release 1.0.1's. Area counts cells and
SRAMs without taps. Latency and skew of a partition are its own tree at
sign-off (its registers only); the top's are flat across the hierarchy
over every sink, at the slow corner, in OpenSTA on sign-off's extraction.
The overflow is the total of the congestion report of each level's last
global route, whose routes detailed routing starts from (`make
congestion`). The DRC deck ran on a sample of windows (422 of 2,107 in the base, 392 of 1,960 in the
narrow revision), and the stock markers that the kit's own blocks also
raise are not judged.

## Open items

- Global routing ends 149 (base) and 114 (narrow) tracks over before
  detailed routing in releases 1.0.2 and 1.0.3, against none; detailed routing clears
  every one. Most of it lies in the north strip (127 of 149 in the base,
  75 of 114 in the narrow revision), 103 and 69 of it in the strip's lowest
  25 um within 40 um of the vertical channel between the northern slices;
  the rest lies in the upper channel above the resolve engine, 126 to
  158 um from the west edge (22 and 39;
  `doc/images/efb_top_congestion_base.png` and `_narrow.png`). Four
  different attempts and two trials missed it (`runs/efb_top_overflow.rst`).
  The last moved the strip's repeaters into its emptier rows, which took
  the overflow to 46 and 43 tracks, but the base's flat skew then broke its
  bound at the fast corner (102.1 ps), so it was not kept. The item stays
  in `signoff/pending` as `own:route_overflow`. For that reason
  `signoff run --release` was not run at any level.
- The placed count is nearly twice the estimate of 130,000 cells: 243,599
  in the base, with 54,379 hold buffers, whose causes are counted in the
  specification's Sizes section: the SRAMs' 50 ps hold time against the
  macro clocks, the quad inputs' minimum delay of 0, scan links cut after
  global placement, and the resolve's read-back registers clocked after
  the slices. Hanging the SRAMs one tree level higher did not reduce the
  bank inputs' hold buffers, because at the fast corner, where hold is
  judged, the SRAM clock hardly moved (`runs/efb_clock_sinks.rst`).
- The skew bound holds with 7.3 ps to spare at the base's fast corner
  (92.7 ps in OpenSTA), where the slices' own trees already spread their
  registers over 66 ps at the slow corner. It has moved by up to 20 ps
  between layouts that differ in small ways (`runs/ahb_fabric_reset.rst`).
- In shift mode the flat check in OpenSTA times only the registers that no
  clock gate drives (9,574 of 43,174 sinks): a gate whose test enable is
  held at 1 passes no rising edge in OpenSTA. Sign-off's shift timing
  covers every register; the flat check judges clock figures in func mode.
- The abstract check and the views cover functional mode only, and the
  clock pins' own arcs are not compared with the layout.
- The router's own timing is optimistic against sign-off in two places,
  which the routed ECO works round (`tools/README.rst`): it puts no edge on
  nets held by case analysis (the scan enable and test-mode trees), and it
  read the AXI4 W inputs' fanout 19 to 28 ps faster than sign-off. The
  views and the flat check no longer rest on it.
- Scan capture (`test_mode` at 1, `scan_en` at 0) has no constraints and is
  not timed.
- The bench sweeps the core reset across clock ratios (`core_reset` run,
  608 cases). Three broken copies
  of the register file, without the asynchronous clear of its request
  synchronizer, of its acknowledge, or of both, pass the whole bench: no
  port shows those clears while the core clock runs, and no proof was made
  that none can (`runs/ahb_fabric_reset.rst`). The bench runs the RTL
  without wire delay, so the crossing's bounds rest on their derivation and
  on sign-off's timing.
- The six crossing flops with an asynchronous clear have no scan twin in
  the kit and stay out of the scan chains.
- No locked limit was found to misstate the requirements.

## Hand-off

The GPU's top level receives, for `efb_slice`, `efb_resolve`,
`efb_top-base` and `efb_top-narrow`: GDS, an abstract LEF, Liberty at the
slow, typical and fast corners (written by OpenSTA on sign-off's
extraction), the final netlist, one SPEF a corner and the constraints of
both modes, in one folder each with a `MANIFEST.txt` that lists every file
with its run, commit and SHA-256. None of these files is committed. They
are built by `make -f flow/efb_top/top.mk handoff` after `make signoff`,
into `build/handoff/`. Release 1.0.3's set was built that way from the
signed-off run at commit d4ffaf9, and its abstract checks passed every
part at every level (`runs/abstract_check.rst`). What the owner needs is
in [doc/integration.rst](doc/integration.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (through `.ci/run`), in three lanes side by side on 14 cores, each step's log in `build/ci/`: the lock check and the sign-off command's design and bench checks at every level, with coverage and mutants at the top, the reference model's tests, the slice through global placement with its floorplan, constraint and equivalence checks, the early sign-off of the resolve and the top, the top's floorplans of both revisions with their floorplan, pin-move and bump checks, the two broken RTL copies that the bench must catch (a held bank enable, and the slave's request left standing through a core reset), and the bad cases of the cell count, the pin tables, the IR budget and the overflow report. 345 s at commit b02aec3 on an idle machine |
| `make signoff` | Every level from the committed files to GDS, the whole sign-off of each level and revision (`--record`), and our own checks: floorplan targets, flat timing and clock over every sink, scan shift, four-state reset, cell classes and SLVT share, pins and bumps, the global-route overflow report and its maps, the partitions' view extraction against their sign-off runs', and the IR budget over the levels. It runs with four jobs at pinned thread counts on 15 cores. At d4ffaf9 (release 1.0.3): both partitions' layouts (8 and 6 threads, 2 minutes) and sign-off's extraction of each (`--only parasitics`, 4 cores), their OpenSTA views (three sessions each), their whole sign-off (4 and 3 cores) beside both tops' layouts (4 threads each, done 14 minutes after the start) and the own checks, then both tops' sign-off (7 cores each, about an hour, most of it in the DRC deck), then the flat check in OpenSTA on the tops' sign-off extraction (three sessions at a time, 6 minutes a revision): 1 h 27 min in all (release 1.0.2: 1 h 41 min; 1.0: 3 h 8 min) |
| `make bench` | Every testbench run in Verilator, as the sign-off command runs it |
| `make sim` | Every testbench run in the simulator |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make -f flow/flow.mk THREADS=8 final-efb_slice` | A partition from synthesis to routed GDS and `final.def` (also `efb_resolve`, and the stages `place-`, `cts-`, `global-route-`, `route-`) |
| `signoff run signoff/efb_slice.toml` | The whole sign-off of a partition (also `efb_resolve`; `efb_top` with `-D variant=narrow` for the narrow revision) |
| `make -f flow/efb_top/top.mk THREADS=6 top-views top-final-base top-final-narrow` | The top level with the routed partitions as blocks, to GDS, through the routed timing ECO (`top-eco-VARIANT`) |
| `make -f flow/efb_top/top.mk top-flat-base` | Flat timing, insertion delay and skew over every sink at every corner and mode, in OpenSTA on each level's sign-off extraction (`FLAT_TIMER=router` for the router's timer, into `flat_router/`; `EXTRACTION_base=DIR` for another extraction) |
| `make congestion` | Each level's global-route overflow from the congestion report of its last global route, with the 50 um windows that hold most of it, and a map of each top revision in `doc/images` (also run by `make signoff`) |
| `make cell-classes`, `make pin-tables` | Each level's final cells by class, and the integration notes' pin tables from the final DEFs |
| `make -f flow/efb_top/top.mk handoff` | The hand-off views of every level and revision, with their manifests, from the layouts in `build/` |
| `make -f flow/efb_top/top.mk abstract-check-narrow` | The checks an integrator makes on an abstract (also `-base`, `-efb_slice`, `-efb_resolve`; `test-abstract-check` shows each part failing on a spoiled copy; `held-slews-VARIANT` reads the differing arcs in both timers) |

`build/` may be a link to a folder outside the checkout; a clean checkout
builds into a plain `build/` folder. A stage is redone when the content of
its inputs changes, not their dates (`flow/stamps.mk`), so a build folder
stays valid across a fresh checkout of the same sources.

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
