# Physical flow for idt_slice and idt_top, included by the top-level Makefile

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := build/platform
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
STAMP := tclsh flow/lib/stamp.tcl
# A level's own scripts, less its ECO settings (flow/DESIGN/eco.tcl), which only the ECO
# stage reads and so only it and the stages after it hash
STAGE_TCL = $(filter-out flow/$*/eco.tcl,$(wildcard flow/$*/*.tcl))
DESIGN_JSON_idt_slice ?= designs/idt_slice.json
DESIGN_JSON_idt_top ?= designs/idt_top.json

# A stage reruns when the content of its inputs changes, not their dates. Its .sha stamp is
# remade on every run but rewritten only when the hash of those inputs changes.
.PHONY: setup check-platform FLOW_FORCE
.NOTINTERMEDIATE: build/%/1_synth.sha build/%/2_floorplan.sha build/%/3_gpl.sha build/%/3_place.sha
FLOW_FORCE:

# Platform copy without the withdrawn fakeram_256x128
setup: $(PLATFORM_DIR)/ready

$(PLATFORM_DIR)/ready.sha: FLOW_FORCE
	@mkdir -p $(@D)
	@find $(KIT_DIR) -type f -printf '%s %T@\n' | sort | sha256sum > $(@D)/kit.sha
	@$(STAMP) $@ $(@D)/kit.sha flow/lib/platform.tcl flow/check/platform_views.tcl

$(PLATFORM_DIR)/ready: $(PLATFORM_DIR)/ready.sha
	rsync -a --delete --exclude ready --exclude ready.sha --exclude kit.sha \
	    --exclude '*fakeram_256x128*' $(KIT_DIR)/ $(PLATFORM_DIR)/
	tclsh flow/check/platform_views.tcl
	cp $< $@

check-platform: $(PLATFORM_DIR)/ready
	tclsh flow/check/platform_views.tcl

# An OpenROAD stage, with its log kept and its last lines shown when it fails
openroad = DESIGN=$* openroad -exit -no_init $(1) > $(2) 2>&1 || { tail -4 $(2); exit 1; }
# The sha256 of a stage's database beside it, so that two builds show the first stage whose
# database differs (runs/repeatability.rst)
db_sum = @sha256sum $@ > $@.sha256

# Short names: synth-idt_slice, floorplan-idt_top and so on
FLOW_STAGES := synth:1_synth.v floorplan:2_floorplan.odb gpl:3_gpl.odb place:3_place.odb
$(foreach design,idt_slice idt_top,$(foreach stage,$(FLOW_STAGES),\
  $(eval .PHONY: $(word 1,$(subst :, ,$(stage)))-$(design))\
  $(eval $(word 1,$(subst :, ,$(stage)))-$(design): build/$(design)/$(word 2,$(subst :, ,$(stage))))))

# Synthesis
build/%/1_synth.sha: $(PLATFORM_DIR)/ready FLOW_FORCE
	@$(STAMP) $@ -json $(DESIGN_JSON_$*) $(PLATFORM_DIR)/ready flow/synth.tcl $(FLOW_LIB) flow/$*/setup.tcl

build/%/1_synth.v: build/%/1_synth.sha
	DESIGN=$* DESIGN_JSON=$(DESIGN_JSON_$*) yosys -q -c flow/synth.tcl -l build/$*/1_synth.log
	@grep -E "Number of cells|Chip area" build/$*/1_synth_stat.txt | tail -2

# The top places the routed slice by its abstract and timing models
STAGE_VIEWS_idt_top := $(foreach corner,SS TT FF,build/idt_slice/final/idt_slice_$(corner).lib) \
    build/idt_slice/final/idt_slice.lef build/idt_slice/final/idt_slice.gds build/idt_top/idt_slice_routing.lef
build/idt_top/2_floorplan.sha build/idt_top/3_gpl.sha build/idt_top/3_place.sha build/idt_top/4_cts.sha \
    build/idt_top/5_grt.sha build/idt_top/6_final.sha: build/idt_slice/final.ready

# The top routes over the slices by a copy of the abstract without its M6 obstruction, which
# the floorplan restores as a routing blockage
build/idt_top/idt_slice_routing.lef: build/idt_slice/final.ready flow/idt_top/routing_view.tcl
	@mkdir -p $(@D)
	tclsh flow/idt_top/routing_view.tcl build/idt_slice/final/idt_slice.lef $@
build/idt_top/2_floorplan.sha build/idt_top/3_gpl.sha build/idt_top/3_place.sha build/idt_top/4_cts.sha \
    build/idt_top/5_grt.sha build/idt_top/6_final.sha: build/idt_top/idt_slice_routing.lef

# Floorplan: scan flops, outline, macros, pins, taps, power grid
build/%/2_floorplan.sha: build/%/1_synth.v FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/floorplan.tcl $(FLOW_LIB) $(STAGE_TCL) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/2_floorplan.odb: build/%/2_floorplan.sha
	$(call openroad,flow/floorplan.tcl,build/$*/2_floorplan.log)
	$(db_sum)

# Global placement, where the CI flow ends
build/%/3_gpl.sha: build/%/2_floorplan.odb FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/global_place.tcl $(FLOW_LIB) $(STAGE_TCL) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/3_gpl.odb: build/%/3_gpl.sha
	$(call openroad,flow/global_place.tcl,build/$*/3_gpl.log)
	$(db_sum)

# Repair and legal placement at SS
build/%/3_place.sha: build/%/3_gpl.odb FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/place.tcl $(FLOW_LIB) $(STAGE_TCL) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/3_place.odb: build/%/3_place.sha
	$(call openroad,flow/place.tcl,build/$*/3_place.log)
	$(db_sum)

# Floorplan and scan targets on a placed database
.PHONY: ci-flow
check-floorplan-%: build/%/3_place.odb
	DESIGN=$* CHECK_DB=$< openroad -exit -no_init flow/check/floorplan_targets.tcl \
	    > build/$*/floorplan_targets.log 2>&1 || { tail -12 build/$*/floorplan_targets.log; exit 1; }
	@tail -1 build/$*/floorplan_targets.log

# CI: the slice through global placement, whose stages stop on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply; then the targets,
# and the check's own test on damaged copies.
ci-flow: build/idt_slice/3_gpl.odb
	tclsh flow/check/platform_views.tcl
	DESIGN=idt_slice CHECK_DB=$< openroad -exit -no_init flow/check/floorplan_targets.tcl \
	    > build/idt_slice/floorplan_targets.log 2>&1 || { tail -12 build/idt_slice/floorplan_targets.log; exit 1; }
	@tail -1 build/idt_slice/floorplan_targets.log
	tclsh tests/flow/floorplan_targets_test.tcl $<

# Picture of the placed slice
runs/idt_slice_place.png: build/idt_slice/3_place.odb flow/image.tcl
	DESIGN=idt_slice IMAGE=build/idt_slice/3_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/image.tcl > build/idt_slice/image.log 2>&1
	convert build/idt_slice/3_place.png -colors 64 $@


# Stages after placement: clock tree, routing, finishing and the block's hand-off views.
# Each stamp hashes the previous stage's database with the scripts and settings.
ROUTE_STAGES := cts:4_cts.odb grt:5_grt.odb route:5_route.odb finish:6_final.odb
$(foreach design,idt_slice idt_top,$(foreach stage,$(ROUTE_STAGES),\
  $(eval .PHONY: $(word 1,$(subst :, ,$(stage)))-$(design))\
  $(eval $(word 1,$(subst :, ,$(stage)))-$(design): build/$(design)/$(word 2,$(subst :, ,$(stage))))))
.NOTINTERMEDIATE: build/%/4_cts.sha build/%/5_grt.sha build/%/5_route.sha build/%/6_final.sha build/%/final.sha

# Clock tree at SS and FF together, then setup and hold repair
build/%/4_cts.sha: build/%/3_place.odb FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/cts.tcl $(FLOW_LIB) $(STAGE_TCL) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/4_cts.odb: build/%/4_cts.sha
	$(call openroad,flow/cts.tcl,build/$*/4_cts.log)
	$(db_sum)

# Global route, judged before detailed routing starts
build/%/5_grt.sha: build/%/4_cts.odb FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/global_route.tcl $(FLOW_LIB) $(STAGE_TCL) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/5_grt.odb: build/%/5_grt.sha
	$(call openroad,flow/global_route.tcl,build/$*/5_grt.log)
	$(db_sum)
	@cat build/$*/5_grt_figures.txt

# The top's static drop from the placed design and the bumps, which must be within its share
# before detailed routing starts. Like the stages, it reruns on new content, not on new dates
# (a fresh checkout dates every committed file anew).
.NOTINTERMEDIATE: build/idt_top/3_place_ir.sha
build/idt_top/3_place_ir.sha: build/idt_top/3_place.odb signoff/idt_top_power.toml FLOW_FORCE
	@$(STAMP) $@ build/idt_top/3_place.odb signoff/idt_top_power.toml flow/idt_top/ir_estimate.tcl
build/idt_top/3_place_ir.txt: build/idt_top/3_place_ir.sha
	DESIGN=idt_top openroad -exit -no_init flow/idt_top/ir_estimate.tcl > build/idt_top/3_place_ir.log 2>&1 \
	    || { tail -4 build/idt_top/3_place_ir.log; exit 1; }
build/idt_top/5_route.sha: build/idt_top/3_place_ir.txt

# Detailed route
build/%/5_route.sha: build/%/5_grt.odb FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/detail_route.tcl $(FLOW_LIB) $(STAGE_TCL)

build/%/5_route.odb: build/%/5_route.sha
	$(call openroad,flow/detail_route.tcl,build/$*/5_route.log)
	$(db_sum)

# ECO on the routed level: repair on extracted parasitics (flow/eco.tcl), followed by the
# trim below. The slice is routed again whole from its guides; the top keeps its
# untouched wires and routes the changed nets only.
.PHONY: eco-idt_slice eco-idt_top
.NOTINTERMEDIATE: build/%/6_eco.sha
eco-idt_slice: build/idt_slice/6_eco.odb
eco-idt_top: build/idt_top/6_eco.odb
build/idt_top/6_eco.sha: build/idt_slice/final.ready build/idt_top/idt_slice_routing.lef

build/%/6_eco.sha: build/%/5_route.odb FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/eco.tcl $(FLOW_LIB) $(wildcard flow/$*/*.tcl) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/6_eco.odb: build/%/6_eco.sha
	ECO_STEP=extract $(call openroad,flow/eco.tcl,build/$*/6_eco_extract.log)
	$(call openroad,flow/eco.tcl,build/$*/6_eco.log)
	$(db_sum)
	@paste -d ' ' build/$*/6_eco_before.txt build/$*/6_eco_figures.txt

# Trim on the routed level: the misses that the ECO's route leaves, mended by threshold-voltage
# swaps that keep every wire (flow/trim.tcl). Both levels finish from its result.
.PHONY: trim-idt_slice trim-idt_top
.NOTINTERMEDIATE: build/%/6_trim.sha
trim-idt_slice: build/idt_slice/6_trim.odb
trim-idt_top: build/idt_top/6_trim.odb
build/idt_top/6_trim.sha: build/idt_slice/final.ready build/idt_top/idt_slice_routing.lef

build/%/6_trim.sha: build/%/6_eco.odb FLOW_FORCE
	@$(STAMP) $@ $< $(PLATFORM_DIR)/ready flow/trim.tcl $(FLOW_LIB) $(wildcard flow/$*/*.tcl) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/6_trim.odb: build/%/6_trim.sha
	$(call openroad,flow/trim.tcl,build/$*/6_trim.log)
	$(db_sum)
	@paste -d ' ' build/$*/6_trim_before.txt build/$*/6_trim_figures.txt

build/idt_slice/6_final.sha: build/idt_slice/6_trim.odb
build/idt_top/6_final.sha: build/idt_top/6_trim.odb

# Fill, netlist, parasitics, GDS and final reports
build/%/6_final.sha: build/%/5_route.odb FLOW_FORCE
	@$(STAMP) $@ $(filter %.odb,$^) $(PLATFORM_DIR)/ready flow/finish.tcl $(FLOW_LIB) $(wildcard flow/$*/*.tcl) constraints/$*/func.sdc $(STAGE_VIEWS_$*)

build/%/6_final.odb: build/%/6_final.sha
	$(call openroad,flow/finish.tcl,build/$*/6_final.log)
	$(db_sum)
	@cat build/$*/6_final_figures.txt build/$*/6_final_drc.txt

# Hand-off views of the routed block, one session a corner, from an SDC without the port
# drivers
.PHONY: views-idt_slice
views-idt_slice: build/idt_slice/final.ready

build/%/final.sha: build/%/6_final.odb FLOW_FORCE
	@$(STAMP) $@ $< flow/views.tcl flow/liberty.tcl $(FLOW_LIB) $(wildcard flow/$*/*.tcl) constraints/$*/func.sdc

build/%/final.ready: build/%/final.sha
	mkdir -p build/$*/final
	grep -v '^set_driving_cell' constraints/$*/func.sdc > build/$*/final/$*_views.sdc
	CORNER=SS $(call openroad,flow/views.tcl,build/$*/views_SS.log)
	CORNER=TT $(call openroad,flow/views.tcl,build/$*/views_TT.log)
	CORNER=FF $(call openroad,flow/views.tcl,build/$*/views_FF.log)
	cp build/$*/6_final.v build/$*/final/$*.v
	cp build/$*/6_final_SS.spef build/$*/final/$*.spef
	cp build/$*/6_final.gds build/$*/final/$*.gds
	cp constraints/$*/func.sdc build/$*/final/$*.sdc
	cp $< $@

# Pictures of the routed levels, which the finishing stage draws
runs/idt_slice_route.png: build/idt_slice/6_final.odb
	convert build/idt_slice/6_final.png -colors 64 $@

runs/idt_top_route.png: build/idt_top/6_final.odb
	convert build/idt_top/6_final.png -colors 64 $@
