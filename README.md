# Embedded framebuffer block

`efb_top` is one of a GPU's eight render backends: four render-backend slices
with 32 single-port SRAM banks of tile memory (one 64 x 64 pixel tile at four
samples per pixel) and an MSAA resolve engine that averages the tile and
writes it over AXI4. It takes two 2x2 quads per clock, 8 unblended or 4
blended pixels per cycle, and resolves a tile in 512 cycles. The target is
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, built as a top level with two
hardened partitions: `efb_slice`, placed four times, and `efb_resolve`,
placed once. It is delivered in two outline revisions, base and narrow.

![Top level, base revision, first routed pass](doc/images/efb_top_routed.png)

**Status: the partitions are signed off, the top is not.** Both partitions
reach routed GDS with no DRC and pass a whole sign-off run (`SIGNOFF PASS
efb_slice`, `SIGNOFF PASS efb_resolve`). The top reaches GDS in both
revisions only as a first, dirty pass: its upper channel overflows, its clock
trunk is too slow for the flat targets, and detailed routing leaves shorts.
The RTL is that of commit 9715281 (unchanged since), the testbench that of
commit 4c5ff36, and the layouts come from the flow of commits 2197a83
(partitions) and 17cca5a (top), in the runs named below, whose records in
`runs/` give their inputs. The partitions' verdicts are from whole sign-off
runs at commit 4c5ff36.

## Targets and results

Slack is at SS, 0.63 V, 100 C, with OCV derates and uncertainty. Sign-off
figures are the sign-off command's own, from its extraction; the SRAM paths
rest on typical-only views with a 10% derate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Unblended fill | 8 pixels per cycle | 8.000 | bench `workload` |
| Blended fill | 4 pixels per cycle | 4.055 | bench `workload` |
| Tile resolve | 512 cycles | 512 | bench `workload` |
| Core clock, slice | 909 ps | +21.6 ps setup, +0.004 ps hold at sign-off | `slice_final_02` |
| Core clock, resolve | 909 ps | +11.1 ps setup, +2.5 ps hold at sign-off | `resolve_final_03` |
| Core clock, top | 909 ps | placed -154.0 ps (base), -172.8 ps (narrow); after the tree -495.2 ps and -485.7 ps; not extracted | `top_base_final_10`, `top_narrow_final_10` |
| Fabric clock, scan shift | 2.0 ns asynchronous, 100 MHz | partitions: shift setup +2.29 ns at sign-off; top not timed | `slice_final_02` |
| Utilization | slice 53%, resolve 52% at the floorplan | 53.0%, 52.0% at the floorplan; 56.7% and 58.7% routed | `slice_final_02`, `resolve_final_03` |
| Plain top channels | at most 12 um | 11.88 um and 11.96 um | `top_base_final_10` |
| SLVT | at most 35% of cells | slice 7.3%, resolve 4.8%, top 10.9% (base), in the final netlists | final runs above |
| Insertion delay, skew | at most 595 ps and 100 ps, flat | not met: slice registers at about 890 ps (trunk 560 ps to the slice pins plus 331 ps inside), top groups 1,013 to 1,140 ps after the balance; the flat check did not run, because the top does not extract | `top_narrow_final_10` |
| Static IR drop | top 2.0%, partitions 1.0% | slice 0.58%, resolve 0.38% at sign-off; top narrow 3.6% (VDD) and 4.9% (VSS), not met | `slice_final_02`, `resolve_final_03`, `top_narrow_final_10` |
| Pins between revisions | no north, west or south pin moved | 0 moved | `top-pins-check` on the floorplans of run 10 |
| Cells | about 130,000 placed | synthesized: slice 29,726 (x4), resolve 10,775, top 22,971, 152,650 in all; placed and routed: slice 43,825, resolve 17,958 | synthesis of commit 6cd4eb6, final runs |
| Scan | 8 chains a slice, 6 in the resolve, 6 at the top (one on `fabric_clk`) | 44 chains, 43,224 scan flops; the shift test passes on the slice (8 x 981), the resolve (6 x 601) and the flat top of both revisions | `make -f tests/scan/scan.mk scan-shift` on the final netlists |
| Four-state reset check | no control output unknown after reset | passes on the RTL (in CI) and on the partitions' and both flat tops' final netlists | `make -f tests/xcheck/xcheck.mk xcheck xcheck-top-base xcheck-top-narrow` |
| Coverage | 90% of lines and branches, in CI | 99.2% of lines, 98.9% of branches | CI, `function-efb_top` |
| Sign-off | SIGNOFF PASS at every level, both revisions | `efb_slice` PASS, `efb_resolve` PASS; `efb_top-narrow` FAIL; `efb_top-base` stopped for memory in DRC | `runs/signoff.csv`, open items |

### Per level

| Level | Stage | WNS (ps) | TNS (ns) | Hold (ps) | GRT overflow | DRC | Area (um2) | Utilization | Latency, skew | IR drop | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `efb_slice` | GDS | +21.6 | 0 | +0.004 | 46 tracks, cleared | 0 | 17,579 | 56.7% | 276 ps, 42 ps | 0.58% | PASS |
| `efb_resolve` | GDS | +11.1 | 0 | +2.5 | 10 tracks, cleared | 0 | 5,776 | 58.7% | 207 ps, 14 ps | 0.38% | PASS |
| `efb_top` base | dirty GDS | -495.2 after the tree | -101.2 | -721.6 | 17% of the die | 750,540 | | | not met | no readable extraction | not finished (see below) |
| `efb_top` narrow | dirty GDS | -975 at sign-off | -375.2 | -493.9 after the tree | 24% of the die | 315,723 | | | not met | 3.6% (VDD), 4.9% (VSS) | FAIL |

Latency and skew of a partition are its own tree at sign-off (its registers
only), and the partitions' slack and IR figures are the sign-off command's.
The top's figures are the flow's, after the tree, since its layout does not
extract.

## Open items

- The top does not route: the upper channel overflows because the ports,
  the render-state table and the dispatch sink to the slices' pins and cross
  the midline there (TR-1). A region that holds them in the north strip was
  tried and made placed timing far worse (runs/efb_top_route.rst).
- The clock trunk reaches the slice pins at about 560 ps, against the 264 ps
  that the 595 ps target leaves beside the slice's own 331 ps, so insertion
  delay and skew are not met. A faster trunk and a shallower slice tree are
  needed (doc/floorplan.rst, Clock).
- The AXI4 W channel still misses at the top's placement (-84.9 ps narrow,
  -147.3 ps base) despite the south strip (TR-4).
- Flat timing across the hierarchy, the top's hand-off views and the flat
  insertion delay and skew wait for a top that extracts; their scripts are
  in place (`make -f flow/efb_top/top.mk top-flat-base handoff`).
- Review findings TR-9 (pins in line with straps) and TR-12 (no automatic
  check of the top floorplan) are open.
- The slice's hold slack at sign-off is 0.004 ps, with no margin for flat
  timing at the top.
- Mutants at the top: 29 of 30 over all modules and 19 of 20 in control
  logic. The two survivors change no output: the quad-port 0 reset
  synchronizer's first stage stuck at 1 is masked by the ready flop through
  the automatic clear, and a bank enable held high only adds idle reads.
- The top's sign-off runs fail as listed in `signoff/pending`. The narrow
  revision's whole run ended `SIGNOFF FAIL efb_top-narrow: 19 passed;
  failed: crossings, routing, ir, drc, lvs, parasitics, slack, clocks,
  electrical, levels, record`. The base revision's run read no extraction
  (its SPEF has nets with no connections), failed routing on 46 of 49 items,
  and was stopped for memory (12 GB) in its DRC on the 750,540-violation
  route, so it has no verdict. The base ran with the configuration of
  commit 17cca5a, the narrow revision with that of commit a47c0d9. The narrow
  revision's sign-off extracted the dirty route and reads setup -975 ps,
  82 slews over the limit, 272 shorts, and a static IR drop of 3.6% on VDD
  and 4.9% on VSS against 2.0% (each bump fed over its 16 um pad; 9.1% and
  7.1% with one feed point a bump), worst inside `u_slice1` and `u_slice2`
  in line with their clock pins. The top's grid from the bumps down to the
  partitions' M6 pins needs a review.
- The reset synchronizers assert asynchronously, and sign-off's reset
  crossing check follows their clear to 1,152 places, which no entry
  describes yet.
- RTL freeze is not declared: the top's closure may still change the AXI4
  slice and the port pin order.

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (through `.ci/run`): the lock check and the sign-off command's design and bench checks at every level, with coverage and mutants at the top, the reference model's tests, the slice through global placement with its floorplan, constraint and equivalence checks, and the early sign-off of the resolve and the top |
| `make bench` | Every testbench run in Verilator, as the sign-off command runs it |
| `make sim` | Every testbench run in the simulator |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make -f flow/flow.mk THREADS=8 final-efb_slice` | A partition from synthesis to routed GDS and `final.def` (also `efb_resolve`, and the stages `place-`, `cts-`, `global-route-`, `route-`) |
| `signoff run signoff/efb_slice.toml` | The whole sign-off of a partition (also `efb_resolve`; `efb_top` with `-D variant=narrow` for the narrow revision) |
| `make -f flow/efb_top/top.mk THREADS=6 top-views top-final-base top-final-narrow` | The top level with the routed partitions as blocks, to GDS (`top-gds-VARIANT` merges the GDS of a layout that does not extract) |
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
