# Embedded framebuffer block

`efb_top` is one of a GPU's eight render backends: four render-backend slices
with 32 single-port SRAM banks of tile memory (one 64 x 64 pixel tile at four
samples per pixel) and an MSAA resolve engine that averages the tile and
writes it over AXI4. It takes two 2x2 quads per clock, 8 unblended or 4
blended pixels per cycle, and resolves a tile in 512 cycles. The target is
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, built as a top level with two
hardened partitions: `efb_slice`, placed four times, and `efb_resolve`,
placed once. It is delivered in two outline revisions, base and narrow.

![Top level, base revision, routed (top_base_final_26)](doc/images/efb_top_routed.png)

**Status: the partitions are signed off; the top routes clean and meets
timing at sign-off in both revisions, but has no whole sign-off run yet.**
Both partitions pass a whole sign-off run (`SIGNOFF PASS efb_slice`,
`SIGNOFF PASS efb_resolve`). The top reaches GDS in both revisions with no
detailed-route violation, and its sign-off runs with every check but
`drc` pass setup, hold, recovery and pulse width in every mode and corner
(see the per-level table for the verdicts and what is open). The top's DRC
deck takes about three hours and has not been run to the end; its first
windows found via-width and spacing faults (open items). The flat clock
targets are met at the slow and typical corners and missed at the fast
corner. The RTL is frozen at commit 9715281 (unchanged since), the
testbench is that of commit 4c5ff36, the partitions' layouts come from the
flow of commit 2197a83, and the top's (`top_*_final_29`) are the routes of
run 28 (flow of commit 5426956) with the routed ECO of commit 4d10b73 run
on them once more; a clean rebuild runs that ECO once. The top's sign-off
figures are from runs at commit 4d10b73; `runs/` has the records.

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
| Core clock, top | 909 ps | +11.6 ps setup, +8.2 ps hold (base); +19.8 ps, +9.3 ps (narrow), at sign-off in every mode and corner | `top_base_final_29`, `top_narrow_final_29` |
| Placed timing, top | within about 5% of the period (-45 ps) | +30.5 ps (base), +51.4 ps (narrow), TNS 0, with ideal clocks after the placement repair | placement of `top_base_final_27`, `top_narrow_final_28` |
| Fabric clock, scan shift | 2.0 ns asynchronous, 100 MHz | met at sign-off at every level (shift mode, 10 ns) | as above |
| Utilization | slice 53%, resolve 52% at the floorplan | 53.0%, 52.0% at the floorplan; 56.7% and 58.7% routed | `slice_final_02`, `resolve_final_03` |
| Plain top channels | at most 12 um | 11.88 um and 11.96 um | every top run |
| SLVT | at most 35% of cells | slice 7.3%, resolve 4.8%, top 9.8% (base) and 5.5% (narrow), in the final netlists | final runs above |
| Insertion delay, skew | at most 595 ps and 100 ps, flat | flops of every level, flat: 584.2 ps and 83.1 ps (base), 575.9 ps and 81.9 ps (narrow) at the slow corner; 93.1 ps and 100.0 ps of skew at the typical corner; at the fast corner 112.8 ps and 119.2 ps of skew, not met; the SRAMs' clock pins at 560 to 610 ps (slow), reported apart | `make -f flow/efb_top/top.mk top-flat-VARIANT` on the runs above |
| Static IR drop | top 2.0%, partitions 1.0% | slice 0.58%, resolve 0.38%; top 1.73% (VDD) and 1.32% (VSS) at sign-off in both revisions, each bump fed over its pad | `slice_final_02`, `resolve_final_03`, top runs above |
| Pins between revisions | no north, west or south pin moved | 0 moved | `top-pins-check` on the floorplans of run 29 |
| Cells | about 130,000 placed | synthesized: slice 29,726 (x4), resolve 10,775, top 22,971, 152,650 in all; placed and routed: slice 43,825, resolve 17,958, top 58,881 (base) and 59,522 (narrow), without taps and fill | synthesis of commit 6cd4eb6, final runs |
| Scan | 8 chains a slice, 6 in the resolve, 6 at the top (one on `fabric_clk`) | 44 chains, 43,224 scan flops; the shift test passes on the slice (8 x 981), the resolve (6 x 601) and the flat top of both revisions | `make -f tests/scan/scan.mk scan-shift` on the final netlists (tops of run 28) |
| Four-state reset check | no control output unknown after reset | passes on the RTL (in CI) and on the partitions' and both flat tops' final netlists | `make -f tests/xcheck/xcheck.mk xcheck xcheck-top-base xcheck-top-narrow` (tops of run 28) |
| Coverage | 90% of lines and branches, in CI | 99.2% of lines, 98.9% of branches | CI, `function-efb_top` |
| Sign-off | SIGNOFF PASS at every level, both revisions | `efb_slice` PASS, `efb_resolve` PASS; `efb_top-base` and `efb_top-narrow` run with every check but `drc`: SIGNOFF FAIL, 25 and 26 passed; failed `clocks` and `electrical` (base), `electrical` (narrow); open `crossings`, `record` | `runs/signoff.csv`, open items |

### Per level

| Level | Stage | WNS (ps) | TNS (ns) | Hold (ps) | GRT overflow | DRC | Area (um2) | Utilization | Latency, skew | IR drop | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `efb_slice` | GDS | +21.6 | 0 | +0.004 | 46 tracks, cleared | 0 | 17,579 | 56.7% | 276 ps, 42 ps | 0.58% | PASS |
| `efb_resolve` | GDS | +11.1 | 0 | +2.5 | 10 tracks, cleared | 0 | 5,776 | 58.7% | 207 ps, 14 ps | 0.38% | PASS |
| `efb_top` base | GDS | +11.6 | 0 | +8.2 | 14 tracks, cleared | 0 (router); deck not run | 7,656 in cells (die 204,600) | 72.5% | 584.2 ps, 83.1 ps flat | 1.73% | FAIL without `drc`: clocks, electrical |
| `efb_top` narrow | GDS | +19.8 | 0 | +9.3 | 271 tracks, cleared | 0 (router); deck not run | 7,861 in cells (die 192,321) | 77.2% | 575.9 ps, 81.9 ps flat | 1.73% | FAIL without `drc`: electrical |

Latency and skew of a partition are its own tree at sign-off (its registers
only); the top's are flat across the hierarchy (every flop of every level,
the SRAMs' clock pins apart), at the slow corner. The top's slack and IR
figures are the sign-off command's; its DRC count is the router's, since
the sign-off deck has not run to the end.

## Open items

- The top has no whole sign-off run. Its runs with every check but `drc`
  (`signoff run signoff/efb_top.toml --only` the other 32 checks, on
  `top_base_final_29` and `top_narrow_final_29`) end as listed in the
  per-level table; what fails stands in `signoff/pending` with its figure.
  The DRC deck takes about three hours on the top (392 windows). It ran once,
  on `top_narrow_final_24`, and was stopped after 44 windows, which held
  55,770 `V5.M6.AUX.2`, 14,266 `V7.M8.AUX.2`, 7,489 `V4.M5.AUX.2` and 5,171
  `V6.M7.AUX.2` items (a via whose width differs from its metal's across the
  wire), 4,526 `M4.S.5` and 2,062 `M5.S.5` (short parallel runs on adjacent
  tracks), 2,003 `LIG.S.4-5` and smaller counts of 15 more rules; they are
  not yet traced to their cells or wires. The partitions' own GDS pass the
  same deck.
- Slew at sign-off: 2 pins of the base (a BUFx2 driving a 176 um hop over
  a southern slice, 0.474 ns against 0.32 ns) and 23 of the narrow revision
  (the scan enable tree at the midline, up to 0.334 ns) are over the limit.
  The flow's extraction puts them under it, so the routed ECO does not see
  them.
- Flat timing across the hierarchy (our own check, `make -f
  flow/efb_top/top.mk top-flat-VARIANT`) misses at the fast corner: skew
  112.8 ps (base) and 119.2 ps (narrow) against 100 ps, since the tree is balanced at the slow
  corner and its groups scale apart. It also reads setup -21.9 ps on the
  AXI4 output ports at the slow corner and hold -22.9 to -28.5 ps on the
  quad inputs at the fast corner: flat, the port budgets count from the mean
  arrival over every flop of every level, which lies some 30 ps from the
  mean over the top's own registers that sign-off's timing (the partitions
  as views) uses; sign-off passes those ports.
- The SRAMs' clock pins lie at 560 to 610 ps flat at the slow corner, beside
  the flops' 584 ps at most; the slice hangs them on its register tree, and
  they are reported apart from the flops.
- Hold repair puts three or four buffers on each quad input (about 4,000 in
  all): the inputs' budgets have no hold margin against the mean arrival,
  and the 5% derates on the clock paths cost some 40 ps at the fast corner.
- The reset synchronizers assert asynchronously, and sign-off's reset
  crossing check follows their clear to 1,152 places, which no entry
  describes yet.
- Review finding TR-12 (no automatic check of the top floorplan in CI) is
  open; `top-pins-check` and `top-bumps-check` run by hand.
- The slice's hold slack at sign-off is 0.004 ps, with no margin for flat
  timing at the top.
- Mutants at the top: 29 of 30 over all modules and 19 of 20 in control
  logic. The two survivors change no output: the quad-port 0 reset
  synchronizer's first stage stuck at 1 is masked by the ready flop through
  the automatic clear, and a bank enable held high only adds idle reads.

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (through `.ci/run`): the lock check and the sign-off command's design and bench checks at every level, with coverage and mutants at the top, the reference model's tests, the slice through global placement with its floorplan, constraint and equivalence checks, and the early sign-off of the resolve and the top |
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
