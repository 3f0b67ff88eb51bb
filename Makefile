# Bitterling-VCT build

THREADS ?= 8

# Build the layout at the 140 MHz grade's clk period, whose constraints are the tighter in every mode, so that
# the 120 MHz grade signs off on the same layout. The functional constraints read the period from CLK_PERIOD.
FLOW_PERIOD := 7.142
export CLK_PERIOD := $(FLOW_PERIOD)
QUOTIENT_WIDTH ?= 18
EQUIV_BUDGET ?= 3600
TRK_REPORT ?= build/signoff/bvct_trk_140/report.json

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

RTL := $(sort $(wildcard rtl/*.v))
KIT := flow/kit/sg13g2.tcl
# Release 3.3's metal-only change is no longer built; its scripts run from this file at commit e2f1811 and are
# no input of the stages that build a release
ECO_SCRIPTS := flow/lib/eco_spares.tcl flow/lib/metal_eco.tcl flow/lib/eco_route.tcl flow/lib/metal_eco_check.tcl
# The power recovery and the clock skew balance run on the routed database alone, so their scripts are no input of the stages ahead of them
LATE_SCRIPTS := flow/lib/recover.tcl flow/lib/skew.tcl
STAGE_SCRIPTS := $(filter-out $(ECO_SCRIPTS) $(LATE_SCRIPTS),$(sort $(wildcard flow/lib/*.tcl)))
CORNERS := fast typ slow

.PHONY: synth synth-trk synth-top equiv-trk equiv-top kit fit-kit
.PHONY: floorplan-trk place-trk views-trk floorplan-top place-top FORCE

# One line break, to run a recipe's lines once for each item of a list
define newline


endef

# Content stamps
# A stamp lists the checksums of a step's inputs and settings. It is rewritten only when they change, so a step
# runs again on a change of content, and a fresh date alone starts nothing.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo 'settings $(3)'; echo 'period $(FLOW_PERIOD)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

# Kit setup, fitted layer by layer to both routed levels
kit:
	tclsh flow/kit/make_kit.tcl -fit_from flow/kit/fit_layers.txt

# Measure both routed levels' wire capacitance, net by net, and fit the kit's
# factors on them together. Run it on routed levels, then make kit, and every
# stage from synthesis on again.
fit-kit: build/bvct_trk/6_final.odb build/bvct_trk/6_final.rcx.spef build/bvct_top/6_final.odb build/bvct_top/6_final.rcx.spef
	$(call run_layout_script,bvct_trk,scripts/fit_layer_rc.tcl,STAGE=6_final TABLE=build/bvct_trk/fit_layer_rc.csv,fit_layer_rc)
	$(call run_layout_script,bvct_top,scripts/fit_layer_rc.tcl,$(TOP_VIEWS) STAGE=6_final TABLE=build/bvct_top/fit_layer_rc.csv,fit_layer_rc)
	python3 scripts/fit_layers.py flow/kit/fit_layers.txt bvct_trk=build/bvct_trk/fit_layer_rc.csv bvct_top=build/bvct_top/fit_layer_rc.csv

# The released RTL, testbench and model
# The patches in eco/ change copies of rtl/, tb/ and model/ in build/eco/src: release 3.3's last order
# error and the mend of group 127's table. The top is built from that copy, and rtl/ still rebuilds release
# 3.2's RTL.
ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL) $(sort $(wildcard tb/*) $(wildcard model/*.py) $(wildcard tests/cases/*))
.PHONY: eco-src function-eco function-eco-140

$(eval $(call stamp,$(ECO)/src.sum,$(ECO_SOURCES) $(ECO_PATCHES),))

$(ECO)/src/applied: $(ECO)/src.sum
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src/tests
	cp -r rtl tb model $(ECO)/src/
	cp -r tests/cases $(ECO)/src/tests/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO)/src < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO)/src/applied

# Synthesis
synth: synth-trk synth-top
synth-trk: build/bvct_trk/synth.v
synth-top: build/bvct_top/synth.v

$(eval $(call stamp,build/bvct_trk/synth.sum,$(RTL) constraints/bvct_trk.func.sdc tools/synth.tcl $(KIT),$(QUOTIENT_WIDTH)))
$(eval $(call stamp,build/bvct_top/synth.sum,$(ECO)/src.sum constraints/bvct_top.func.sdc tools/synth.tcl $(KIT),$(QUOTIENT_WIDTH)))

build/%/synth.v: build/%/synth.sum
	$(call run_synthesis,$*)
	@grep -E '^(cells|registers|area|worst slack)' build/$*/synth_results.txt

# The top reads the patched copy
build/bvct_top/synth.v: build/bvct_top/synth.sum $(ECO)/src/applied
	$(call run_eco_synthesis,bvct_top,$(ECO)/src/rtl,build/bvct_top)
	@grep -E '^(cells|registers|area|worst slack)' build/bvct_top/synth_results.txt

# Synthesize the partition at each supported quotient width, each into a folder of its own
SYNTH_WIDTHS ?= 12 14 16 18
.PHONY: synth-widths
synth-widths: $(foreach width,$(SYNTH_WIDTHS),build/bvct_trk_q$(width)/synth.v)

$(foreach width,$(SYNTH_WIDTHS),$(eval $(call stamp,build/bvct_trk_q$(width)/synth.sum,$(RTL) constraints/bvct_trk.func.sdc tools/synth.tcl $(KIT),$(width))))

build/bvct_trk_q%/synth.v: override QUOTIENT_WIDTH = $*
build/bvct_trk_q%/synth.v: build/bvct_trk_q%/synth.sum
	$(call run_synthesis,bvct_trk,build/bvct_trk_q$*)
	@grep -E '^(cells|registers|area|worst slack)' build/bvct_trk_q$*/synth_results.txt

# Equivalence of the synthesized netlists with the RTL
equiv-trk: build/eq_bvct_trk/verdict.txt
equiv-top: build/eq_bvct_top/verdict.txt

$(eval $(call stamp,build/eq_bvct_trk/inputs.sum,build/bvct_trk/synth.v $(RTL) tools/equiv_job.sh,$(QUOTIENT_WIDTH) $(EQUIV_BUDGET)))
$(eval $(call stamp,build/eq_bvct_top/inputs.sum,build/bvct_top/synth.v $(RTL) tools/equiv_job.sh,$(QUOTIENT_WIDTH) $(EQUIV_BUDGET)))

build/eq_%/verdict.txt: build/eq_%/inputs.sum
	$(call run_equivalence,$*)

# Prove each level's RTL equal to release 2.1's, whose clip flags were a patch. Run for release 3.0's
# fold-in and after each timing change; it needs the repository's history back to release 2.1.
.PHONY: equiv-rtl equiv-rtl-top equiv-rtl-trk
equiv-rtl: equiv-rtl-top equiv-rtl-trk

equiv-rtl-top:
	$(call run_rtl_equivalence,bvct_top)

equiv-rtl-trk:
	$(call run_rtl_equivalence,bvct_trk)

# Row buffers against release 3.0
# The reference is release 3.0's RTL with the header line moved into a module of its own. The pin copy adds
# the row buffers' reset input and ROWS parameter to its delay modules, so that their black boxes pair.
ROWS_RELEASE := fd38f49
ROWS_REFERENCE := build/rows/reference
ROWS_PINS := build/rows/pins
ROWS_CHAINS := 27:3 67:3
.PHONY: rows-reference equiv-reference equiv-reference-top equiv-reference-trk
.PHONY: equiv-rows equiv-rows-top equiv-rows-trk equiv-rows-chains equiv-rows-bad formal-rows formal-rows-bad

rows-reference:
	RELEASE=$(ROWS_RELEASE) scripts/reference_rtl.sh build/rows/release
	RELEASE=$(ROWS_RELEASE) scripts/reference_rtl.sh $(ROWS_REFERENCE) tests/reference/header_line.patch
	RELEASE=$(ROWS_RELEASE) scripts/reference_rtl.sh $(ROWS_PINS) tests/reference/header_line.patch \
		tests/reference/box_pins.patch

equiv-reference: equiv-reference-top equiv-reference-trk

equiv-reference-top equiv-reference-trk: equiv-reference-%: rows-reference
	$(call run_pair_equivalence,bvct_$*,build/rows/release/rtl,$(ROWS_REFERENCE)/rtl,build/eq_reference_$*,REGISTERS=paired)

equiv-rows: equiv-rows-top equiv-rows-trk equiv-rows-chains

equiv-rows-top: rows-reference
	$(call run_pair_equivalence,bvct_top,$(ROWS_PINS)/rtl,rtl,build/eq_rows_top,BOXES=bvct_header_line \
		ADDED_INPUTS=rst_n PLAIN_RTL=$(ROWS_REFERENCE)/rtl)

equiv-rows-trk: rows-reference
	$(call run_pair_equivalence,bvct_trk,$(ROWS_PINS)/rtl,rtl,build/eq_rows_trk,BOXES=bvct_trk_delay \
		ADDED_INPUTS=rst_n PLAIN_RTL=$(ROWS_REFERENCE)/rtl)

# Prove the chain form, which the partition's proof boxes with the row buffer, equal to release 3.0's at each shape
equiv-rows-chains: rows-reference
	@for shape in $(ROWS_CHAINS); do \
		width=$${shape%:*}; depth=$${shape#*:}; \
		$(call run_pair_equivalence,bvct_trk_delay,$(ROWS_PINS)/rtl,rtl,build/eq_rows_chain_$${width}x$${depth}, \
			REGISTERS=paired CONSTANTS= GOLDEN_PARAMETERS="WIDTH=$$width DEPTH=$$depth" \
			REVISED_PARAMETERS="WIDTH=$$width DEPTH=$$depth ROWS=0") || exit 1; \
	done

# Prove a copy whose divided delay never resets its pointer; it must be found not equivalent
equiv-rows-bad: rows-reference
	rm -rf build/rows/bad && mkdir -p build/rows/bad && cp -r rtl build/rows/bad/
	patch -s -p1 -d build/rows/bad < tests/reference/bad/divided_unreset.patch
	@status=0; $(call run_pair_equivalence,bvct_trk,$(ROWS_PINS)/rtl,build/rows/bad/rtl,build/eq_rows_bad,BOXES=bvct_trk_delay) \
		|| status=$$?; \
	if [ $$status -eq 1 ]; then echo "EQUIV BAD PASS: the unreset copy is not equivalent"; \
	else echo "EQUIV BAD FAIL: the unreset copy ended with exit $$status"; exit 1; fi

# Formal proofs of the row buffers, as name:sby file:task, and bad inputs, as name:sby file:task:patch
FORMAL_ROWS := divided:delay_rows:divided header:header_rows:header valid_chain:valid_chain:trk \
	header_settled:header_valid:settled
FORMAL_ROWS_BAD := divided_read_off:delay_rows:divided:divided_read_off \
	divided_write_late:delay_rows:divided:divided_write_late \
	divided_loads_free:delay_rows:loads_free: divided_reset_free:delay_rows:reset_free: \
	header_read_off:header_rows:header:header_read_off header_write_late:header_rows:header:header_write_late \
	header_early:header_rows:early: \
	valid_chain_unreset:valid_chain:trk:valid_chain_unreset valid_chain_sync_reset:valid_chain:trk:valid_chain_sync_reset \
	header_valid_sync_reset:header_valid:settled:header_valid_sync_reset

formal-rows:
	@failed=; for job in $(FORMAL_ROWS); do \
		IFS=: read -r name proof task <<< "$$job"; \
		scripts/formal_rows.sh $$name $$proof $$task || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "FORMAL ROWS FAIL:$$failed"; exit 1; else echo "FORMAL ROWS PASS"; fi

formal-rows-bad:
	@missed=; for job in $(FORMAL_ROWS_BAD); do \
		IFS=: read -r name proof task patch_name <<< "$$job"; \
		bad_patch=$${patch_name:+tests/formal/bad/$$patch_name.patch}; \
		BAD_PATCH=$$bad_patch EXPECT=FAIL scripts/formal_rows.sh bad_$$name $$proof $$task || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "FORMAL ROWS BAD FAIL, not failed:$$missed"; exit 1; else echo "FORMAL ROWS BAD PASS"; fi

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

# List each placed level's worst paths by unit and path class, with the SRAM branches' planned lead
.PHONY: worst-paths
worst-paths: build/bvct_trk/2_place.odb build/bvct_top/2_place.odb
	$(call run_layout_script,bvct_trk,scripts/worst_paths.tcl,STAGE=2_place,worst_paths)
	$(call run_layout_script,bvct_top,scripts/worst_paths.tcl,STAGE=2_place,worst_paths)

# Partition back end, stage by stage from the placement
.PHONY: cts-trk route-trk eco-trk recover-trk final-trk final-views-trk measure-trk image-trk

cts-trk: build/bvct_trk/3_cts.odb
route-trk: build/bvct_trk/5_route.odb
eco-trk: build/bvct_trk/5_eco.odb
recover-trk: build/bvct_trk/5_recover.odb
final-trk: build/bvct_trk/6_final.gds
final-views-trk: $(foreach corner,$(CORNERS),build/bvct_trk/final/bvct_trk_$(corner).lib)
image-trk: doc/images/bvct_trk_route.png

BACK_END_INPUTS = flow/lib/common.tcl flow/lib/spares.tcl flow/lib/scan.tcl $(KIT) flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc

$(eval $(call stamp,build/bvct_trk/3_cts.sum,build/bvct_trk/2_place.odb flow/lib/cts.tcl flow/lib/scan.tcl flow/bvct_trk/clock.tcl $(call BACK_END_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_trk/5_route.sum,build/bvct_trk/3_cts.odb flow/lib/route.tcl $(call BACK_END_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_trk/5_eco.sum,build/bvct_trk/5_route.odb flow/lib/eco.tcl flow/lib/eco_timing.tcl flow/lib/skew.tcl flow/bvct_trk/eco.tcl $(call BACK_END_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_trk/5_recover.sum,build/bvct_trk/5_eco.odb flow/lib/recover.tcl flow/lib/eco_timing.tcl $(call BACK_END_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_trk/6_final.sum,build/bvct_trk/5_recover.odb flow/lib/finish.tcl flow/lib/merge_gds.py $(call BACK_END_INPUTS,bvct_trk),))
$(eval $(call stamp,build/bvct_trk/final/views.sum,build/bvct_trk/6_final.odb flow/lib/abstract.tcl $(call BACK_END_INPUTS,bvct_trk),))

build/%/3_cts.odb: build/%/3_cts.sum
	$(call run_layout,$*,cts,,cts)

build/%/5_route.odb: build/%/5_route.sum
	$(call run_layout,$*,route,,route)

build/%/5_eco.odb: build/%/5_eco.sum
	$(call run_layout,$*,eco,,eco)

# Recover power on the routed partition. The workload's activity, which only the report of power
# uses, comes from the 140 MHz sign-off run of the last layout where there is one.
TRK_ACTIVITY ?= build/signoff/bvct_trk_140/activity/activity.tcl

build/bvct_trk/5_recover.odb: build/bvct_trk/5_recover.sum
	$(call run_layout,bvct_trk,recover,ACTIVITY=$(wildcard $(TRK_ACTIVITY)),recover)

build/%/6_final.odb build/%/6_final.def build/%/6_final.gds &: build/%/6_final.sum
	$(call run_layout,$*,finish,,finish)

# Write the routed partition's views, one corner a session, then the abstract with the slow one
build/bvct_trk/final/bvct_trk_%.lib: build/bvct_trk/final/views.sum
	$(call run_layout,bvct_trk,abstract,CORNER=$* STAGE=6_final VIEWS=build/bvct_trk/final,abstract_final_$*)

build/bvct_trk/final/bvct_trk_slow.lib: build/bvct_trk/final/bvct_trk_fast.lib build/bvct_trk/final/bvct_trk_typ.lib

# The abstract comes with the slow view
build/bvct_trk/final/bvct_trk.lef: build/bvct_trk/final/bvct_trk_slow.lib

# Measure the routed partition: the clock tree, the wire capacitance on global
# routes against extraction, and the slack foretold on global routes against
# that of the sign-off report that TRK_REPORT names
measure-trk: build/bvct_trk/6_final.odb build/bvct_trk/6_final.rcx.spef
	$(call run_layout_script,bvct_trk,scripts/clock_tree.tcl,STAGE=6_final,measure_clock_tree)
	$(call run_layout_script,bvct_trk,scripts/rc_correlation.tcl,STAGE=6_final,measure_rc_correlation)
	$(call run_layout_script,bvct_trk,scripts/stage_prediction.tcl,STAGE=6_final REPORT=$(TRK_REPORT),measure_stage_prediction)

# Extract the routed partition with OpenRCX, which reads its DEF, and draw it
$(eval $(call stamp,build/bvct_trk/6_final.rcx.sum,build/bvct_trk/6_final.def scripts/extract_rcx.tcl,))
$(eval $(call stamp,build/bvct_trk/image_route.sum,build/bvct_trk/6_final.def scripts/layout_image.tcl,))

build/bvct_trk/6_final.rcx.spef: build/bvct_trk/6_final.rcx.sum
	LEVEL=bvct_trk BUILD=build/bvct_trk THREADS=$(THREADS) STAGE=6_final \
		openroad -exit -no_init scripts/extract_rcx.tcl 2>&1 | tee build/bvct_trk/extract_rcx.log

doc/images/bvct_trk_route.png: build/bvct_trk/image_route.sum
	LEVEL=bvct_trk BUILD=build/bvct_trk THREADS=$(THREADS) STAGE=6_final IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init scripts/layout_image.tcl 2>&1 | tee build/bvct_trk/image_route.log
	convert $@ -colors 64 PNG8:$@

# Top back end, stage by stage from the placement, on the routed partition's views
.PHONY: cts-top route-top eco-top recover-top final-top measure-top image-top

cts-top: build/bvct_top/3_cts.odb
route-top: build/bvct_top/5_route.odb
eco-top: build/bvct_top/5_eco.odb
recover-top: build/bvct_top/5_recover.odb
final-top: build/bvct_top/6_final.gds
image-top: doc/images/bvct_top_route.png

TRK_HANDOFF := $(foreach corner,$(CORNERS),build/bvct_trk/final/bvct_trk_$(corner).lib) build/bvct_trk/final/bvct_trk.lef
TOP_VIEWS := PARTITION_VIEWS=build/bvct_trk/final
TOP_BACK_END_INPUTS := $(call BACK_END_INPUTS,bvct_top) $(TRK_HANDOFF)

$(eval $(call stamp,build/bvct_top/3_cts.sum,build/bvct_top/2_place.odb flow/lib/cts.tcl flow/lib/scan.tcl flow/bvct_top/clock.tcl $(TOP_BACK_END_INPUTS),))
$(eval $(call stamp,build/bvct_top/5_route.sum,build/bvct_top/3_cts.odb flow/lib/route.tcl flow/bvct_top/route.tcl $(TOP_BACK_END_INPUTS),))
$(eval $(call stamp,build/bvct_top/5_eco.sum,build/bvct_top/5_route.odb flow/lib/eco.tcl flow/lib/eco_timing.tcl flow/lib/skew.tcl flow/bvct_top/eco.tcl $(TOP_BACK_END_INPUTS),))
$(eval $(call stamp,build/bvct_top/5_recover.sum,build/bvct_top/5_eco.odb flow/lib/recover.tcl flow/lib/eco_timing.tcl $(TOP_BACK_END_INPUTS),))
$(eval $(call stamp,build/bvct_top/6_final.sum,build/bvct_top/5_recover.odb flow/lib/finish.tcl flow/lib/merge_gds.py build/bvct_trk/6_final.gds $(TOP_BACK_END_INPUTS),))

build/bvct_top/3_cts.odb: build/bvct_top/3_cts.sum
	$(call run_layout,bvct_top,cts,$(TOP_VIEWS),cts)

build/bvct_top/5_route.odb: build/bvct_top/5_route.sum
	$(call run_layout,bvct_top,route,$(TOP_VIEWS),route)

build/bvct_top/5_eco.odb: build/bvct_top/5_eco.sum
	$(call run_layout,bvct_top,eco,$(TOP_VIEWS),eco)

TOP_ACTIVITY ?= build/signoff/bvct_top_eco_140/activity/activity.tcl

build/bvct_top/5_recover.odb: build/bvct_top/5_recover.sum
	$(call run_layout,bvct_top,recover,$(TOP_VIEWS) ACTIVITY=$(wildcard $(TOP_ACTIVITY)),recover)

build/bvct_top/6_final.odb build/bvct_top/6_final.def build/bvct_top/6_final.gds &: build/bvct_top/6_final.sum
	$(call run_layout,bvct_top,finish,$(TOP_VIEWS),finish)

# Measure the routed top: channel widths, its clock trees against the
# partition's insertion delay, and TopMetal2 spacing beside wide lines
measure-top: build/bvct_top/6_final.odb build/bvct_top/6_final.gds
	$(call run_layout_script,bvct_top,scripts/channels_top.tcl,$(TOP_VIEWS) STAGE=6_final,measure_channels)
	$(call run_layout_script,bvct_top,scripts/clock_tree_top.tcl,$(TOP_VIEWS) STAGE=6_final,measure_clock_tree)
	$(PYTHON_EXE) scripts/topmetal2_spacing.py build/bvct_top/6_final.gds --top bvct_top 2>&1 | tee build/bvct_top/measure_topmetal2.log

# Draw the routed top
$(eval $(call stamp,build/bvct_top/image_route.sum,build/bvct_top/6_final.def scripts/layout_image.tcl,))

doc/images/bvct_top_route.png: build/bvct_top/image_route.sum
	LEVEL=bvct_top BUILD=build/bvct_top THREADS=$(THREADS) $(TOP_VIEWS) STAGE=6_final IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init scripts/layout_image.tcl 2>&1 | tee build/bvct_top/image_route.log
	convert $@ -colors 64 PNG8:$@

# Draw each placed level
.PHONY: image-place
image-place: doc/images/bvct_trk_place.png doc/images/bvct_top_place.png

$(eval $(call stamp,build/bvct_trk/image_place.sum,build/bvct_trk/2_place.def scripts/layout_image.tcl,))
$(eval $(call stamp,build/bvct_top/image_place.sum,build/bvct_top/2_place.def scripts/layout_image.tcl,))

doc/images/%_place.png: build/%/image_place.sum
	LEVEL=$* BUILD=build/$* THREADS=$(THREADS) STAGE=2_place IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init scripts/layout_image.tcl 2>&1 | tee build/$*/image_place.log
	convert $@ -colors 64 PNG8:$@

# Draw each routed level with its spare cells marked
.PHONY: image-spares
image-spares: doc/images/bvct_trk_spares.png doc/images/bvct_top_spares.png

$(eval $(call stamp,build/bvct_trk/image_spares.sum,build/bvct_trk/6_final.def scripts/spares_image.tcl,))
$(eval $(call stamp,build/bvct_top/image_spares.sum,build/bvct_top/6_final.def scripts/spares_image.tcl,))

doc/images/%_spares.png: build/%/image_spares.sum
	LEVEL=$* BUILD=build/$* THREADS=$(THREADS) $(TOP_VIEWS) STAGE=6_final IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init scripts/spares_image.tcl 2>&1 | tee build/$*/image_spares.log
	convert $@ -resize '960x960>' -colors 64 PNG8:$@

# Placed partition netlist, proved equal to the RTL with scan held off
.PHONY: equiv-place-trk check-trk check-top check-final early-trk early-top function-trk function-top ci
$(eval $(call stamp,build/bvct_trk/2_place.v.sum,build/bvct_trk/2_place.odb scripts/write_netlist.tcl,))
$(eval $(call stamp,build/eq_bvct_trk_place/inputs.sum,build/bvct_trk/2_place.v $(RTL) tools/equiv_job.sh,$(QUOTIENT_WIDTH) $(EQUIV_BUDGET)))

build/bvct_trk/2_place.v: build/bvct_trk/2_place.v.sum
	$(call run_layout_script,bvct_trk,scripts/write_netlist.tcl,STAGE=2_place,write_netlist)

build/eq_bvct_trk_place/verdict.txt: build/eq_bvct_trk_place/inputs.sum
	EQUIV_NAME=bvct_trk_place NETLIST=build/bvct_trk/2_place.v $(call run_equivalence,bvct_trk)

equiv-place-trk: build/eq_bvct_trk_place/verdict.txt

# Hold the placed partition to the floorplan and scan targets
check-trk: build/bvct_trk/2_place.odb
	$(call run_layout_script,bvct_trk,scripts/check_floorplan.tcl,STAGE=2_place,check_floorplan)

check-top: build/bvct_top/2_place.odb
	$(call run_layout_script,bvct_top,scripts/check_floorplan.tcl,STAGE=2_place,check_floorplan)

# The same checks on the routed levels, with the spare clusters as legalized
check-final: build/bvct_trk/6_final.odb build/bvct_top/6_final.odb
	$(call run_layout_script,bvct_trk,scripts/check_floorplan.tcl,STAGE=6_final,check_floorplan_final)
	$(call run_layout_script,bvct_top,scripts/check_floorplan.tcl,$(TOP_VIEWS) STAGE=6_final,check_floorplan_final)

# Constraints and taps before routing, at both levels and both grades
early-trk: build/bvct_trk/2_place.def
	signoff run signoff/bvct_trk_140.toml --early build/bvct_trk/2_place.def --out build/ci/early_bvct_trk_140
	signoff run signoff/bvct_trk.toml --early build/bvct_trk/2_place.def --out build/ci/early_bvct_trk

early-top: build/bvct_top/synth.v eco-src
	signoff run signoff/bvct_top_eco_140.toml --early build/bvct_top/synth.v --out build/ci/early_bvct_top_eco_140
	signoff run signoff/bvct_top_eco.toml --early build/bvct_top/synth.v --out build/ci/early_bvct_top_eco

# Testbench, coverage and mutants of each level at 120 MHz, and the testbench of each level at 140 MHz.
# function-top and function-top-140 run them on release 3.2's RTL and bench, outside CI.
.PHONY: function-top-140 function-trk-140 designs check-designs
function-top:
	signoff run signoff/bvct_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_bvct_top

function-trk:
	signoff run signoff/bvct_trk.toml --only lock,design,bench,coverage,mutants --out build/ci/function_bvct_trk

function-top-140:
	signoff run signoff/bvct_top_140.toml --only lock,design,bench --out build/ci/function_bvct_top_140

function-trk-140:
	signoff run signoff/bvct_trk_140.toml --only lock,design,bench --out build/ci/function_bvct_trk_140

# The 140 MHz grade's design files, generated from the 120 MHz grade's and committed
# Release 3.2's top pair, designs/bvct_top_140.json from design.json, is generated at commit e2f1811.
GRADE_DESIGNS := designs/bvct_trk_140.json:designs/bvct_trk.json designs/bvct_top_eco_140.json:designs/bvct_top_eco.json

designs:
	@for pair in $(GRADE_DESIGNS); do python3 scripts/grade_design.py $${pair#*:} 7.142 $${pair%%:*} || exit 1; done

check-designs:
	@mkdir -p build/ci/designs
	@for pair in $(GRADE_DESIGNS); do \
		python3 scripts/grade_design.py $${pair#*:} 7.142 build/ci/designs/$$(basename $${pair%%:*}) > /dev/null || exit 1; \
		diff -u $${pair%%:*} build/ci/designs/$$(basename $${pair%%:*}) \
			|| { echo "DESIGNS FAIL: $${pair%%:*} differs from its generator's output"; exit 1; }; \
	done; echo "DESIGNS PASS: $(foreach pair,$(GRADE_DESIGNS),$(firstword $(subst :, ,$(pair))))"

# Continuous integration: the test command of the README
ci: check-designs function-eco function-trk function-eco-140 function-trk-140 table-reads place-trk check-trk check-top \
	equiv-place-trk early-trk early-top synth-widths equiv-reference equiv-rows equiv-rows-bad formal-rows-bad \
	bench-last-error

# Project checks on the routed levels: scan shift, reset X check and flat timing,
# and the table read check on the RTL
.PHONY: scan-shift reset-xcheck table-reads flat-timing project-checks
CHECK_THREADS ?= 4
CHECKS := build/own
FLAT_RUNS ?= func.slow func.fast shift.slow shift.fast
FLAT_PERIODS ?= 8.333 7.142
FLAT_SDC ?=
CHECK_TRK_NETLIST ?= $(CHECKS)/bvct_trk/6_final.v
CHECK_TOP_NETLIST ?= $(CHECKS)/bvct_top/6_final.v
CHECK_SOURCE_bvct_trk ?= build/bvct_trk
CHECK_SOURCE_bvct_top ?= build/bvct_top
CHECK_SPARE_MAP_bvct_trk ?=
CHECK_SPARE_MAP_bvct_top ?=
XCHECK_DESIGN ?= designs/bvct_top_eco.json
TABLE_READS_SECONDS ?= 120

# Write each level's final netlist and extraction from links to its routed database and DEF, in the
# folder that CHECK_SOURCE_level names
$(eval $(call stamp,$(CHECKS)/bvct_trk/6_final.v.sum,$(CHECK_SOURCE_bvct_trk)/6_final.odb scripts/write_netlist.tcl,))
$(eval $(call stamp,$(CHECKS)/bvct_top/6_final.v.sum,$(CHECK_SOURCE_bvct_top)/6_final.odb scripts/write_netlist.tcl,))
$(eval $(call stamp,$(CHECKS)/bvct_trk/6_final.rcx.sum,$(CHECK_SOURCE_bvct_trk)/6_final.def scripts/extract_rcx.tcl,))
$(eval $(call stamp,$(CHECKS)/bvct_top/6_final.rcx.sum,$(CHECK_SOURCE_bvct_top)/6_final.def build/bvct_trk/final/bvct_trk.lef scripts/extract_rcx.tcl,))

$(CHECKS)/%/6_final.v: $(CHECKS)/%/6_final.v.sum
	ln -sf $(abspath $(CHECK_SOURCE_$*)/6_final.odb) $(CHECKS)/$*/6_final.odb
	$(call run_check_script,$*,$(CHECKS)/$*,STAGE=6_final,scripts/write_netlist.tcl,$(CHECKS)/$*/write_netlist.log)

$(CHECKS)/%/6_final.rcx.spef: $(CHECKS)/%/6_final.rcx.sum
	ln -sf $(abspath $(CHECK_SOURCE_$*)/6_final.def) $(CHECKS)/$*/6_final.def
	LEVEL=$* BUILD=$(CHECKS)/$* THREADS=$(CHECK_THREADS) STAGE=6_final $(TOP_VIEWS) \
		openroad -exit -no_init scripts/extract_rcx.tcl 2>&1 | tee $(CHECKS)/$*/extract_rcx.log

CHECK_NETLISTS := $(CHECK_TRK_NETLIST) $(CHECK_TOP_NETLIST)
CHECK_NETLIST_WORDS := --partition $(CHECK_TRK_NETLIST) --netlist $(CHECK_TOP_NETLIST)
CHECK_SPEFS := $(CHECKS)/bvct_trk/6_final.rcx.spef $(CHECKS)/bvct_top/6_final.rcx.spef

# Shift patterns through every scan chain of each level's final netlist
define scan_shift_level
	python3 scripts/scan_shift.py prepare --level $(1) $(CHECK_NETLIST_WORDS) \
		$(if $(CHECK_SPARE_MAP_$(1)),--spare-map $(CHECK_SPARE_MAP_$(1))) --out $(CHECKS)/scan_$(1)
	$(call run_check_simulation,$(CHECKS)/scan_$(1)/sim.f,scan_shift_tb,$(CHECKS)/scan_$(1)/sim.log) \
		|| { echo "SCAN SHIFT FAIL: $(1): the simulation failed"; exit 1; }
	python3 scripts/scan_shift.py judge --level $(1) --out $(CHECKS)/scan_$(1)
endef

scan-shift: $(CHECK_NETLISTS)
	$(call scan_shift_level,bvct_trk)
	$(call scan_shift_level,bvct_top)

# Check the control outputs for X after reset, on the RTL and on the final netlists
# at each grade's clk period
XCHECK_PERIODS ?= 8.333 7.142

define reset_xcheck_view
	python3 scripts/reset_xcheck.py prepare --view $(1) --design $(XCHECK_DESIGN) $(CHECK_NETLIST_WORDS) --out $(CHECKS)/xcheck_$(1)_$(2)
	$(call run_check_simulation,$(CHECKS)/xcheck_$(1)_$(2)/sim.f,reset_xcheck_tb +period_ns=$(2),$(CHECKS)/xcheck_$(1)_$(2)/sim.log) \
		|| { echo "XCHECK FAIL: $(1) at $(2) ns: the simulation failed"; exit 1; }
	python3 scripts/reset_xcheck.py judge --view $(1) --period $(2) --out $(CHECKS)/xcheck_$(1)_$(2)
endef

reset-xcheck: $(CHECK_NETLISTS) eco-src
	$(foreach period,$(XCHECK_PERIODS),$(call reset_xcheck_view,rtl,$(period))$(newline)$(call reset_xcheck_view,netlist,$(period))$(newline))

# Run every bench test on the RTL with the table read checker bound in, at each grade's clk period, and judge
# all runs of a grade before failing on any. A run that hangs is stopped after TABLE_READS_SECONDS.
TABLE_READS_DESIGNS ?= designs/bvct_top_eco.json designs/bvct_top_eco_140.json

define table_reads_design
	python3 scripts/table_reads.py prepare --design $(1) --out $(2)
	@while read -r run top timescale plusargs; do \
		$(call run_bench_simulation,$(2)/sim.f,$$top,$$timescale,$$plusargs,$(2)/$$run.log,$(TABLE_READS_SECONDS)); \
		status=$$?; echo $$status > $(2)/$$run.exit; \
		echo "table reads: ran $$run, exit status $$status"; \
	done < $(2)/runs.txt
	python3 scripts/table_reads.py judge --out $(2)
endef

table-reads: eco-src
	$(foreach design,$(TABLE_READS_DESIGNS),$(call table_reads_design,$(design),$(CHECKS)/table_reads_$(basename $(notdir $(design))))$(newline))

# Time the top flat with the partition's netlist, one mode and corner a session,
# and list every run before failing on any
flat-timing: $(CHECK_NETLISTS) $(CHECK_SPEFS)
	@mkdir -p $(CHECKS)/flat
	@failed=""; \
	for period in $(FLAT_PERIODS); do \
		for run in $(FLAT_RUNS); do \
			echo "==== clk at $$period ns"; \
			$(call run_check_script,bvct_top,$(CHECKS)/flat,CLK_PERIOD=$$period CHECKS=$(CHECKS) MODE=$${run%.*} CORNER=$${run#*.} $(if $(FLAT_SDC),SDC=$(FLAT_SDC)),scripts/flat_timing.tcl,$(CHECKS)/flat/$$run.$$period.log) \
				| grep -E '^(====|linked|constrained|parasitics|setup|hold|ports|FAIL|FLAT|wrote)' || failed="$$failed $$run.$$period"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL:$$failed"; exit 1; fi; \
	echo "FLAT TIMING PASS: $(FLAT_RUNS) at $(FLAT_PERIODS) ns"

project-checks: scan-shift reset-xcheck table-reads flat-timing

# Full sign-off: both levels from a clean build to GDS, the sign-off command at
# each level, then the project's own measurements. Run it with make -k so that
# every failure shows. The top signs off with the configurations of the patched
# RTL, bvct_top_eco and bvct_top_eco_140.
.PHONY: signoff signoff-trk signoff-eco signoff-eco-140
# SIGNOFF_ARGS = --release runs the release bars at each level. Sign-off runs on SIGNOFF_JOBS cores: with
# all 15, the faults of the change's configuration compiled as many benches at once, and the machine's
# 47 GB ran out, so one compile was killed.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff-trk: final-trk
	signoff run signoff/bvct_trk.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/bvct_trk

signoff-eco: final-top eco-src signoff-trk
	signoff run signoff/bvct_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/bvct_top_eco

# The 140 MHz grade on the same layouts
.PHONY: signoff-trk-140
signoff-trk-140: final-trk signoff-trk
	signoff run signoff/bvct_trk_140.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/bvct_trk_140

signoff-eco-140: final-top eco-src signoff-eco signoff-trk-140
	signoff run signoff/bvct_top_eco_140.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/bvct_top_eco_140

signoff: signoff-trk signoff-eco signoff-trk-140 signoff-eco-140 measure-trk measure-top correlate-top check-final \
	project-checks

# Correlate the routed top: wire capacitance on global routes against
# OpenRCX, and the slack foretold on global routes against sign-off's
.PHONY: correlate-top
TOP_REPORT ?= build/signoff/bvct_top_eco_140/report.json
$(eval $(call stamp,build/bvct_top/6_final.rcx.sum,build/bvct_top/6_final.def scripts/extract_rcx.tcl,))

build/bvct_top/6_final.rcx.spef: build/bvct_top/6_final.rcx.sum
	LEVEL=bvct_top BUILD=build/bvct_top THREADS=$(THREADS) $(TOP_VIEWS) STAGE=6_final \
		openroad -exit -no_init scripts/extract_rcx.tcl 2>&1 | tee build/bvct_top/extract_rcx.log

correlate-top: build/bvct_top/6_final.odb build/bvct_top/6_final.rcx.spef
	$(call run_layout_script,bvct_top,scripts/rc_correlation.tcl,$(TOP_VIEWS) STAGE=6_final,measure_rc_correlation)
	$(call run_layout_script,bvct_top,scripts/stage_prediction.tcl,$(TOP_VIEWS) STAGE=6_final REPORT=$(TOP_REPORT),measure_stage_prediction)

# Power by group and by unit
# Each configuration's power is taken apart from its own sign-off run: the workload activity, the typical
# extraction and the routed DEF at the grade's clk period. The top counts each partition at its own grade's
# figure. The routed DEF is taken as it stands and never rebuilt. This runs in OpenROAD, since the layout tool's power analysis puts the registers' clock pins at about
# half of sign-off's figure on the same inputs.
.PHONY: power-breakdown power-breakdown-bad
POWER_CONFIGS := bvct_trk bvct_trk_140 bvct_top_eco bvct_top_eco_140
POWER_OUT ?= build/power
$(foreach config,$(POWER_CONFIGS),$(eval POWER_RUN_$(config) ?= build/signoff/$(config)))

# Breakdown of configuration $(1), level $(2), at clk period $(3); $(4) adds environment words, $(5) arguments
define power_breakdown
.PHONY: power-breakdown-$(1)
power-breakdown-$(1):
	@mkdir -p $$(POWER_OUT)/$(1)
	LEVEL=$(2) BUILD=build/$(2) THREADS=$$(THREADS) CLK_PERIOD=$(3) SIGNOFF_RUN=$$(POWER_RUN_$(1)) OUT=$$(POWER_OUT)/$(1) $(4) \
		openroad -exit -no_init scripts/power_breakdown.tcl 2>&1 | tee $$(POWER_OUT)/$(1)/power.log \
		| grep -E '^(====|activity|FAIL|wrote|Total)'
	python3 scripts/power_breakdown.py --config $(1) --level $(2) --period $(3) --data $$(POWER_OUT)/$(1) \
		--report $$(POWER_RUN_$(1))/report.json $(5) --out $$(POWER_OUT)/$(1)
endef

$(eval $(call power_breakdown,bvct_trk,bvct_trk,8.333,,))
$(eval $(call power_breakdown,bvct_trk_140,bvct_trk,7.142,,))
$(eval $(call power_breakdown,bvct_top_eco,bvct_top,8.333,$(TOP_VIEWS),--partition-report $$(POWER_RUN_bvct_trk)/report.json))
$(eval $(call power_breakdown,bvct_top_eco_140,bvct_top,7.142,$(TOP_VIEWS),--partition-report $$(POWER_RUN_bvct_trk_140)/report.json))

power-breakdown: $(addprefix power-breakdown-,$(POWER_CONFIGS))

# Run the partition's breakdown on three bad copies of its sign-off run, each of which must fail with its
# own message: the activity of one clock gate's pins removed, the activity file cut short, and a report whose
# power is 2% above the figure that its own inputs give
POWER_BAD := $(POWER_OUT)/bad
POWER_BAD_CASES := removed:'pins have no workload activity' cut:'does not end with the loop' \
	report:'off sign-off'

power-breakdown-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@for case in removed cut report; do \
		mkdir -p $(POWER_BAD)/$$case/activity && cp $(POWER_RUN_bvct_trk)/report.json $(POWER_BAD)/$$case/ \
			&& ln -s $(abspath $(POWER_RUN_bvct_trk))/parasitics $(POWER_BAD)/$$case/parasitics || exit 1; \
	done
	grep -v 'u_write\.u_gate\.u_gate\.' $(POWER_RUN_bvct_trk)/activity/activity.tcl > $(POWER_BAD)/removed/activity/activity.tcl
	head -n 40000 $(POWER_RUN_bvct_trk)/activity/activity.tcl > $(POWER_BAD)/cut/activity/activity.tcl
	cp $(POWER_RUN_bvct_trk)/activity/activity.tcl $(POWER_BAD)/report/activity/
	python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
		report["figures"]["power_mw"] *= 1.02; json.dump(report, open(path, "w"), indent=1)' $(POWER_BAD)/report/report.json
	@for entry in $(POWER_BAD_CASES); do \
		case=$${entry%%:*}; expected=$${entry#*:}; log=$(POWER_BAD)/$$case.log; \
		echo "power-breakdown-bad: $$case"; \
		if $(MAKE) --no-print-directory power-breakdown-bvct_trk POWER_RUN_bvct_trk=$(POWER_BAD)/$$case \
			POWER_OUT=$(POWER_BAD)/out_$$case > $$log 2>&1; then \
			echo "POWER BREAKDOWN BAD FAIL: the breakdown passed on the $$case input"; exit 1; \
		fi; \
		grep -m1 -E '^(FAIL|POWER BREAKDOWN FAIL)' $$log; \
		grep -q -- "$$expected" $$log || { echo "POWER BREAKDOWN BAD FAIL: the $$case input failed without '$$expected'"; exit 1; }; \
	done; echo "POWER BREAKDOWN BAD PASS: the breakdown failed on each of removed, cut and report"

# Hand-off views
# Each level's GDS, abstract, timing views, netlists, extractions and constraints go into a folder of its own
# under HANDOFF, so that a chip can place the top as a hard macro. The top's views are built on the partition's.
.PHONY: handoff handoff-unlist
HANDOFF ?= build/handoff
HANDOFF_LEVELS := bvct_trk bvct_top
# Hand-off modes: func is the 120 MHz grade's functional mode, func_140 the 140 MHz grade's
HANDOFF_MODES := func func_140 shift
handoff_sdc_mode = $(if $(filter func_140,$(1)),func,$(1))
handoff_sdc_period = $(if $(filter func_140,$(1)),7.142,8.333)
HANDOFF_RELEASE := 3.4
HANDOFF_PARTITION := $(foreach corner,$(CORNERS),$(HANDOFF)/bvct_trk/bvct_trk_$(corner).lib) \
	$(HANDOFF)/bvct_trk/bvct_trk.lef $(HANDOFF)/bvct_trk/bvct_trk.gds
# The top's setup finds the partition's views relative to the repository, so name the folder that way.
HANDOFF_PARTITION_VIEWS := PARTITION_VIEWS=$(shell realpath -m -s --relative-to=. $(HANDOFF)/bvct_trk)

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

# Stamp $(1) on final databases $(2) and inputs $(3). The databases are checksummed but never made
# prerequisites, so that the hand-off takes them as they stand and never rebuilds a layout that sign-off
# has not seen.
define handoff_stamp
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

# Views of level $(1) from its final database in folder $(5); $(2) adds environment words, $(3) lists the
# hand-off views of its partitions, and $(4) the macros that its GDS must place
define handoff_level
$(call handoff_stamp,$(HANDOFF)/work/$(1)/views.sum,$(5)/6_final.odb,flow/lib/abstract.tcl $(call BACK_END_INPUTS,$(1)) $(filter %.lib %.lef,$(3)))
$(call handoff_stamp,$(HANDOFF)/work/$(1)/netlist.sum,$(5)/6_final.odb,scripts/handoff_netlist.tcl flow/lib/common.tcl)
$(call handoff_stamp,$(HANDOFF)/work/$(1)/spef.sum,$(5)/6_final.def,scripts/handoff_spef.tcl flow/lib/common.tcl flow/$(1)/setup.tcl $(filter %.lef,$(3)))
$(call handoff_stamp,$(HANDOFF)/work/$(1)/gds.sum,$(5)/6_final.gds,scripts/handoff_gds.py $(filter %.gds,$(3)))

$(HANDOFF)/work/$(1)/$(1)_%.lib: $(HANDOFF)/work/$(1)/views.sum
	$(call run_layout_script_log,$(1),flow/lib/abstract.tcl,CORNER=$$* STAGE=6_final VIEWS=$(HANDOFF)/work/$(1) BUILD=$(5) $(2),$(HANDOFF)/work/$(1)/abstract_$$*.log)

$(HANDOFF)/work/$(1)/$(1)_slow.lib: $(HANDOFF)/work/$(1)/$(1)_fast.lib $(HANDOFF)/work/$(1)/$(1)_typ.lib
$(HANDOFF)/work/$(1)/$(1).lef: $(HANDOFF)/work/$(1)/$(1)_slow.lib

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/work/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/work/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(HANDOFF)/work/$(1)/netlist.sum
	@mkdir -p $$(@D)
	$(call run_layout_script_log,$(1),scripts/handoff_netlist.tcl,OUT=$(HANDOFF)/$(1) BUILD=$(5),$(HANDOFF)/work/$(1)/netlist.log)

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/work/$(1)/spef.sum
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$(5) THREADS=$(THREADS) CORNER=$$* SPEF=$$@ $(2) \
		openroad -exit -no_init scripts/handoff_spef.tcl 2>&1 | tee $(HANDOFF)/work/$(1)/extract_$$*.log

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/work/$(1)/gds.sum
	@mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/handoff_gds.py $(5)/6_final.gds --top $(1) $(addprefix --require ,$(4)) \
		$(foreach gds,$(filter %.gds,$(3)),--block $(basename $(notdir $(gds)))=$(gds)) --out $$@

endef

# Resolved constraints of level $(1) for hand-off mode $(2), from the mode's constraints file at the
# grade's clk period; $(3) adds environment words and $(4) names the final database's folder
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: constraints/$(1).$(call handoff_sdc_mode,$(2)).sdc scripts/handoff_sdc.tcl $(HANDOFF)/$(1)/$(1)_slow.spef
	@mkdir -p $$(@D)
	$(call run_layout_script_log,$(1),scripts/handoff_sdc.tcl,MODE=$(call handoff_sdc_mode,$(2)) CLK_PERIOD=$(call handoff_sdc_period,$(2)) SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef SDC_OUT=$$@ BUILD=$(4) $(3),$(HANDOFF)/work/$(1)/sdc_$(2).log)
endef

$(eval $(call handoff_level,bvct_trk,,,RM_IHPSG13_1P_512x64_c2_bm_bist,build/bvct_trk))
$(eval $(call handoff_level,bvct_top,$(HANDOFF_PARTITION_VIEWS),$(HANDOFF_PARTITION),RM_IHPSG13_1P_512x32_c2_bm_bist,build/bvct_top))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,bvct_trk,$(mode),,build/bvct_trk)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,bvct_top,$(mode),$(HANDOFF_PARTITION_VIEWS),build/bvct_top)))

# Remove the manifest first, so that a run that fails leaves none
handoff-unlist:
	rm -f $(HANDOFF)/MANIFEST

# Check that every view is there and list each with its checksum and the commit
$(HANDOFF)/MANIFEST: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) scripts/handoff_manifest.py FORCE | handoff-unlist
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --levels $(HANDOFF_LEVELS) \
		--corners $(CORNERS) --modes $(HANDOFF_MODES) --release $(HANDOFF_RELEASE) --out $@

handoff: final-trk final-top handoff-unlist $(HANDOFF)/MANIFEST

# The clip timing test alone at clk periods across 7.0 to 8.4 ns and eight phases of ring_clk,
# four periods at a time. Each period's configuration copy holds one run per phase.
.PHONY: clip-sweep
CLIP_SWEEP_PERIODS := 7.0 7.142 7.3 7.5 7.7 7.9 8.0 8.2 8.333 8.4
CLIP_SWEEP_OFFSETS := 0.5,3.717,9.1,15.3,21.7,28.9,34.2,39.6
CLIP_SWEEP_OUT := build/clip_sweep

clip-sweep: eco-src
	@rm -rf $(CLIP_SWEEP_OUT) && mkdir -p $(CLIP_SWEEP_OUT)
	@for period in $(CLIP_SWEEP_PERIODS); do \
		python3 scripts/bench_period.py --test clip_timing --ring-offsets $(CLIP_SWEEP_OFFSETS) \
			--name clip_$$period signoff/bvct_top_eco.toml $$period $(CLIP_SWEEP_OUT)/config >/dev/null || exit 1; \
	done
	@printf '%s\n' $(CLIP_SWEEP_PERIODS) | xargs -P 4 -I PERIOD sh -c \
		'signoff run $(CLIP_SWEEP_OUT)/config/clip_PERIOD.toml --only bench --out $(CLIP_SWEEP_OUT)/PERIOD > $(CLIP_SWEEP_OUT)/PERIOD.log 2>&1' || true
	python3 scripts/clip_sweep.py $(CLIP_SWEEP_OUT) $(CLIP_SWEEP_PERIODS)

# Testbench, coverage and mutants of the patched copy at 120 MHz, and its testbench at 140 MHz
function-eco: eco-src
	signoff run signoff/bvct_top_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/function_bvct_top_eco

function-eco-140: eco-src
	signoff run signoff/bvct_top_eco_140.toml --only lock,design,bench --out build/ci/function_bvct_top_eco_140

# The patched bench's tests of its changes alone, the last order error and the first word after a swap taken
# at the wrap, at each grade's clk period and two phases of ring_clk. Both periods run side by side, on two
# cores each.
.PHONY: bench-last-error
LAST_ERROR_TESTS := last_order_error,swap_wrap_first
LAST_ERROR_PERIODS := 8.333 7.142
LAST_ERROR_OFFSETS := 0.5,21.7
LAST_ERROR_JOBS := 2
LAST_ERROR_OUT := build/ci/last_error

bench-last-error: eco-src
	@rm -rf $(LAST_ERROR_OUT) && mkdir -p $(LAST_ERROR_OUT)
	@for period in $(LAST_ERROR_PERIODS); do \
		python3 scripts/bench_period.py --test $(LAST_ERROR_TESTS) --ring-offsets $(LAST_ERROR_OFFSETS) \
			--name last_error_$$period signoff/bvct_top_eco.toml $$period $(LAST_ERROR_OUT)/config >/dev/null || exit 1; \
	done
	@pids=""; for period in $(LAST_ERROR_PERIODS); do \
		signoff run $(LAST_ERROR_OUT)/config/last_error_$$period.toml --only bench -j $(LAST_ERROR_JOBS) \
			--out $(LAST_ERROR_OUT)/$$period > $(LAST_ERROR_OUT)/$$period.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=""; set -- $(LAST_ERROR_PERIODS); \
	for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
	for period in $(LAST_ERROR_PERIODS); do \
		echo "== $(LAST_ERROR_TESTS) at $$period ns"; \
		grep -E '^(PASS|FAIL) |^ +fail |^SIGNOFF' $(LAST_ERROR_OUT)/$$period.log || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "PATCHED BENCH FAIL:$$failed"; exit 1; fi; \
	echo "PATCHED BENCH PASS: $(LAST_ERROR_TESTS) at $(LAST_ERROR_PERIODS) ns"
