# Bitterling-VCT build

THREADS ?= 8
QUOTIENT_WIDTH ?= 18
EQUIV_BUDGET ?= 3600
KIT_FIT_CAPACITANCE ?=
KIT_FIT_RESISTANCE ?=

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

RTL := $(sort $(wildcard rtl/*.v))
KIT := flow/kit/sg13g2.tcl
STAGE_SCRIPTS := $(sort $(wildcard flow/lib/*.tcl))
CORNERS := fast typ slow

.PHONY: synth synth-trk synth-top equiv-trk equiv-top kit
.PHONY: floorplan-trk place-trk views-trk floorplan-top place-top FORCE

# Content stamps
# A stamp lists the checksums of a step's inputs and settings. It is rewritten only when they change, so a step
# runs again on a change of content, and a fresh date alone starts nothing.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo 'settings $(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

# Kit setup, with fit factors such as KIT_FIT_CAPACITANCE="Metal2 1.05 Metal3 0.97"
kit:
	tclsh flow/kit/make_kit.tcl -fit_capacitance "$(KIT_FIT_CAPACITANCE)" -fit_resistance "$(KIT_FIT_RESISTANCE)"

# Synthesis
synth: synth-trk synth-top
synth-trk: build/bvct_trk/synth.v
synth-top: build/bvct_top/synth.v

$(eval $(call stamp,build/bvct_trk/synth.sum,$(RTL) constraints/bvct_trk.func.sdc tools/synth.tcl $(KIT),$(QUOTIENT_WIDTH)))
$(eval $(call stamp,build/bvct_top/synth.sum,$(RTL) constraints/bvct_top.func.sdc tools/synth.tcl $(KIT),$(QUOTIENT_WIDTH)))

build/%/synth.v: build/%/synth.sum
	$(call run_synthesis,$*)
	@grep -E '^(cells|registers|area|worst slack)' build/$*/synth_results.txt

# Equivalence of the synthesized netlists with the RTL
equiv-trk: build/eq_bvct_trk/verdict.txt
equiv-top: build/eq_bvct_top/verdict.txt

$(eval $(call stamp,build/eq_bvct_trk/inputs.sum,build/bvct_trk/synth.v $(RTL) tools/eqcheck_job.sh,$(QUOTIENT_WIDTH) $(EQUIV_BUDGET)))
$(eval $(call stamp,build/eq_bvct_top/inputs.sum,build/bvct_top/synth.v $(RTL) tools/eqcheck_job.sh,$(QUOTIENT_WIDTH) $(EQUIV_BUDGET)))

build/eq_%/verdict.txt: build/eq_%/inputs.sum
	$(call run_equivalence,$*)

# Partition layout
floorplan-trk: build/bvct_trk/1_floorplan.odb
place-trk: build/bvct_trk/2_place.odb
views-trk: $(foreach corner,$(CORNERS),build/bvct_trk/bvct_trk_$(corner).lib)

# Top layout, on the partition's views
floorplan-top: build/bvct_top/1_floorplan.odb
place-top: build/bvct_top/2_place.odb

LEVEL_INPUTS = $(STAGE_SCRIPTS) $(sort $(wildcard flow/$(1)/*.tcl)) $(KIT) constraints/$(1).func.sdc
TRK_VIEWS := $(foreach corner,$(CORNERS),build/bvct_trk/bvct_trk_$(corner).lib)

$(eval $(call stamp,build/bvct_trk/1_floorplan.sum,build/bvct_trk/synth.v $(call LEVEL_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_trk/2_place.sum,build/bvct_trk/1_floorplan.odb $(call LEVEL_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_trk/views.sum,build/bvct_trk/2_place.odb $(call LEVEL_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_top/1_floorplan.sum,build/bvct_top/synth.v $(TRK_VIEWS) $(call LEVEL_INPUTS,bvct_top),))
$(eval $(call stamp,build/bvct_top/2_place.sum,build/bvct_top/1_floorplan.odb $(call LEVEL_INPUTS,bvct_top),))

build/%/1_floorplan.odb: build/%/1_floorplan.sum
	$(call run_layout,$*,floorplan,,floorplan)

build/%/2_place.odb: build/%/2_place.sum
	$(call run_layout,$*,place,,place)

# Write one corner's timing view a session, then the abstract with the slow one
build/bvct_trk/bvct_trk_%.lib: build/bvct_trk/views.sum
	$(call run_layout,bvct_trk,abstract,CORNER=$*,abstract_$*)

build/bvct_trk/bvct_trk_slow.lib: build/bvct_trk/bvct_trk_fast.lib build/bvct_trk/bvct_trk_typ.lib
