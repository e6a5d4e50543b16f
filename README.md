# Kangaroo-IDT

Kangaroo-IDT is the requester-ID and PASID translation block of a multi-host
CXL switch. Each of the eight host ports has a slice (`idt_slice`) that looks
up every request header in a two-way cuckoo table on eight `fakeram_256x64`
macros and a flop stash, and rewrites the header six cycles after accepting
it. The top (`idt_top`) is an L-shaped block that holds the eight hardened
slices, the table-maintenance engine, the register ring node and the clock,
reset and scan roots. It is built in ASAP7 for 1.0 GHz at the slow corner.

![routed top](runs/idt_top_route.png)

The routed top of `top-final-20` (run from 9c3fc02, the top rebuilt with a resistance-aware global route on the signed-off slice).
The routed slice of `signoff-idt_slice-9` is in `runs/idt_slice_route.png`.

The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`, the fill study and the protocol models).

## Status

The slice is signed off on the build of a3fbfb5's slice content
(`signoff-idt_slice-9`, run from 21c8c61: SIGNOFF PASS, +2.8 ps of setup at
SS, +0.38 ps of hold at FF, 0.334% and 0.360% static drop against its 0.5%
share, 53.05 mW; `runs/runs.rst`). It was built again from an empty
`build/` on a new machine, from the same stage inputs as the slice signed
off at 63e5450 (`signoff-idt_slice-8`, +7.4 ps, +0.14 ps); the two builds
agree through global route and part from detailed routing on
(`runs/repeatability.rst`). The hold figure is thin, and flat timing has
read hold inside a slice 4 to 6 ps worse than the slice's own run.

The top is not signed off. Before the machine was replaced, its last
finished build (`top-final-10`, 43c916d) read setup -5.1 ps at SS on slice
7's egress, slew over 0.32 ns on 6 pins and a second driver on
`scan_out[16]` (`signoff-idt_top-3`); the causes found there are addressed
in the flow (slice models limited to 320 ps of input slew, 20 ps more hold
margin at the slice pins, no floorplan buffer on the tied-low scan output,
a place stage that repairs on a fresh estimate), and the rebuilt top below
no longer shows the second driver or the egress miss.

The machine that held `build/` was replaced on 2026-12-25, and both levels
were built again from an empty `build/`. The top of 2190e9e routed to 0
markers (`top-route-19`); on its extracted wires its ECO left -69.5 ps on
slice 7's egress (`top-eco-19`), and its route of the changed nets held at
108 markers. The long egress legs lose their time on extracted wires to
coupling: the router packs them on neighbouring M7 tracks over the slices,
and extraction puts that coupling at each leg's far end (halved in a copy
of the parasitics, it gave back 121 ps of slice 7's path;
`runs/top_route.rst`, `doc/plan.rst`).

The top was rebuilt from its floorplan with a resistance-aware global route
(stage inputs of e097224, the `-20` rows): +1.5 ps of setup and +15.1 ps of
hold at global route with no overflow (`top-grt-20`). Its detailed route
ran all 64 of the router's iterations in 3 h 48 min and left 9 markers
(`top-route-20`). Its ECO, run again in full (`top-eco-20b`, 2 h 18 min of
routing), and its finishing (`top-final-20`) gave the first finished
rebuilt top. Sign-off of it without the DRC (`signoff-idt_top-4`, 9c3fc02)
reads setup -7.7 ps at SS on 3 of 9,857 endpoints (the command FIFO's read
decode and the engine, top logic), hold +11.9 ps at FF, slew 0.329 ns on 2
pins against 0.32, static drop 1.294% on VDD and 1.515% on VSS against
2.5%, and 14 router markers, 4 of them shorts to the rails on M3 that LVS
fails; slice 7's egress meets (+40.6 ps in a scratch session on the same
database). The own checks on it (`own-20`) pass scan shift through all 18
chains, the IR split, the targets and the reset check; flat timing misses
setup by 15.0 ps on 12 endpoints and passes hold (+3.4 ps). The DRC of
`top-final-20` passes on the windows that the tool samples
(`signoff-idt_top-4-drc`).

A fix stage after the ECO (`flow/fix.tcl`) repairs the failing paths again
on the ECO's extraction and routes the changed and marked nets once more.
Its second run (`top-fix-21`, 7e4ddf0) closed the M7 tracks that lie
closer to a strap than the spacing table allows over the slices, where a
leg cannot jog; three of the four long legs left them. It finished as
`top-final-21`: sign-off without the DRC (`signoff-idt_top-5`) reads setup
-5.1 ps on 3 endpoints, hold +11.8 ps, the same 2 slew pins, but 41 router
markers, 30 of them M3 shorts on the supply via stacks under the straps in
the engine slot, and LVS finds the rails joined through two clock nets.
`top-final-20` therefore stays the best routed database. Flat timing on
`top-final-21` (`own-21`) misses by 5.1 ps on 11 endpoints; scan shift,
the targets and the reset check pass (`runs/top_route.rst`).

The paths that missed only in flat timing end inside a slice. The slice's
timing model gave each input one setup and one hold value, at an ideal edge
and without the SDC's 5% derates, up to 23 ps optimistic. From d088633 the
models carry those checks measured with the derates over data and clock
slews, and from 6f81701 the floorplan closes the tracks beside the straps
over each slice's whole height. Both take effect with the next build of
the top. The M3 shorts come from routing changed nets again in the dense
engine slot (the full route of `top-route-20` left none there), so the
next top must need less repair after routing there, or its power grid
fewer cuts under the straps.

On the new models sign-off's slack group finds the flat check's endpoints
on `top-final-21` (`signoff-idt_top-5-views`), and hold into a slice reads
as flat does (+20.3 against +20.8 ps), so the flow's extra 20 ps of hold
uncertainty at the slice pins was taken out (e9340bf). The top was then
built again from its floorplan to global route in 26 min (`top-grt-23`):
setup +0.8 ps, hold +15.0 ps, no overflow, 26,409 cells. Its detailed
route is the next step. The open rows are in `signoff/pending`.

Release 1.0 needs one whole `make signoff` from an empty `build/`. On the
new machine the slice took 1 h 32 min from synthesis to its views and
470 s to sign off, and the top 22 min from floorplan to global route; the
top's detailed route took 1 h 41 min on one build and 3 h 48 min on the
next, its ECO 2 h 20 min (`top-eco-20b`), finishing and views 5 min, and
its sign-off without the DRC 53 min. A whole run does not fit one working
session on this machine.

RTL freeze: the RTL in `rtl/` is frozen at commit ae3040c. A later change
to it cites a report, a review finding or a failing test. CI runs the
coverage check with the benches and mutants at both levels.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookups per clock, no updates | >= 1.0 | 1.0 at both levels | slice and top bench `workload`, 43b7fb5 |
| Lookups per clock while updating | >= 0.96875 | 0.96875 at both levels | as above |
| Lookup latency | <= 7 cycles | 6 | as above |
| Fill at the first refused insert | >= 85% | 92.19% (random keys, stash 30) | top bench `fill`, 43b7fb5 |
| Refill after 1,000 deletes | >= 85% | reached 1,741 with no refusal | top bench `refill`, 43b7fb5 |
| Slice setup at SS with OCV, placed | >= -50 ps now, >= 0 at sign-off | +1.4 ps, TNS 0 | slice-place-ingress700, ea7e51f |
| Top setup at SS with OCV, placed | >= -50 ps now, >= 0 at sign-off | -44.3 ps, TNS -702 ps (estimate on the placed slice's views) | top-place-10, a0d0ce1 |
| SLVT share | <= 32% | 8.7% slice, 6.8% top, 8.5% of all 194,109 cells | own check `make targets` on the build of 49ccc9d |
| Scan shift through every chain | passes | all 18 chains pass on both finished tops | own check `make scan-shift-idt_top` (own-20 on top-final-20, 9c3fc02; own-21 on top-final-21, 7e4ddf0) |
| Slice utilization | 52% | 51.71% finished (fill left out) | own check `checks/targets/targets.tcl` on the final slice of 2e18d29 |
| Die area | slice <= 18,100 um2, top bounding box <= 265,200 um2 | slice 18,058 um2 (190.08 x 95 um); top 264,635 um2 (404.514 x 654.21 um) | floorplans of 2e18d29 and 84ac47b |
| Channels between slices | <= 12 um | 12 um (floorplan setting) | top-place-10, a0d0ce1 |
| Slice setup at SS, routed and extracted | >= 0 | +2.8 ps, TNS 0 | signoff-idt_slice-9, 21c8c61 (slice content of a3fbfb5) |
| Slice hold at FF, routed | >= 0 | +0.38 ps | signoff-idt_slice-9, 21c8c61 |
| Slice clock skew | port skew <= 50 ps | 18.6 ps at SS: passes | signoff-idt_slice-9, 21c8c61 |
| Top setup after the clock tree | >= 0 at sign-off | -60.6 ps on slice 7's egress (closed at global route), hold +15.0 ps at FF, on the measured slice models; +2.5 ps on the old ones (placement estimates) | top-cts-23, e9340bf; top-cts-20, e097224 |
| Top setup after global route and repair | >= 0 at sign-off | +0.8 ps, TNS 0, hold +15.0 ps at FF, overflow 0, on the measured slice models; +1.5 ps and +15.1 ps on the old ones | top-grt-23, e9340bf; top-grt-20, e097224 |
| Top setup and hold, routed and extracted | >= 0 | setup -5.1 ps at SS (3 endpoints, TNS -6.2 ps), hold +11.8 ps at FF; -7.7 ps and +11.9 ps on top-final-20 | signoff-idt_top-5 (`--only`, no DRC) on top-final-21, 7e4ddf0; signoff-idt_top-4 on top-final-20, 9c3fc02 |
| Flat timing across both levels | >= 0 | setup -5.1 ps at SS (11 endpoints), hold +3.4 ps at FF, shift mode passes; -15.0 ps on top-final-20 | own check `make flat-timing` (own-21) on top-final-21, 7e4ddf0; own-20 on top-final-20, 9c3fc02 |
| Static IR drop | 0.5% slice, 2.5% top, 3% across both | slice 0.334% VDD, 0.360% VSS; top 1.294% VDD, 1.515% VSS; both levels 1.628% VDD, 1.874% VSS | signoff-idt_slice-9, 21c8c61; signoff-idt_top-4, 9c3fc02; own check `ir_split.tcl` on both reports |
| Power on the workload | recorded | slice 53.05 mW at TT; top 442.7 mW (424.4 mW in the slices) | signoff-idt_slice-9, 21c8c61; signoff-idt_top-4, 9c3fc02 |
| Coverage, lines and branches | >= 90% | slice 100% and 100%; top 99.7% and 99.7% (`idt_engine.v` 525 to 526) | `make bench`, 9c9262e |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 20; top 29 and 19 (survivors 20 and 106 on `upd_ready`, both proved equal to the original at the top's ports: 20 in 823 s, 106 in 3,631 s) | `make bench`, 9c9262e; `make mutant-equiv`, 206d316 (20) and 2fb54b8 (106) |
| DRC, LVS | clean | slice passes (signoff-idt_slice-9); top-final-20: DRC passes on the 542 windows that the tool samples of 2,706, LVS fails on 4 shorts to the rails on M3, the router's check on 14 markers; top-final-21: LVS finds the rails joined through two clock nets, 41 markers | signoff-idt_slice-9, 21c8c61; signoff-idt_top-4 and signoff-idt_top-4-drc, 9c3fc02; signoff-idt_top-5, 7e4ddf0 |

Placed sizes: 17,217 cells a slice (stash 30) and 19,725 at the top, of
which 3,734 are repeaters planned in the channels, against the 24,000 and
14,000 first estimated; the plan gives the correction.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Tcl 8.6 with tcllib, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and `rumur` (for `make model` only). Only SIGNOFF PASS counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (685 s for ef5bdfa through `.ci/run` on nine of the 15 cores, beside a slice flow run on the other six; 1,475 s for efe15dd on three cores beside the top's route; `runs/function.rst`): function checks and mutants at both levels, the slice flow through global placement, early constraint checks, the reset and scan checks and their bad-input tests |
| `make setup` | the run-time ASAP7 platform under `build/platform`, without the withdrawn 256x128 macro |
| `make place-idt_slice`, `make place-idt_top` | synthesis, floorplan and placement of one level |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make fill-sets` | the top bench's `fill_sets` run on Verilator builds at stash depths 16 and 30, the first from copies of the top and the slice in `build/fill_sets/` (about 11 minutes, part of `make ci`) |
| `make model` | the rumur protocol models and the fill study (outside CI, about 13 minutes) |
| `make reset-x`, `make scan-shift-idt_slice`, `make scan-shift-idt_top` | the four-state reset check and the scan shift simulation (the top's through all 18 chains, about 13 minutes) |
| `make views-idt_slice` | the slice to GDS, its flow views in `build/idt_slice/final/` and its hand-off views in `build/idt_slice/handoff/` |
| `make -k signoff` | both levels to GDS, `signoff run` on the slice and then the top, then flat timing, the IR split, the targets, the reset and scan checks (hours; outside CI) |

Views. `make views` writes what the switch's integration takes into
`build/LEVEL/handoff/` for both levels: GDS, abstract LEF, Liberty at SS, TT
and FF, the final netlist, SPEF for each corner and the SDC of each mode.
`make views-idt_slice` and `make views-idt_top` build one level, and
`make signoff` builds both. The build checks that every model has its arc
classes and that each SDC gives the project's constraints, and
`make test-views` shows both checks failing on damaged copies.
`doc/integration.rst` describes the views and the block for the switch.

Every stage saves a database under `build/NAME/` and reruns only when the
content of its inputs changes. `build/` is not committed.
