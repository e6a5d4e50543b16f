# Kangaroo-IDT

Kangaroo-IDT is the requester-ID and PASID translation block of a multi-host
CXL switch. Each of the eight host ports has a slice (`idt_slice`) that looks
up every request header in a two-way cuckoo table on eight `fakeram_256x64`
macros and a flop stash, and rewrites the header six cycles after accepting
it. The top (`idt_top`) is an L-shaped block that holds the eight hardened
slices, the table-maintenance engine, the register ring node and the clock,
reset and scan roots. It is built in ASAP7 for 1.0 GHz at the slow corner.

![placed slice](runs/idt_slice_place.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`, the fill study and the protocol models).

## Status

The design is not signed off. The RTL, both benches, the reference model and
both levels through placement exist; clock trees, routing, GDS and a full
`signoff run` have not been done yet. Open items are listed in
`signoff/pending` and below.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookups per clock, no updates | >= 1.0 | 1.0 (slice and top) | bench, see runs/ |
| Lookups per clock with updates | >= 0.96875 | 0.96875 (slice and top) | bench, see runs/ |
| Lookup latency | <= 7 cycles | 6 | bench, see runs/ |
| Fill before the first refused insert | >= 85% | see runs/ | top bench `fill` |
| clk_core setup at SS with OCV (placed) | >= 0 ps | see runs/ | placement |
| SLVT share | <= 32% | see runs/ | placement |
| Slice utilization | 52% | see runs/ | placement |
| Static IR drop | 0.5% slice, 2.5% top | not run | |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | see runs/ | signoff --only |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Tcl 8.6 with tcllib, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and `rumur` (for `make model` only). Only SIGNOFF PASS counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, the slice flow through global placement, early constraint checks, the reset and scan checks and their bad-input tests |
| `make setup` | the run-time ASAP7 platform under `build/platform`, without the withdrawn 256x128 macro |
| `make place-idt_slice`, `make place-idt_top` | synthesis, floorplan and placement of one level |
| `make bench` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make model` | the rumur protocol models and the fill study (outside CI) |

Every stage saves a database under `build/NAME/` and reruns only when the
content of its inputs changes. `build/` is not committed.
