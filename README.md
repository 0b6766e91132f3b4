# Embedded framebuffer block

`efb_top` is one of a GPU's eight render backends: four render-backend slices
with 32 single-port SRAM banks of tile memory (one 64 x 64 pixel tile at four
samples per pixel) and an MSAA resolve engine that averages the tile and
writes it over AXI4. It takes two 2x2 quads per clock, 8 unblended or 4
blended pixels per cycle, and resolves a tile in 512 cycles. The target is
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, built as a top level with two
hardened partitions: `efb_slice`, placed four times, and `efb_resolve`,
placed once. It is delivered in two outline revisions, base and narrow.

![Top level, base revision, placed](doc/images/efb_top_placed.png)

**Status: not signed off.** The design has reached placement at every level;
clock trees, routing, GDS and the whole sign-off run are open. The figures
below come from the RTL of commit 6cd4eb6 and from the runs named, whose
records in `runs/` give their inputs.

## Targets and results

Setup slack is at SS, 0.63 V, 100 C, with OCV derates and uncertainty, at
the stage named; placement and global-route figures use the flow's wire
estimates, and the SRAM figures rest on typical-only views with a 10% derate,
so all slack figures are estimates until extraction and sign-off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Unblended fill | 8 pixels per cycle | 8.000 | bench `workload` |
| Blended fill | 4 pixels per cycle | 4.055 | bench `workload` |
| Tile resolve | 512 cycles | 512 | bench `workload` |
| Core clock, slice | 909 ps | +16.0 ps placed, +6.0 ps after the tree, +9.2 ps at global route | `slice_place_05`, `slice_cts_05`, `slice_grt_03` |
| Core clock, resolve | 909 ps | +23.5 ps placed, +10.9 ps after the tree | `resolve_place_05`, `resolve_cts_03` |
| Core clock, top | 909 ps | -138.4 ps (base), -69.1 ps (narrow), placed | `top_base_place_07`, `top_narrow_place_07` |
| Fabric clock, scan shift | 2.0 ns asynchronous, 100 MHz | constrained in both modes; not timed on a layout yet | |
| Utilization | slice 53%, resolve 52% | 53.0%, 52.0% at the floorplan | `slice_place_05`, `resolve_place_05` |
| Plain top channels | at most 12 um | 11.88 um and 11.96 um | `top_base_place_07` |
| SLVT | at most 35% of cells | slice 6.8%, resolve 4.7%, top 7.0% (base) and 4.7% (narrow) | placed runs above |
| Insertion delay, skew | at most 595 ps and 100 ps, flat | not measured flat; slice tree alone 289 to 312 ps, skew 23 ps | `slice_cts_02` |
| Static IR drop | 3% (top 2.0%, partitions 1.0%) | not run | |
| Pins between revisions | no north, west or south pin moved | 0 moved | `make -f flow/efb_top/top.mk top-pins-check` on run 07 |
| Cells | about 130,000 placed | synthesized: slice 29,726 (x4), resolve 10,775, top 22,971, 152,650 in all | synthesis of commit 6cd4eb6 |
| Sign-off | SIGNOFF PASS at every level, both revisions | not run: no level is routed yet | |

## Open items

- Clock trees of the top, routing, GDS, views and the whole sign-off run at
  every level and in both revisions. Nothing is signed off.
- The top misses placed timing (base -138.4 ps, narrow -69.1 ps) on the AXI4
  paths, whose wires can only run on M7 over the lower slices, and on
  `quad0_valid` into the ports' ready logic in the base.
- Mutants pass at the bar (26 of 30 over all modules); the survivors still
  want directed cases: a low bit of a depth-bound compare, a stage of the
  quad-port reset synchronizer, the fabric side's synchronizer of the core
  reset, a blend rounding bit, and a bank enable held high (which changes
  only power).
- The four-state reset check (`make -f tests/xcheck/xcheck.mk xcheck`) runs
  on the RTL only, not yet on the netlists, and is not in CI.
- Testbench cases derived from the protocol models' counterexamples
  (listed in `doc/models.rst`) are not yet in the bench.
- Scan: the partitions' chains are stitched; the top's own six chains, the
  shift simulation and the four-state check on netlists are not done.
- Flat insertion delay and skew, IR drop, flat timing across the hierarchy.
- The planned sizes were corrected from synthesis (see the specification);
  placement and hold repair add about a third to the slice's cell count.

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (through `.ci/run`): the lock check and the sign-off command's design and bench checks at every level, with coverage and mutants at the top, the reference model's tests, the slice through global placement with its floorplan, constraint and equivalence checks, and the early sign-off of the resolve and the top |
| `make bench` | Every testbench run in Verilator, as the sign-off command runs it |
| `make sim` | Every testbench run in the simulator |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make -f flow/flow.mk THREADS=8 place-efb_slice` | Synthesis, floorplan and placement of a partition (also `efb_resolve`, and `cts-`, `global-route-`) |
| `make -f flow/efb_top/top.mk THREADS=4 top-synth top-views top-place-base top-place-narrow` | The top level with the placed partitions as blocks |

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
