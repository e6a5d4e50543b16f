# Own checks on the final layouts, included by the top-level Makefile

CHECKS_DIR := build/checks2
CHECKS_SLICE_DB := build/idt_slice/6_final.odb
CHECKS_TOP_DB := build/idt_top/6_final.odb
CHECKS_REPORTS := build/signoff/idt_slice/report.json build/signoff/idt_top/report.json

# Final netlists, and the finishing stage's SPEF for a corner
checks_netlist = build/$(1)/final/$(1).v
checks_spef = build/$(1)/6_final_$(2).spef
checks_views = TOP_NETLIST=$(call checks_netlist,idt_top) SLICE_NETLIST=$(call checks_netlist,idt_slice) \
    TOP_SPEF=$(call checks_spef,idt_top,$(1)) SLICE_SPEF=$(call checks_spef,idt_slice,$(1))

.PHONY: flat-timing ir-split targets test-checks-signoff

# Flat timing: setup and hold at SS and FF in both modes, one sta session each
CHECKS_FLAT := $(addprefix flat-timing-,func-SS func-FF shift-SS shift-FF)
.PHONY: $(CHECKS_FLAT)
flat-timing: $(CHECKS_FLAT)

$(CHECKS_FLAT): flat-timing-%: build/idt_slice/final.ready build/idt_top/final.ready
	@mkdir -p $(CHECKS_DIR)/flat_timing
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(call checks_views,$(word 2,$(subst -, ,$*))) \
	    sta -no_init -exit checks/flat_timing/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$*.log 2>&1; \
	    status=$$?; grep '^flat_timing' $(CHECKS_DIR)/flat_timing/$*.log; exit $$status

# Static drop of both levels added, from the whole sign-off runs
ir-split:
	tclsh checks/ir_split/ir_split.tcl $(CHECKS_REPORTS)

# SLVT share, utilization, channels and pin sides of both final databases
targets: $(CHECKS_SLICE_DB) $(CHECKS_TOP_DB)
	@mkdir -p $(CHECKS_DIR)
	SLICE_DB=$(CHECKS_SLICE_DB) TOP_DB=$(CHECKS_TOP_DB) openroad -exit -no_init -threads 1 checks/targets/targets.tcl \
	    > $(CHECKS_DIR)/targets.log 2>&1; status=$$?; grep -E '^(targets|idt_)' $(CHECKS_DIR)/targets.log; exit $$status

# Each check against damaged copies of its inputs
test-checks-signoff: build/idt_slice/final.ready build/idt_top/final.ready $(CHECKS_SLICE_DB) $(CHECKS_TOP_DB)
	tclsh tests/checks/flat_timing_test.tcl
	tclsh tests/checks/ir_split_test.tcl $(CHECKS_REPORTS)
	tclsh tests/checks/targets_test.tcl $(CHECKS_SLICE_DB) $(CHECKS_TOP_DB)
