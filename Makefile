# Kangaroo-IDT build: flow stages come from flow/flow.mk

SHELL := /bin/bash
LEVELS := idt_slice idt_top
SIGNOFF_CORES ?= 6

.PHONY: all model bench early ci ci-bench ci-early signoff clean-signoff

all: place-idt_slice

include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk

# Protocol models and the fill study, outside CI
model:
	bash model/murphi/run.sh
	tclsh model/fill_study.tcl

# Function checks on RTL. CI gives the top's bench more cores than the other runs.
TOP_BENCH_CORES ?= $(SIGNOFF_CORES)
bench: $(addprefix bench-,$(LEVELS))

bench-idt_top: BENCH_CORES = $(TOP_BENCH_CORES)
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(or $(BENCH_CORES),$(SIGNOFF_CORES)) --out build/signoff/$*.bench

# The top bench's fill_sets run at stash depths 16 and 30, outside the sign-off bench, which
# cannot override parameters. The depth-16 build takes copies of the top and the slice with
# STASH_DEPTH changed, and the depth-30 build the RTL as it stands.
FILL_SETS_DIR ?= build/fill_sets
.PHONY: fill-sets fill-sets-16 fill-sets-30
fill-sets: fill-sets-16 fill-sets-30

fill_sets_rtl = echo 'package require json; set f [open designs/idt_top.json]; puts [join [dict get [json::json2dict [read $$f]] files] \n]' | tclsh

# Bench build and run at depth $(1), with the RTL list from the design file passed through $(2).
# The clock gate cell takes the kit's model, and its latch primitive comes from the INVBUF file.
# Most of the build (about 8 minutes) is the C++ compile of the bench's own coroutines. -O1, as
# the sign-off bench uses, takes about seven minutes more than -O0 but runs six times faster.
define fill_sets_run
	rtl=$$($(fill_sets_rtl) | $(2)) && \
	verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    -Irtl --top-module idt_top_tb --Mdir $(FILL_SETS_DIR)/$(1)/obj -o idt_top_tb \
	    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    sim/fakeram_256x64.v $$rtl tb/idt_top_model.sv tb/idt_top_tb.sv > $(FILL_SETS_DIR)/$(1)/build.log 2>&1 && \
	$(MAKE) -C $(FILL_SETS_DIR)/$(1)/obj -f Vidt_top_tb.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(FILL_SETS_DIR)/$(1)/build.log 2>&1 || \
	    { tail -20 $(FILL_SETS_DIR)/$(1)/build.log; exit 1; }
	$(FILL_SETS_DIR)/$(1)/obj/idt_top_tb +test=fill_sets +stash_depth=$(1) +ring_ns=5.0 > $(FILL_SETS_DIR)/$(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(test |ERROR|BENCH )|first refusal' $(FILL_SETS_DIR)/$(1)/run.log | sed 's/^/fill-sets-$(1): /'; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(FILL_SETS_DIR)/$(1)/run.log && ! grep -q 'BENCH FAIL' $(FILL_SETS_DIR)/$(1)/run.log
endef

# The copies must really differ from rtl/, so the target stops if either substitution finds nothing
fill-sets-16:
	rm -rf $(FILL_SETS_DIR)/16
	mkdir -p $(FILL_SETS_DIR)/16/rtl
	sed 's/^\( *localparam STASH_DEPTH = \)30;/\116;/' rtl/idt_top.v > $(FILL_SETS_DIR)/16/rtl/idt_top.v
	sed 's/^\( *parameter STASH_DEPTH = \)30$$/\116/' rtl/idt_slice.v > $(FILL_SETS_DIR)/16/rtl/idt_slice.v
	grep -q '^ *localparam STASH_DEPTH = 16;' $(FILL_SETS_DIR)/16/rtl/idt_top.v && \
	grep -q '^ *parameter STASH_DEPTH = 16$$' $(FILL_SETS_DIR)/16/rtl/idt_slice.v || \
	    { echo "fill-sets-16: no STASH_DEPTH = 30 to change in rtl/idt_top.v or rtl/idt_slice.v"; exit 1; }
	$(call fill_sets_run,16,sed -e 's#^rtl/idt_top\.v$$#$(FILL_SETS_DIR)/16/rtl/idt_top.v#' -e 's#^rtl/idt_slice\.v$$#$(FILL_SETS_DIR)/16/rtl/idt_slice.v#')

fill-sets-30:
	rm -rf $(FILL_SETS_DIR)/30
	mkdir -p $(FILL_SETS_DIR)/30
	$(call fill_sets_run,30,cat)

# Constraints and taps before routing
early: early-idt_slice early-idt_top

early-idt_slice: build/idt_slice/3_gpl.odb
	signoff run signoff/idt_slice.toml --early build/idt_slice/3_gpl.odb -j $(SIGNOFF_CORES)

early-idt_top: build/idt_top/1_synth.v
	signoff run signoff/idt_top.toml --early build/idt_top/1_synth.v -j $(SIGNOFF_CORES)

# What CI runs on every landing. The top's bench takes longest, so it starts at once, and the
# other targets run beside it at lower priority on the cores that it leaves.
CI_JOBS ?= 3
ci:
	@start=$$(date +%s); \
	nice -n 10 $(MAKE) -k -j $(CI_JOBS) bench-idt_slice ci-flow early reset-x scan-shift-idt_slice test-checks fill-sets & others=$$!; \
	$(MAKE) -k bench-idt_top; top=$$?; \
	echo "ci: bench-idt_top ended after $$(( $$(date +%s) - start )) s, exit $$top"; \
	wait $$others; others=$$?; \
	echo "ci: other targets ended after $$(( $$(date +%s) - start )) s, exit $$others"; \
	[ $$top -eq 0 ] && [ $$others -eq 0 ]

# Survivors 20 and 106 of the top's mutants proved equal to the original top, the lemma that
# the slices walk in step, and an observable mutant that the same proof must refute. Each case
# runs one prover process for up to three hours, outside CI.
MUTANT_EQUIV_CASES := walk_in_step 20 106 observable_low
.PHONY: mutant-equiv $(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES))
mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES))

$(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES)): mutant-equiv-%:
	tclsh checks/mutant_equiv/mutant_equiv.tcl $*

# Own checks: four-state reset and scan shift
.PHONY: reset-x reset-x-idt_slice reset-x-idt_top scan-shift-idt_slice scan-shift-idt_top test-checks
reset-x: reset-x-idt_slice reset-x-idt_top

reset-x-idt_slice:
	tclsh checks/reset_x/reset_x.tcl idt_slice

reset-x-idt_top:
	tclsh checks/reset_x/reset_x.tcl idt_top

scan-shift-idt_slice: build/idt_slice/3_gpl.odb
	tclsh checks/scan_shift/scan_shift.tcl idt_slice $<

# The top's chains run through the eight slices, so the slice's netlist joins the top's.
SCAN_TOP_DB ?= build/idt_top/3_place.odb
SCAN_SLICE_DB ?= build/idt_slice/3_place.odb
scan-shift-idt_top: $(SCAN_TOP_DB) $(SCAN_SLICE_DB)
	mkdir -p build/checks/scan_blocks
	SCAN_DB=$(SCAN_SLICE_DB) SCAN_NETLIST=build/checks/scan_blocks/idt_slice.v \
	    openroad -exit -no_init -threads 2 checks/scan_shift/write_netlist.tcl > build/checks/scan_blocks/idt_slice.log 2>&1
	tclsh checks/scan_shift/scan_shift.tcl idt_top $(SCAN_TOP_DB) -blocks build/checks/scan_blocks/idt_slice.v

test-checks: build/idt_slice/3_gpl.odb
	tclsh tests/checks/reset_x_test.tcl idt_slice
	tclsh tests/checks/reset_x_test.tcl idt_top
	tclsh tests/checks/scan_shift_test.tcl idt_slice $<
	tclsh tests/checks/utilization_test.tcl $<
	tclsh tests/checks/flat_timing_reference_test.tcl
	tclsh tests/flow/liberty_test.tcl

# Sign-off: both levels to GDS and their hand-off views, sign-off on the slice and then the
# top, and the project's own scripts. make -k signoff runs every step however the earlier
# ones end: a level's sign-off leaves its exit status in build/signoff/LEVEL.status, and the
# signoff target fails at the end if either level failed. Each miss goes to signoff/pending,
# and each level's figures to runs/signoff.csv.
.PHONY: signoff-idt_slice signoff-idt_top signoff-own signoff-ir-split
signoff: signoff-idt_slice signoff-idt_top signoff-own signoff-ir-split views
	@failed=0; for level in $(LEVELS); do \
	    read status < build/signoff/$$level.status; \
	    if [ "$$status" != 0 ]; then echo "signoff: $$level did not pass (exit $$status)"; failed=1; fi; \
	done; exit $$failed

signoff_level = mkdir -p build/signoff; \
    signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --record --out build/signoff/$(1); \
    echo $$? > build/signoff/$(1).status

signoff-idt_slice: build/idt_slice/final.ready
	$(call signoff_level,idt_slice)

signoff-idt_top: build/idt_top/final.ready signoff/idt_top_power.toml signoff-idt_slice
	$(call signoff_level,idt_top)

# The top's bumps as the IR check's source points, from the floorplan's M9 straps, written
# again when the floorplan's or the script's content changes
.NOTINTERMEDIATE: build/idt_top/bumps.sha
build/idt_top/bumps.sha: build/idt_top/2_floorplan.odb FLOW_FORCE
	@tclsh flow/lib/stamp.tcl $@ build/idt_top/2_floorplan.odb signoff/idt_top_bumps.tcl
signoff/idt_top_power.toml: build/idt_top/bumps.sha
	openroad -exit -no_init signoff/idt_top_bumps.tcl > build/idt_top/bumps.log 2>&1 || { tail -4 build/idt_top/bumps.log; exit 1; }

# The own checks on the layouts run beside the top's sign-off; the IR split reads both
# sign-off reports, so it waits for them, however they end.
signoff-own: build/idt_slice/final.ready build/idt_top/final.ready
	$(MAKE) -k flat-timing targets reset-x scan-shift-idt_top \
	    SCAN_TOP_DB=build/idt_top/6_final.odb SCAN_SLICE_DB=build/idt_slice/6_final.odb

signoff-ir-split: signoff-idt_slice signoff-idt_top
	$(MAKE) ir-split
