# Kangaroo-IDT

Kangaroo-IDT is the requester-ID and PASID translation block of a multi-host
CXL switch. Each of the eight host ports has a slice (`idt_slice`) that looks
up every request header in a two-way cuckoo table on eight `fakeram_256x64`
macros and a flop stash, and rewrites the header six cycles after accepting
it. The top (`idt_top`) is an L-shaped block that holds the eight hardened
slices, the table-maintenance engine, the register ring node and the clock,
reset and scan roots. It is built in ASAP7 for 1.0 GHz at the slow corner.

![routed top](runs/idt_top_route.png)

The routed top of `top-final-25` (2f0214f, on the slice of `signoff-idt_slice-13`).
The routed slice of `signoff-idt_slice-14` is in `runs/idt_slice_route.png`.

The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`, the fill study and the protocol models).

## Status

The slice signs off from an empty `build/` on the current RTL and flow
(`signoff-idt_slice-14`, 3a980db: SIGNOFF PASS, 28 checks). The top does
not sign off. On the current slice and flow it has been routed with no
router marker and no antenna violation (`top-route-28b`, on `top-grt-28`:
+1.3 ps at SS, no overflow); its ECO, trim and finish have not run, so no
sign-off check has been judged on it. Its last whole sign-off,
`signoff-idt_top-7` (7606834) on the slice of `signoff-idt_slice-13`,
ends SIGNOFF OPEN on one item:

- output setup at SS, -36.7 ps on 9 of slice 7's egress ports
  (`eg7_hdr[91]` and others), row `idt_top:slack:output_setup/func/SS`
  of `signoff/pending`; the own flat check reads the same ports at
  -16.5 ps (`own-25`, row `flat-timing`).

Slew at SS on the top (limit 0.32 ns) passed in `signoff-idt_top-7` and
has not been judged on a top that finishes from the trim stage; no row of
`signoff/pending` covers it.

The RTL in `rtl/` was frozen at ae3040c. Three mends followed, each with a
test that fails without it: `CMD_GO` is answered busy while 255 results are
owed, and `STATUS[2]` reads 0 while the reset handshake has the port closed
(8d0ee66; top bench runs `owed_results` and `status_reset`), and the hash
matrices meet a rank rule on runs of requester IDs and PASIDs taken
together (3f76522; `make fill-sets`, at stash depths 16 and 30). A later
change to the RTL likewise cites a report, a review finding or a failing
test. CI runs the coverage check with the benches and mutants at both
levels.

The slice was built from an empty `build/` (the `-14` rows of
`runs/runs.rst`, `runs/slice_route.rst`). Both levels finish from a trim
stage after the ECO (`flow/trim.tcl`): threshold-voltage swaps on the
routed database, which move no wire, to setup at SS, hold at FF and slew
at SS. On this slice the ECO's own extraction read -25.7 ps of setup at SS
on one ingress path (`in_hdr[8]` to `l0_key_reg[8]`, through a hold
buffer on the port's branch); the trim made three swaps and read +8.0 ps
of setup at SS and +5.5 ps of hold at FF. Its sign-off (`signoff-idt_slice-14`,
3a980db) ends SIGNOFF PASS with 28 checks: setup +10.6 ps at SS, hold
+5.5 ps at FF, static drop 0.346% on VDD and 0.314% on VSS, 52.73 mW.

The top of `signoff-idt_top-7` was built on the slice of
`signoff-idt_slice-13` (5c9ec83) from its floorplan: global route +3.0 ps
at SS with no overflow (`top-grt-25`), detailed route with 0 markers
(`top-route-25b`), and an ECO whose setup repair aims at +15 ps (2e02457,
`top-eco-25`), from which it finishes (2f0214f, `top-final-25`). In that
sign-off the DRC, LVS, the router's rules, slew, hold at SS and FF, the
benches, coverage, mutants and the gate-level simulations pass; the
egress ports miss because the ECO resized their repeaters and routed
their nets again without the wider spacing. The own flat check (`own-25`)
meets hold at SS (+10.5 ps) and at FF (+2.0 ps) in both modes. An ECO
that also gave the wider spacing to the long legs that its repairs routed
again (`top-eco-27`, 6249ff4) met 8 of the 9 ports on its finished
extraction, but its route ended with 119 markers, 89 of them on M7 over
the slices, where the spaced legs cross, and `eg7_hdr[106]` fell to
-22.3 ps; the flow keeps the ECO of 2e02457. The runs are in
`runs/top_route.rst`.

Release 1.0 needs one whole `make signoff` from an empty `build/`. The
slice took about 1 h 45 min from an empty `build/` to its views on this
machine (detailed route 39 min, the ECO's reroute 49 min, the trim a few
seconds) and 7 min to sign off on eight jobs; the top took 22 to 26 min
from floorplan to global route, 2 h 3 min to 4 h 59 min for its detailed
route (`top-route-25b`, `top-route-28b`), 2 h 19 min for its ECO (`top-eco-25`), 7 min to finish
and 51 min for its whole sign-off on 14 jobs (`signoff-idt_top-7`). A
whole run does not fit one working session on this machine.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookups per clock, no updates | >= 1.0 | 1.0 at both levels | slice bench `workload` in signoff-idt_slice-14, 3a980db; top bench `workload`, ca9d4bd |
| Lookups per clock while updating | >= 0.96875 | 0.96875 at both levels | as above |
| Lookup latency | <= 7 cycles | 6 | as above |
| Fill at the first refused insert | >= 85% | 91.75% (random keys, stash 30) | top bench `fill`, ca9d4bd |
| Fill of requester-ID runs with a few PASIDs | >= 85% | first refusal at 2,078 entries at stash 30 and 2,064 at 16, on 256 requester IDs of 8 PASIDs, 128 of 16 and function 0 of 64 devices with 32 | `make fill-sets` in CI on a clone of dbfb508 |
| Refill after 1,000 deletes | >= 85% | reached 1,741 with no refusal | top bench `refill`, ca9d4bd |
| Slice setup at SS with OCV, placed | >= -50 ps now, >= 0 at sign-off | +3.1 ps, TNS 0 | slice-place-10, 3f76522 |
| Top setup at SS with OCV, placed | >= -50 ps now, >= 0 at sign-off | -19.3 ps, TNS -94 ps | top-place-25, 5c9ec83 |
| SLVT share | <= 32% | 8.4% slice, 7.9% top, 8.4% of all 192,391 cells | own check `make targets` (own-25) on top-final-25, 2f0214f |
| Scan shift through every chain | passes | all 18 chains pass on top-final-25 | own check `make scan-shift-idt_top` (own-25, 2f0214f) |
| Slice utilization | 52% | 51.71% finished (fill left out) | own check `checks/targets/targets.tcl` on the final slice of 2e18d29 |
| Die area | slice <= 18,100 um2, top bounding box <= 265,200 um2 | slice 18,058 um2 (190.08 x 95 um); top 264,635 um2 (404.514 x 654.21 um) | floorplans of 2e18d29 and 84ac47b |
| Channels between slices | <= 12 um | 12 um (floorplan setting) | top-place-10, a0d0ce1 |
| Slice setup at SS, routed and extracted | >= 0 | +10.6 ps, TNS 0 | signoff-idt_slice-14, 3a980db |
| Slice hold at FF, routed | >= 0 | +5.5 ps in both modes (+9.3 ps at TT) | signoff-idt_slice-14, 3a980db |
| Slice clock skew | port skew <= 50 ps | 22.5 ps at SS: passes | signoff-idt_slice-14, 3a980db |
| Top setup after the clock tree | >= 0 at sign-off | -22.6 ps, TNS -127 ps, hold +13.2 ps at FF (placement estimates) | top-cts-25, 5c9ec83 |
| Top setup after global route and repair | >= 0 at sign-off | +3.0 ps, TNS 0, hold +15.4 ps at FF, overflow 0 | top-grt-25, 5c9ec83 |
| Top setup and hold, routed and extracted | >= 0 | on the slice of signoff-idt_slice-13: setup +8.5 ps at SS between registers, and -36.7 ps at SS on 9 of 1,139 output endpoints, all slice 7's egress (-95.9 ps in all; +22.1 ps at TT); hold +12.4 ps at FF and +32.2 ps at SS; shift mode passes | signoff-idt_top-7 on top-final-25, 7606834 |
| Flat timing across both levels | >= 0, setup and hold at SS and FF | with the slice of signoff-idt_slice-13: setup -16.5 ps at SS on 3 endpoints, slice 7's egress (`eg7_hdr[91]`, `eg7_hdr[92]`); hold +10.5 ps at SS and +2.0 ps at FF in both modes; the shift mode's setup passes at both corners | own check `make flat-timing` (own-25) on top-final-25, 2f0214f |
| Static IR drop | 0.5% slice, 2.5% top, 3% across both | slice 0.346% VDD, 0.314% VSS; top 1.41% VDD, 1.63% VSS; across both 1.755% VDD, 1.942% VSS (the slice of signoff-idt_slice-13) | signoff-idt_slice-14, 3a980db; signoff-idt_top-7, 7606834; own check `make ir-split` on the reports of signoff-idt_slice-13 and signoff-idt_top-7 |
| Power on the workload | recorded | slice 52.73 mW at TT; top 439.5 mW at TT | signoff-idt_slice-14, 3a980db; signoff-idt_top-7, 7606834 |
| Coverage, lines and branches | >= 90% | slice 100% and 100%; top 99.70% and 99.72% (`idt_engine.v` 525) | signoff-idt_slice-14, 3a980db; signoff-idt_top-7, 7606834 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 20; top 29 and 19 (survivors 20 and 106 on `upd_ready`, both proved equal to the original at the top's ports: 20 in 823 s, 106 in 3,631 s) | signoff-idt_slice-14, 3a980db; signoff-idt_top-7, 7606834; `make mutant-equiv`, 206d316 (20) and 2fb54b8 (106) |
| DRC, LVS | clean | slice passes (DRC: 258 rules run; LVS); top-final-25 passes (DRC on 542 of 2,706 windows; LVS; router's rules: 0 opens, 0 shorts, 0 violations) | signoff-idt_slice-14, 3a980db; signoff-idt_top-7, 7606834 |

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
| `make ci` | the test command (1,947 s for dbfb508 through `.ci/run` on a clean clone, beside the slice's ECO reroute on twelve threads, the top's bench ending after 929 s and `make fill-sets` last; 685 s for ef5bdfa on nine cores before `fill-sets` was added; `runs/function.rst`): function checks and mutants at both levels, `make fill-sets`, the slice flow through global placement, early constraint checks, the reset and scan checks and their bad-input tests |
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

Outside the build. `flow/fix.tcl`, the top's fix stage (a second repair
after its ECO and a route of the changed and marked nets), ran in the top's
chain for commits 50d6493 to 7dd87fc; from 2f0214f the top finishes from its
ECO, and the script's header says how to run it by hand. `flow/finish_fixed.tcl`
finished the top from that stage for commits 50d6493 to 9c7b800
(`top-final-21` at 7e4ddf0); from 5c9ec83, `flow/finish.tcl` takes the stage
to finish from as `FINISH_FROM`, and the script runs only at those commits.
`runs/egress_lanes.patch`, lanes for the egress of slices 6 and 7 in the
top's floorplan, was tried at global route on 57eef20 (`top-grt-20lane`) and
applies there and at the current commit; no routed top has used it. None of
the three is part of `make` or CI.

Every stage saves a database under `build/NAME/` and reruns only when the
content of its inputs changes. After the ECO, `make trim-idt_slice` and
`make trim-idt_top` run the trim stage (`flow/trim.tcl`), from which each
level finishes. `build/` is not committed.
