THREADS ?= 8
LANES ?= 3
DESIGN_TOP := ffbp_engine
BUILD ?= build/flow
ECO1 := build/eco1
ECO1_FLOW := $(ECO1)/flow

PYTHON ?= python3
OPENROAD ?= openroad

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/$(DESIGN_TOP)_func.sdc
SHIFT_SDC := constraints/$(DESIGN_TOP)_shift.sdc

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := R L SL
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(LEF_DIR)/fakeregfile_128x64.lef
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_CELL := fakeregfile_128x64
slow_libs = $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SLOW_LIBS := $(slow_libs)
FAST_LIBS := $(subst _SS_,_FF_,$(slow_libs))

# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the flow or the rtl
# synthesis aims this far inside the period, for placement and the clock tree
SYNTH_MARGIN_PS ?= 100

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRH* DHLx* DLLx*

# the flow's settings, each file on top of the one before; a configuration adds its own
FLOW_SETTINGS ?= flow/settings.tcl
# the sign-off configuration that the hand-off views are read against, and the views' file name
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
VIEW_NAME ?= $(DESIGN_TOP)

export THREADS LANES SYNTH_MARGIN_PS DESIGN_TOP BUILD RTL_FILES FLOW_SETTINGS FUNC_SDC SHIFT_SDC PLATFORM_DIR TECH_LEF CELL_LEFS \
	MACRO_LEF MACRO_LIB MACRO_CELL SLOW_LIBS FAST_LIBS DONT_USE

include tools/tools.mk

STAGES := floorplan scan_swap slices global_place spares scan_stitch detail_place clock_tree route eco finish
SETTINGS := $(FLOW_SETTINGS)
SHELL := /bin/bash
INPUTS := $(BUILD)/inputs

.PHONY: all synth floorplan place clock-tree route eco finish gds views signoff ci-flow equiv early-def pictures check-floorplan check-floorplan-bad \
	slvt slice-report tool-versions clean FORCE
.DELETE_ON_ERROR:

all: place

# content stamps: a stage reruns only when the text of its inputs changes
define stamp
	@mkdir -p $(dir $@)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

stage_settings = grep -hE '^set ($(1))\(' $(SETTINGS)
# spare cells: the configuration's group pitch, 0 for none
SPARE_PITCH := $(lastword $(shell grep -hE '^set spares\(pitch\)' $(SETTINGS)))
flow_common := flow/load.tcl
flow_corners := $(flow_common) flow/corners.tcl

# synthesis
synth: $(BUILD)/synth/synth.v

$(INPUTS)/synth: FORCE
	$(call stamp,md5sum $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl; echo '$(SLOW_LIBS) $(DONT_USE) $(LANES) $(SYNTH_MARGIN_PS)')

$(BUILD)/synth/synth.v: $(INPUTS)/synth
	@mkdir -p $(BUILD)/synth
	$(call synth_run,$(BUILD)/synth)
	$(PYTHON) scripts/slvt_share.py $@

# layout stages
$(INPUTS)/floorplan: FORCE
	$(call stamp,md5sum $(BUILD)/synth/synth.v flow/floorplan.tcl $(flow_common) $(FUNC_SDC); $(call stage_settings,platform|floorplan|pins|grid))

$(INPUTS)/scan_swap: FORCE
	$(call stamp,md5sum $(BUILD)/floorplan.odb flow/scan_swap.tcl $(flow_common) $(FUNC_SDC); $(call stage_settings,platform|scan))

$(INPUTS)/slices: FORCE
	$(call stamp,md5sum $(BUILD)/scan_swap.odb flow/slices.tcl $(flow_common) $(FUNC_SDC); $(call stage_settings,platform|slices))

$(INPUTS)/global_place: FORCE
	$(call stamp,md5sum $(BUILD)/slices.odb flow/global_place.tcl $(flow_common) $(FUNC_SDC); $(call stage_settings,platform|place))

$(INPUTS)/spares: FORCE
	$(call stamp,md5sum $(BUILD)/global_place.odb $(BUILD)/slice_sites.txt flow/spares.tcl $(flow_common) $(FUNC_SDC); \
		$(call stage_settings,platform|floorplan|spares))

$(INPUTS)/scan_stitch: FORCE
	$(call stamp,md5sum $(BUILD)/spares.odb flow/scan_stitch.tcl $(flow_common) $(FUNC_SDC) $(SHIFT_SDC); $(call stage_settings,platform|scan))

$(INPUTS)/detail_place: FORCE
	$(call stamp,md5sum $(BUILD)/scan_stitch.odb flow/detail_place.tcl $(flow_common) $(FUNC_SDC); $(call stage_settings,platform|place|report))

$(INPUTS)/clock_tree: FORCE
	$(call stamp,md5sum $(BUILD)/detail_place.odb $(BUILD)/slice_sites.txt flow/clock_tree.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		echo '$(FAST_LIBS)'; $(call stage_settings,platform|floorplan|scan|clock_tree|report))

$(INPUTS)/route: FORCE
	$(call stamp,md5sum $(BUILD)/clock_tree.odb flow/route.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		echo '$(FAST_LIBS)'; $(call stage_settings,platform|clock_tree|route|report))

$(INPUTS)/eco: FORCE
	$(call stamp,md5sum $(BUILD)/route.odb flow/eco.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		echo '$(FAST_LIBS)'; $(call stage_settings,platform|clock_tree|route|eco))

$(INPUTS)/finish: FORCE
	$(call stamp,md5sum $(BUILD)/eco.odb flow/finish.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		echo '$(FAST_LIBS)'; $(call stage_settings,platform|finish|report))

# each stamp waits for the stage before it, and only a changed stamp starts the stage
$(INPUTS)/floorplan: | $(BUILD)/synth/synth.v
$(INPUTS)/scan_swap: | $(BUILD)/floorplan.odb
$(INPUTS)/slices: | $(BUILD)/scan_swap.odb
$(INPUTS)/global_place: | $(BUILD)/slices.odb
$(INPUTS)/spares: | $(BUILD)/global_place.odb
$(INPUTS)/scan_stitch: | $(BUILD)/spares.odb
$(INPUTS)/detail_place: | $(BUILD)/scan_stitch.odb
$(INPUTS)/clock_tree: | $(BUILD)/detail_place.odb
$(INPUTS)/route: | $(BUILD)/clock_tree.odb
$(INPUTS)/eco: | $(BUILD)/route.odb
$(INPUTS)/finish: | $(BUILD)/eco.odb

# a stage that passes its input through copies it with the input's date, so the output is touched
$(foreach stage,$(STAGES),$(BUILD)/$(stage).odb): $(BUILD)/%.odb: $(INPUTS)/%
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call pnr_run,flow/$*.tcl,$(BUILD)/logs/$*.log)
	@touch $@

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/detail_place.odb slvt slice-report check-floorplan
clock-tree: $(BUILD)/clock_tree.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/finish.odb

# files that the finish stage writes beside its database
$(addprefix $(BUILD)/finish.,def v spef lef) $(BUILD)/finish_func.sdc $(BUILD)/finish_shift.sdc: $(BUILD)/finish.odb ;

# gds: the cells' own layouts; the macro's kit view has none, so its cell stays empty
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS := $(BUILD)/$(VIEW_NAME).gds

# hand-off views: abstract, timing models at both corners, netlist, parasitics and constraints
VIEWS := $(BUILD)/views
view_files = $(addprefix $(1)/views/$(2),.lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
VIEW_FILES := $(call view_files,$(BUILD),$(VIEW_NAME))

gds: $(GDS)
views: $(VIEW_FILES) $(GDS) $(VIEWS)/report.txt

# gds and views of a finished database in folder $(1), read against sign-off configuration $(2), the views named $(3)
define flow_outputs
$(1)/$(3).gds: $(1)/finish.def flow/gds.py
	$$(PYTHON) flow/gds.py --def $(1)/finish.def --tech $$(KLAYOUT_TECH) --lef $$(LEFS) --gds $$(CELL_GDS) \
		--empty '$$(MACRO_CELL)' --out $$@ > $(1)/logs/gds.log 2>&1 || { tail -5 $(1)/logs/gds.log; exit 1; }

# the views read as an integrator would (doc/integration.rst); a view that contradicts the design fails
$(1)/views/report.txt: $(call view_files,$(1),$(3)) $(1)/finish.def scripts/view_report.py $(2)
	$$(PYTHON) scripts/view_report.py --lef $(1)/views/$(3).lef --die $(1)/finish.def \
		--netlist $(1)/views/$(3).v --lib ss=$(1)/views/$(3)_ss.lib ff=$(1)/views/$(3)_ff.lib \
		--sdc func=$(1)/views/$(3)_func.sdc=$$(FUNC_SDC) shift=$(1)/views/$(3)_shift.sdc=$$(SHIFT_SDC) \
		--config $(2) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	tail -1 $$@

$(1)/views/$(3).%: $(1)/finish.%
	@mkdir -p $(1)/views
	cp $$< $$@

$(1)/views/$(3)_%.sdc: $(1)/finish_%.sdc
	@mkdir -p $(1)/views
	cp $$< $$@

# the models' constraints leave out the input drivers, which would be counted into every arc
$(1)/views/model.sdc: $$(FUNC_SDC)
	@mkdir -p $(1)/views
	grep -v '^set_driving_cell' $$< > $$@

$(1)/views/$(3)_%.lib: $(1)/finish.odb $(1)/views/model.sdc flow/views.tcl $$(flow_corners)
	export BUILD=$(1) VIEW_NAME=$(3) VIEW_CORNER=$$* VIEW_DIR=$(1)/views VIEW_SDC=$(1)/views/model.sdc && \
		$$(call pnr_run,flow/views.tcl,$(1)/logs/views_$$*.log)
endef

$(eval $(call flow_outputs,$(BUILD),$(SIGNOFF_CONFIG),$(VIEW_NAME)))

LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
check_floorplan = $(PYTHON) scripts/check_floorplan.py --def $(1) --start-def $(BUILD)/floorplan.def \
	--settings $(SETTINGS) --require-scan --lef $(LEFS)

# continuous integration: the whole flow, global placement and scan stitching included, then the own
# checks; legalization costs seconds and gives the early sign-off run a legal placement
ci-flow: $(BUILD)/detail_place.odb check-floorplan slvt $(if $(filter-out 0,$(SPARE_PITCH)),spare-report)
	$(PYTHON) scripts/slice_report.py --sites $(BUILD)/slice_sites.txt --def $(BUILD)/placed.def --report-only

early-def: $(BUILD)/detail_place.odb
	@echo "$(BUILD)/placed.def"

# own checks
check-floorplan: $(BUILD)/detail_place.odb
	$(call check_floorplan,$(BUILD)/placed.def)

check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
		--settings tests/cases/floorplan_bad_settings.tcl --require-scan --lef $(LEFS); then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan refused the bad floorplan, as it must"; fi

# spare cells against the record of their placement
spare_report = $(PYTHON) scripts/spare_report.py --def $(1) --record $(BUILD)/spares.txt --lef $(LEFS)

.PHONY: spare-report spare-report-bad register-slack
spare-report: $(BUILD)/detail_place.odb
	$(call spare_report,$(BUILD)/placed.def) | tee $(BUILD)/reports/spares_placed.rpt; exit $${PIPESTATUS[0]}

# the spare report on a DEF with one spare moved and one tie removed must name both faults
spare-report-bad: $(BUILD)/detail_place.odb
	$(PYTHON) scripts/spare_break.py --def $(BUILD)/placed.def --out $(BUILD)/spares_broken.def
	@! $(call spare_report,$(BUILD)/spares_broken.def) > $(BUILD)/reports/spares_broken.rpt \
		|| { echo "spare_report passed a broken DEF"; exit 1; }
	@grep -q ' moved from ' $(BUILD)/reports/spares_broken.rpt && grep -q 'not on a tie' $(BUILD)/reports/spares_broken.rpt \
		|| { echo "spare_report did not name the moved spare and the lost tie"; exit 1; }
	@echo "spare_report refused the DEF with a spare moved and a tie removed"

# worst setup slack at the registers that a metal-only change would touch
$(BUILD)/reports/register_slack.rpt: $(BUILD)/finish.odb flow/register_slack.tcl $(flow_corners) $(SETTINGS)
	$(call pnr_run,flow/register_slack.tcl,$(BUILD)/logs/register_slack.log)

register-slack: $(BUILD)/reports/register_slack.rpt

# the spare cells over the routed layout
.PHONY: spare-map
spare-map: $(BUILD)/spares.png

$(BUILD)/spares.png: $(BUILD)/finish.def scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $< --record $(BUILD)/spares.txt --lef $(LEFS) --out $@

slvt: $(BUILD)/detail_place.odb
	$(PYTHON) scripts/slvt_share.py $(BUILD)/placed.def

slice-report: $(BUILD)/detail_place.odb
	$(PYTHON) scripts/slice_report.py --sites $(BUILD)/slice_sites.txt --def $(BUILD)/placed.def \
		| tee $(BUILD)/reports/slices.rpt; exit $${PIPESTATUS[0]}

# equivalence of the placed netlist with the rtl, scan_en held low and the scan outputs left out; spare
# cells are taken out too, since the spare report shows them apart from the design
equiv: $(BUILD)/detail_place.odb
	@rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(call synth_reference,$(BUILD)/equiv/in/rtl.v)
	$(PYTHON) scripts/remove_ports.py --port scan_out $(BUILD)/synth/words.v $(BUILD)/equiv/in/ref.v
ifeq ($(SPARE_PITCH),0)
	$(PYTHON) scripts/remove_ports.py --port scan_out $(BUILD)/detail_place.v $(BUILD)/equiv/in/netlist.v
else
	$(PYTHON) scripts/remove_ports.py --port scan_out $(BUILD)/detail_place.v $(BUILD)/equiv_spares.v
	$(PYTHON) scripts/remove_spares.py $(BUILD)/equiv_spares.v $(BUILD)/equiv/in/netlist.v
endif
	$(call equiv_job,$(BUILD)/synth/stages,$(BUILD)/equiv/job.yaml)
	$(call equiv_run,$(BUILD)/equiv)

# the ECO stage on a test case: margins above what the routed design reads, in a folder of its own,
# must make it size, buffer, legalize and reroute, and leave a legal design that the router's checker passes
ECO_FORCED := $(BUILD)/eco_forced

.PHONY: eco-forced
eco-forced: $(BUILD)/route.odb
	rm -rf $(ECO_FORCED) && mkdir -p $(ECO_FORCED)/logs
	cp $(BUILD)/route.odb $(BUILD)/route.def $(ECO_FORCED)/
	export BUILD=$(ECO_FORCED) FLOW_SETTINGS_CASE=tests/cases/eco_forced.tcl && \
		$(call pnr_run,flow/eco.tcl,$(ECO_FORCED)/logs/eco.log)
	export BUILD=$(ECO_FORCED) && $(call pnr_run,flow/finish.tcl,$(ECO_FORCED)/logs/finish.log)
	$(PYTHON) scripts/eco_check.py --eco $(ECO_FORCED)/reports/eco.rpt --finish $(ECO_FORCED)/reports/finish_summary.rpt

# pictures
pictures: $(BUILD)/floorplan.png $(BUILD)/placed.png $(BUILD)/routed.png $(BUILD)/congestion.png

.PHONY: placed-picture routed-picture
placed-picture: $(BUILD)/placed.png
routed-picture: $(BUILD)/routed.png $(BUILD)/congestion.png

# the pictures in doc/images, from the routed design of a whole run (doc/images/README.rst)
.PHONY: doc-images
doc-images: $(BUILD)/routed.png $(BUILD)/congestion.png $(ECO1_FLOW)/eco_cells.png four-lanes-routed-picture four-lanes-spare-map \
		$(ECO2_FLOW)/eco2_spares.png $(ECO3_FLOW)/eco3_spares.png
	convert $(BUILD)/routed.png -resize 560x -set comment "generated by make doc-images from $(BUILD)/routed.png" \
		doc/images/layout.png
	convert $(BUILD)/congestion.png -set comment "generated by make doc-images from $(BUILD)/congestion.png" \
		doc/images/congestion.png
	convert $(ECO1_FLOW)/eco_cells.png -set comment "generated by make doc-images from $(ECO1_FLOW)/eco_cells.png" \
		doc/images/eco1_cells.png
	convert $(FL_FLOW)/routed.png -resize 640x -set comment "generated by make doc-images from $(FL_FLOW)/routed.png" \
		doc/images/four_lanes_layout.png
	convert $(FL_FLOW)/congestion.png -set comment "generated by make doc-images from $(FL_FLOW)/congestion.png" \
		doc/images/four_lanes_congestion.png
	convert $(FL_FLOW)/spares.png -set comment "generated by make doc-images from $(FL_FLOW)/spares.png" \
		doc/images/four_lanes_spares.png
	convert $(ECO2_FLOW)/eco2_spares.png -set comment "generated by make doc-images from $(ECO2_FLOW)/eco2_spares.png" \
		doc/images/eco2_spares.png
	convert $(ECO3_FLOW)/eco3_spares.png -set comment "generated by make doc-images from $(ECO3_FLOW)/eco3_spares.png" \
		doc/images/eco3_spares.png

# the first global route's edges over capacity, over the die and macros
$(BUILD)/congestion.png: $(BUILD)/route.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $(BUILD)/placed.def --congestion $(BUILD)/reports/route_congestion.rpt \
		--lef $(MACRO_LEF) --out $@

$(BUILD)/floorplan.png: $(BUILD)/floorplan.odb
$(BUILD)/placed.png: $(BUILD)/detail_place.odb
$(BUILD)/floorplan.png $(BUILD)/placed.png:
	PICTURE_DEF=$(basename $@).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/$(notdir $(basename $@))_picture.log 2>&1

$(BUILD)/routed.png: $(BUILD)/finish.def
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/routed_picture.log 2>&1

# flow checks on planted faults: each fault must be refused with its own error, the control must pass
FLOW_BAD := build/flow_bad
flow_bad_cases := clean missing_delay unmatched_port macro_overlap floating_rail unpowered_cell
flow_bad_error.missing_delay := ERROR: check_setup is not clean
flow_bad_error.unmatched_port := ERROR: .* queries that match nothing
flow_bad_error.macro_overlap := ERROR: macros .* overlap
flow_bad_error.floating_rail := ERROR.*Check connectivity failed on VDD
flow_bad_error.unpowered_cell := ERROR: .* supply pins are on no net

.PHONY: check-flow-bad

check-flow-bad: $(foreach case,$(flow_bad_cases),$(FLOW_BAD)/$(case).result)
	@cat $^
	@! grep -q '^FAILED' $^

$(FLOW_BAD)/%.result: export FLOW_BAD_DIR := $(FLOW_BAD)
$(FLOW_BAD)/%.result: tests/cases/flow_bad/%.tcl $(BUILD)/detail_place.odb FORCE
	@mkdir -p $(FLOW_BAD)/logs
	@log=$(FLOW_BAD)/logs/$*.log; expect='$(flow_bad_error.$*)'; \
	if ( $(call pnr_run,$<,$$log) ) > /dev/null; then passed=1; else passed=0; fi; \
	if [ -z "$$expect" ]; then \
		if [ $$passed = 1 ]; then echo "ok      $* passed"; else echo "FAILED  $* failed, see $$log"; fi; \
	elif [ $$passed = 1 ]; then echo "FAILED  $* passed a planted fault"; \
	elif seen=$$(grep -m1 -E "$$expect" $$log); then echo "ok      $* refused: $$seen"; \
	else echo "FAILED  $* failed without '$$expect', see $$log"; fi > $@

# own checks on bad inputs: each must refuse
.PHONY: check-own-bad

check-own-bad: $(BUILD)/detail_place.odb four-lanes-spare-report-bad
	@! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_bad.v || { echo "slvt_share passed a bad netlist"; exit 1; }
	@! $(PYTHON) scripts/check_clock.py tests/cases/clock_bad_summary.rpt || { echo "check_clock passed a bad summary"; exit 1; }
	@! $(PYTHON) scripts/check_clock.py tests/cases/clock_tree_moved.rpt --against tests/cases/clock_tree_before.rpt \
		|| { echo "check_clock passed a tree whose insertion moved by 5 ps"; exit 1; }
	@awk '/^#/ { print; next } { $$3 += 2700; print }' $(BUILD)/slice_sites.txt > $(BUILD)/slice_sites_shifted.txt
	@! $(PYTHON) scripts/slice_report.py --sites $(BUILD)/slice_sites_shifted.txt --def $(BUILD)/placed.def \
		|| { echo "slice_report passed sites ten rows off"; exit 1; }
	@! $(PYTHON) scripts/eco_check.py --eco tests/cases/eco_bad/eco.rpt --finish tests/cases/eco_bad/finish_summary.rpt \
		|| { echo "eco_check passed a bad ECO report"; exit 1; }
	@! $(PYTHON) scripts/view_report.py --lef tests/cases/views_bad/ffbp_engine.lef \
		--die tests/cases/views_bad/ffbp_engine.def --netlist tests/cases/views_bad/ffbp_engine.v \
		--lib ss=tests/cases/views_bad/ffbp_engine_ss.lib \
		--sdc func=tests/cases/views_bad/view.sdc=tests/cases/views_bad/committed.sdc \
		--config tests/cases/views_bad/config.toml > $(BUILD)/views_bad.txt || { echo "view_report passed bad views"; exit 1; }
	@! $(PYTHON) scripts/remove_spares.py tests/cases/spares_bad.v $(BUILD)/spares_bad.v \
		|| { echo "remove_spares took out spare cells whose tie drives a functional gate"; exit 1; }
	@echo "slvt_share, check_clock, slice_report, eco_check, view_report and remove_spares refused their bad inputs"

.PHONY: check-assertion-bad assertion-bad-write assertion-bad-window assertion-bad-hold

# each planted fault builds its own copy, so the three run side by side
check-assertion-bad:
	$(MAKE) -j 3 assertion-bad-write assertion-bad-window assertion-bad-hold

assertion-bad-write:
	bash scripts/check_assertion_bad.sh tests/cases/no_second_write.patch written_in_time test=workload

assertion-bad-window:
	bash scripts/check_assertion_bad.sh tests/cases/window_unclamped.patch read_not_overwritten test=ring_edge

assertion-bad-hold:
	bash scripts/check_assertion_bad.sh tests/cases/hold_from_check.patch read_after_write test=hold_order

# model, cases and benches
.PHONY: model cases cases-check unit bench scan-check xcheck ci signoff-function signoff-function-ci signoff-function-eco1 signoff-early

model:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --lanes $(LANES)

cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --lanes $(LANES) --out build/cases --quiet
	@for name in $$(ls build/cases); do diff -rq tests/cases/$$name build/cases/$$name || exit 1; done
	@echo "tests/cases agrees with the generator"

unit:
	bash tests/unit/run.sh
	bash tests/unit/run_regs.sh
	bash scripts/xcheck_reset.sh top
	bash scripts/xcheck_reset.sh bad

bench:
	bash tb/run.sh

scan-check: $(BUILD)/scan_stitch.odb
	bash scripts/scan_shift.sh --report $(BUILD)/reports/scan_chains.rpt $(BUILD)/scan_stitch.v
	bash scripts/scan_shift.sh --expect-fail --report $(BUILD)/reports/scan_chains.rpt --from $(BUILD)/scan_stitch.v

# ECO 1's patched sources: lock, design and bench; its coverage and mutants run in make signoff, to keep CI near 20 minutes
signoff-function-eco1: $(ECO1)/src.done
	signoff run signoff/$(DESIGN_TOP)_eco1.toml --only lock,design,bench --out build/signoff/function_eco1 -j $(THREADS)

# sign-off groups that need no layout, and the early run on the placed design
signoff-function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# CI leaves release 1.0's coverage and mutants to the whole run of make signoff, since its rtl and bench are locked
signoff-function-ci:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench --out build/signoff/function_ci -j $(THREADS)

EARLY_OUT ?= build/signoff/early

signoff-early: $(BUILD)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(EARLY_OUT)

# the whole sign-off on the routed design, then the own checks; every step runs, and any failure fails.
# Release 1.0 is signed off first, then ECO 1 on its own database, the derivative, and ECO 2 on the
# derivative's database, under the same arguments.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_JOBS ?= 4
# the derivative's and the ECOs' own arguments, for a first run that records their figures
FL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO2_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO3_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# own checks of a finished database in folder $(1), with the rtl of folder $(2); names end in $(3);
# the floorplan is held to floorplan DEF $(4) and settings $(5); spare pitch $(6) other than 0 adds the spare report,
# with the record of taken spares $(7) where an ECO took some; $(8) is the summary of a release whose clock tree is kept
define own_checks
	bash scripts/scan_shift.sh --report $(1)/reports/scan_chains.rpt $(1)/finish.v || failed="$$failed scan_shift$(3)"; \
	$(PYTHON) scripts/slvt_share.py $(1)/finish.def || failed="$$failed slvt_share$(3)"; \
	$(PYTHON) scripts/slice_report.py --sites $(1)/slice_sites.txt --def $(1)/finish.def \
		| tee $(1)/reports/slices_routed.rpt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed slice_report$(3)"; \
	bash $(2)/scripts/xcheck_reset.sh top || failed="$$failed xcheck_reset$(3)"; \
	$(PYTHON) scripts/check_clock.py $(1)/reports/finish_summary.rpt $(if $(8),--against $(8)) || failed="$$failed check_clock$(3)"; \
	$(PYTHON) scripts/check_floorplan.py --def $(1)/finish.def --start-def $(4) \
		--settings $(5) --require-scan --lef $(LEFS) || failed="$$failed check_floorplan$(3)"; \
	$(if $(filter-out 0,$(6)),$(PYTHON) scripts/spare_report.py --def $(1)/finish.def --record $(1)/spares.txt \
		--lef $(LEFS) $(if $(7),--taken $(7)) | tee $(1)/reports/spares_routed.rpt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed spare_report$(3)";)
endef

signoff: views eco1-views eco1-checks four-lanes-views four-lanes-checks eco2-views eco2-checks eco3-views eco3-checks
	@failed=""; \
	signoff run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		|| failed="$$failed signoff"; \
	$(call own_checks,$(BUILD),.,,$(BUILD)/floorplan.def,$(SETTINGS)) \
	$(MAKE) --no-print-directory eco-forced || failed="$$failed eco_forced"; \
	signoff run signoff/$(DESIGN_TOP)_eco1.toml -D release=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)_eco1 $(SIGNOFF_ARGS) \
		|| failed="$$failed signoff_eco1"; \
	$(call own_checks,$(ECO1_FLOW),$(ECO1)/src,_eco1,$(BUILD)/floorplan.def,$(SETTINGS)) \
	signoff run signoff/$(FL_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)_four_lanes $(FL_SIGNOFF_ARGS) \
		|| failed="$$failed signoff_four_lanes"; \
	$(call own_checks,$(FL_FLOW),$(FL)/src,_four_lanes,$(FL_FLOW)/floorplan.def,$(FL_SETTINGS),$(FL_SPARE_PITCH)) \
	signoff run signoff/$(ECO2_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)_eco2 $(ECO2_SIGNOFF_ARGS) \
		|| failed="$$failed signoff_eco2"; \
	$(ECO2_OWN_CHECKS) \
	$(ECO3_SIGNOFF) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; else echo "signoff: all passed"; fi

# ECO 3 alone: its sign-off and own checks on the databases that it builds on
.PHONY: signoff-eco3
signoff-eco3: eco3-views eco3-checks
	@failed=""; \
	$(ECO3_SIGNOFF) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; else echo "signoff: all passed"; fi

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# ECO 1 (release 1.1): the patched sources in a copy, which the ECO's bench, synthesis and sign-off read
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCE_DIRS := rtl model tb tests tools scripts design.json

.PHONY: eco1-src eco1-bench eco1-model

eco1-src: $(ECO1)/src.done

$(ECO1)/inputs/src: FORCE
	$(call stamp,find $(ECO1_SOURCE_DIRS) -type f | LC_ALL=C sort | xargs md5sum; md5sum $(ECO1_PATCHES) scripts/eco_source.sh)

$(ECO1)/src.done: $(ECO1)/inputs/src
	bash scripts/eco_source.sh $(ECO1) $(ECO1_PATCHES)
	touch $@

# reference synthesis of the patched rtl, the netlist that the ECO copies its new logic from
ECO1_RTL_FILES = $(addprefix $(ECO1)/src/,$(RTL_FILES))

$(ECO1)/inputs/synth: $(ECO1)/src.done FORCE
	$(call stamp,md5sum $(ECO1_RTL_FILES) $(FUNC_SDC) tools/synth.tcl; echo '$(SLOW_LIBS) $(DONT_USE) $(LANES) $(SYNTH_MARGIN_PS)')

$(ECO1)/synth/synth.v: $(ECO1)/inputs/synth
	@mkdir -p $(ECO1)/synth
	export RTL_FILES='$(ECO1_RTL_FILES)' && $(call synth_run,$(ECO1)/synth)

# the change on the frozen final database: the patch from the reference netlist, then the ECO stage,
# the post-route timing repair and the finish stage on the ECO's own database
ECO1_OUTPUTS := ahb_hrdata[7]

$(ECO1)/inputs/patch: FORCE | $(ECO1)/synth/synth.v $(BUILD)/finish.odb
	$(call stamp,md5sum $(ECO1)/synth/synth.v $(BUILD)/finish.v $(BUILD)/finish.def scripts/eco_patch.py; echo '$(ECO1_OUTPUTS)')

$(ECO1)/patch.txt: $(ECO1)/inputs/patch
	$(PYTHON) scripts/eco_patch.py --new $(ECO1)/synth/synth.v --frozen $(BUILD)/finish.v --def $(BUILD)/finish.def \
		--lef $(CELL_LEFS) $(MACRO_LEF) $(foreach port,$(ECO1_OUTPUTS),--output '$(port)') --prefix eco1_ \
		--patch $@ --summary $(ECO1)/patch_summary.txt

$(ECO1_FLOW)/inputs/route: FORCE | $(ECO1)/patch.txt
	$(call stamp,md5sum $(ECO1)/patch.txt $(BUILD)/finish.def flow/eco1.tcl $(flow_common) $(FUNC_SDC); \
		$(call stage_settings,platform|scan|route))

$(ECO1_FLOW)/route.odb: $(ECO1_FLOW)/inputs/route
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	cp $(BUILD)/slice_sites.txt $(ECO1_FLOW)/
	export BUILD=$(ECO1_FLOW) ECO_START=$(BUILD)/finish.odb ECO_PATCH=$(ECO1)/patch.txt && \
		$(call pnr_run,flow/eco1.tcl,$(ECO1_FLOW)/logs/eco1.log)

$(ECO1_FLOW)/inputs/eco: FORCE | $(ECO1_FLOW)/route.odb
	$(call stamp,md5sum $(ECO1_FLOW)/route.def flow/eco.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		echo '$(FAST_LIBS)'; $(call stage_settings,platform|clock_tree|route|eco))

$(ECO1_FLOW)/eco.odb: $(ECO1_FLOW)/inputs/eco
	export BUILD=$(ECO1_FLOW) && $(call pnr_run,flow/eco.tcl,$(ECO1_FLOW)/logs/eco.log)
	@touch $@

$(ECO1_FLOW)/inputs/finish: FORCE | $(ECO1_FLOW)/eco.odb
	$(call stamp,md5sum $(ECO1_FLOW)/eco.def flow/finish.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		echo '$(FAST_LIBS)'; $(call stage_settings,platform|finish|report))

$(ECO1_FLOW)/finish.odb: $(ECO1_FLOW)/inputs/finish
	export BUILD=$(ECO1_FLOW) && $(call pnr_run,flow/finish.tcl,$(ECO1_FLOW)/logs/finish.log)

$(addprefix $(ECO1_FLOW)/finish.,def v spef lef) $(ECO1_FLOW)/finish_func.sdc $(ECO1_FLOW)/finish_shift.sdc: $(ECO1_FLOW)/finish.odb ;

$(eval $(call flow_outputs,$(ECO1_FLOW),signoff/$(DESIGN_TOP)_eco1.toml,$(DESIGN_TOP)))

.PHONY: eco1-route eco1-finish eco1-views
eco1-route: $(ECO1_FLOW)/route.odb
eco1-finish: $(ECO1_FLOW)/finish.odb
eco1-views: $(call view_files,$(ECO1_FLOW),$(DESIGN_TOP)) $(ECO1_FLOW)/$(DESIGN_TOP).gds $(ECO1_FLOW)/views/report.txt

# the ECO's cells over the final layout
$(ECO1_FLOW)/eco_cells.png: $(ECO1_FLOW)/finish.def $(BUILD)/finish.def scripts/eco_map.py
	$(PYTHON) scripts/eco_map.py --start $(BUILD)/finish.def --final $(ECO1_FLOW)/finish.def --lef $(LEFS) --out $@

.PHONY: eco1-checks
eco1-checks: eco1-cases-check $(ECO1_FLOW)/eco_cells.png

# the patched cases agree with the patched generator
.PHONY: eco1-cases-check
eco1-cases-check: $(ECO1)/src.done
	cd $(ECO1)/src && $(PYTHON) model/gen_cases.py --lanes $(LANES) --check

eco1-model: $(ECO1)/src.done
	cd $(ECO1)/src && $(PYTHON) -m pytest -q model/test_model.py

eco1-bench: $(ECO1)/src.done
	bash $(ECO1)/src/tb/run.sh

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

# The four-lane derivative: release 1.1's function at LANES = 4, on its own outline, in build/four_lanes.
# Its sources are a copy with ECO 1's patches and four_lanes/ patches applied; its flow is this Makefile's,
# run with the derivative's build folder, sources, lane count, settings and view name.
FL := build/four_lanes
FL_FLOW := $(FL)/flow
FL_NAME := $(DESIGN_TOP)_four_lanes
FL_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard four_lanes/*.patch))
FL_RTL_FILES = $(addprefix $(FL)/src/,$(RTL_FILES))
FL_SETTINGS := flow/settings.tcl flow/four_lanes.tcl
FL_SPARE_PITCH := $(lastword $(shell grep -hE '^set spares\(pitch\)' $(FL_SETTINGS)))
FL_MAKE = $(MAKE) --no-print-directory BUILD=$(FL_FLOW) LANES=4 RTL_FILES='$(FL_RTL_FILES)' \
	FLOW_SETTINGS='$(FL_SETTINGS)' SIGNOFF_CONFIG=signoff/$(FL_NAME).toml VIEW_NAME=$(FL_NAME) \
	EARLY_OUT=build/signoff/early_four_lanes

.PHONY: four-lanes-src four-lanes-model four-lanes-cases-check four-lanes-cases-patch four-lanes-bench \
	signoff-function-four-lanes

four-lanes-src: $(FL)/src.done

$(FL)/inputs/src: FORCE
	$(call stamp,find $(ECO1_SOURCE_DIRS) -type f | LC_ALL=C sort | xargs md5sum; md5sum $(FL_PATCHES) scripts/eco_source.sh)

$(FL)/src.done: $(FL)/inputs/src
	bash scripts/eco_source.sh $(FL) $(FL_PATCHES)
	touch $@

# the case data at four lanes: written by the patched generator into a copy without four_lanes/cases.patch,
# kept as that patch (generated; make four-lanes-cases-patch), and checked against the generator
four-lanes-cases-patch:
	rm -rf $(FL)/cases && bash scripts/eco_source.sh $(FL)/cases $(filter-out four_lanes/cases.patch,$(FL_PATCHES))
	cp -r $(FL)/cases/src/tests/cases $(FL)/cases/a
	cd $(FL)/cases/src && $(PYTHON) model/gen_cases.py --lanes 4 --quiet
	cd $(FL)/cases && { diff -ruN a src/tests/cases > raw.diff; [ $$? = 1 ]; }
	{ echo "generated by make four-lanes-cases-patch: model/gen_cases.py --lanes 4 on the patched sources"; \
		sed -e 's#^--- a/\([^\t]*\).*#--- a/tests/cases/\1#' -e 's#^+++ src/tests/cases/\([^\t]*\).*#+++ b/tests/cases/\1#' \
			-e 's#^diff -ruN a/\(\S*\) src/tests/cases/\S*#diff -ruN a/tests/cases/\1 b/tests/cases/\1#' $(FL)/cases/raw.diff; \
		} > four_lanes/cases.patch
	@grep -c '^+++ ' four_lanes/cases.patch

four-lanes-cases-check: $(FL)/src.done
	cd $(FL)/src && $(PYTHON) model/gen_cases.py --lanes 4 --check

four-lanes-model: $(FL)/src.done
	cd $(FL)/src && $(PYTHON) -m pytest -q model/test_model.py

four-lanes-bench: $(FL)/src.done
	bash $(FL)/src/tb/run.sh

signoff-function-four-lanes: $(FL)/src.done
	signoff run signoff/$(FL_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff/function_four_lanes -j $(THREADS)

# the derivative's cases, its layout pictures, and its own checks on the finished database, as make signoff runs them
.PHONY: four-lanes-checks four-lanes-own-checks
four-lanes-checks: four-lanes-cases-check four-lanes-routed-picture four-lanes-register-slack four-lanes-spare-map

four-lanes-own-checks: four-lanes-views
	@failed=""; \
	$(call own_checks,$(FL_FLOW),$(FL)/src,_four_lanes,$(FL_FLOW)/floorplan.def,$(FL_SETTINGS),$(FL_SPARE_PITCH)) \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; else echo "own checks: all passed"; fi

# the derivative's flow: make four-lanes-synth, four-lanes-place, four-lanes-views and so on
four-lanes-%: $(FL)/src.done
	$(FL_MAKE) $*

# the derivative's lock, design and bench checks for CI, without the coverage and mutants of signoff-function-four-lanes
.PHONY: signoff-function-four-lanes-ci
signoff-function-four-lanes-ci: $(FL)/src.done
	signoff run signoff/$(FL_NAME).toml --only lock,design,bench --out build/signoff/function_four_lanes_ci -j $(THREADS)

# ECO 2 (release 2.2): CHILD_HELD and INFO.REVISION, in metal only on release 2.1's final database.
# Its patches stand in eco/eco2/, outside ECO 1's wildcard, and go on after the derivative's.
ECO2 := build/eco2
ECO2_FLOW := $(ECO2)/flow
ECO2_NAME := $(DESIGN_TOP)_four_lanes_eco2
ECO2_PATCHES := $(FL_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL_FILES = $(addprefix $(ECO2)/src/,$(RTL_FILES))

.PHONY: eco2-src eco2-model eco2-cases-check eco2-bench signoff-function-eco2 signoff-function-eco2-ci

eco2-src: $(ECO2)/src.done

$(ECO2)/inputs/src: FORCE
	$(call stamp,find $(ECO1_SOURCE_DIRS) -type f | LC_ALL=C sort | xargs md5sum; md5sum $(ECO2_PATCHES) scripts/eco_source.sh)

$(ECO2)/src.done: $(ECO2)/inputs/src
	bash scripts/eco_source.sh $(ECO2) $(ECO2_PATCHES)
	touch $@

eco2-cases-check: $(ECO2)/src.done
	cd $(ECO2)/src && $(PYTHON) model/gen_cases.py --lanes 4 --check

eco2-model: $(ECO2)/src.done
	cd $(ECO2)/src && $(PYTHON) -m pytest -q model/test_model.py

eco2-bench: $(ECO2)/src.done
	bash $(ECO2)/src/tb/run.sh

signoff-function-eco2: $(ECO2)/src.done
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff/function_eco2 -j $(THREADS)

signoff-function-eco2-ci: $(ECO2)/src.done
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench --out build/signoff/function_eco2_ci -j $(THREADS)

# reference synthesis of the patched rtl at four lanes, the netlist that the ECO's sign-off compares with
$(ECO2)/synth/synth.v: $(ECO2)/src.done FORCE
	$(FL_MAKE) --no-print-directory BUILD=$(ECO2)/reference RTL_FILES='$(ECO2_RTL_FILES)' synth
	@mkdir -p $(ECO2)/synth
	@cmp -s $(ECO2)/reference/synth/synth.v $@ || cp $(ECO2)/reference/synth/synth.v $@

# the change: its terms found on nets of release 2.1's final netlist, and mapped onto the spare kinds alone
ECO2_START := $(FL_FLOW)
ECO2_MAP := $(ECO2)/map
SPARE_MASTERS = $(shell awk '!/^\#/ { print $$2 }' $(ECO2_START)/spares.txt | sort -u)

# release 2.1's final database comes from the derivative's flow; inside that flow's own make, where
# BUILD is its folder, the stage rules make these files
ifneq ($(BUILD),$(FL_FLOW))
$(ECO2_START)/finish.odb $(ECO2_START)/spares.txt:
	$(MAKE) --no-print-directory four-lanes-finish
endif

$(ECO2_MAP)/inputs: FORCE | $(ECO2_START)/finish.odb
	$(call stamp,md5sum $(ECO2_START)/finish.v $(ECO2_START)/finish.def $(ECO2_START)/spares.txt scripts/eco2_terms.py \
		scripts/eco_patch.py)

# the change and its terms are committed in eco/eco2 (generated; make eco2-change), and make signoff checks
# them against the generator on release 2.1's final netlist
ECO2_CHANGE := eco/eco2/change.sv eco/eco2/boundary.txt

$(ECO2_MAP)/generated/change.sv $(ECO2_MAP)/generated/boundary.txt &: $(ECO2_MAP)/inputs
	@mkdir -p $(ECO2_MAP)/generated
	$(PYTHON) scripts/eco2_terms.py --netlist $(ECO2_START)/finish.v --def $(ECO2_START)/finish.def \
		--lib $(SLOW_LIBS) --boundary $(ECO2_MAP)/generated/boundary.txt --change $(ECO2_MAP)/generated/change.sv

.PHONY: eco2-change eco2-change-check eco2-map-ci
eco2-change: $(ECO2_MAP)/generated/change.sv
	cp $(ECO2_MAP)/generated/change.sv $(ECO2_MAP)/generated/boundary.txt eco/eco2/

eco2-change-check: $(ECO2_MAP)/generated/change.sv
	@for file in change.sv boundary.txt; do cmp $(ECO2_MAP)/generated/$$file eco/eco2/$$file || exit 1; done
	@echo "eco/eco2 holds the change that the generator finds on release 2.1's final netlist"

$(ECO2_MAP)/mapped.v: eco/eco2/change.sv tools/tools.mk | $(ECO2_START)/spares.txt
	@mkdir -p $(ECO2_MAP)
	$(call spare_map_run,$(ECO2_MAP),eco/eco2/change.sv,$(SPARE_MASTERS),eco2_change)
	$(PYTHON) scripts/eco2_map.py --mapped $@ --record $(ECO2_START)/spares.txt --kinds-only

# CI maps the committed change onto the spare kinds of the placed derivative
eco2-map-ci: $(ECO2_MAP)/mapped.v

# each mapped cell on a free spare, by the rule of scripts/eco2_map.py
$(ECO2_MAP)/patch.txt $(ECO2_MAP)/taken.txt &: $(ECO2_MAP)/mapped.v eco/eco2/boundary.txt scripts/eco2_map.py \
		| $(ECO2_START)/finish.odb
	$(PYTHON) scripts/eco2_map.py --mapped $(ECO2_MAP)/mapped.v --boundary eco/eco2/boundary.txt \
		--record $(ECO2_START)/spares.txt --netlist $(ECO2_START)/finish.v --def $(ECO2_START)/finish.def \
		--lef $(CELL_LEFS) $(MACRO_LEF) --patch $(ECO2_MAP)/patch.txt --taken $(ECO2_MAP)/taken.txt \
		| tee $(ECO2_MAP)/choice.txt

# the ECO stage: spares connected and new paths timed on the frozen database, the changed nets routed
# with every other net held, the wires spliced into the frozen DEF, then finish, GDS and views
ECO2_SETTINGS := $(FL_SETTINGS) flow/four_lanes_eco2.tcl
ECO2_ENV = BUILD=$(ECO2_FLOW) FLOW_SETTINGS='$(ECO2_SETTINGS)' ECO_NAME=eco2 ECO_BOUNDARY=eco/eco2/boundary.txt
eco2_settings = grep -hE '^set ($(1))\(' $(ECO2_SETTINGS)

$(ECO2_FLOW)/inputs/eco: FORCE | $(ECO2_MAP)/patch.txt
	$(call stamp,md5sum $(ECO2_MAP)/patch.txt $(ECO2_MAP)/taken.txt $(ECO2_START)/finish.def eco/eco2/boundary.txt \
		flow/eco2.tcl flow/eco2_route.tcl \
		flow/eco2_load.tcl scripts/eco2_route_def.py $(flow_corners) $(ECO2_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC))

$(ECO2_FLOW)/eco.odb: $(ECO2_FLOW)/inputs/eco
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	cp $(ECO2_START)/slice_sites.txt $(ECO2_START)/spares.txt $(ECO2_MAP)/taken.txt $(ECO2_FLOW)/
	# the chains are release 2.1's, and the scan shift check holds the ECO's netlist to their report
	cp $(ECO2_START)/reports/scan_chains.rpt $(ECO2_FLOW)/reports/
	export $(ECO2_ENV) ECO_START=$(ECO2_START)/finish.odb ECO_PATCH=$(ECO2_MAP)/patch.txt && \
		$(call pnr_run,flow/eco2.tcl,$(ECO2_FLOW)/logs/eco2.log)
	$(PYTHON) scripts/eco2_route_def.py hold --def $(ECO2_FLOW)/eco2_connected.def --nets $(ECO2_FLOW)/eco2_nets.txt \
		--tech-lef $(TECH_LEF) --out $(ECO2_FLOW)/eco2_route_in.def
	export $(ECO2_ENV) ECO_ROUTE_DEF=$(ECO2_FLOW)/eco2_route_in.def && \
		$(call pnr_run,flow/eco2_route.tcl,$(ECO2_FLOW)/logs/eco2_route.log)
	$(PYTHON) scripts/eco2_route_def.py splice --def $(ECO2_FLOW)/eco2_connected.def \
		--routed $(ECO2_FLOW)/eco2_routed_nets.def --nets $(ECO2_FLOW)/eco2_nets.txt --out $(ECO2_FLOW)/eco2_spliced.def
	export $(ECO2_ENV) ECO_DEF=$(ECO2_FLOW)/eco2_spliced.def ECO_TAKEN=$(ECO2_FLOW)/taken.txt && \
		$(call pnr_run,flow/eco2_load.tcl,$(ECO2_FLOW)/logs/eco2_load.log)
	rm -f $(ECO2_FLOW)/eco2_route_in.def

$(ECO2_FLOW)/inputs/finish: FORCE | $(ECO2_FLOW)/eco.odb
	$(call stamp,md5sum $(ECO2_FLOW)/eco.def flow/finish.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		$(call eco2_settings,platform|finish|report))

$(ECO2_FLOW)/finish.odb: $(ECO2_FLOW)/inputs/finish
	export $(ECO2_ENV) && $(call pnr_run,flow/finish.tcl,$(ECO2_FLOW)/logs/finish.log)

$(addprefix $(ECO2_FLOW)/finish.,def v spef lef) $(ECO2_FLOW)/finish_func.sdc $(ECO2_FLOW)/finish_shift.sdc: $(ECO2_FLOW)/finish.odb ;

$(eval $(call flow_outputs,$(ECO2_FLOW),signoff/$(ECO2_NAME).toml,$(ECO2_NAME)))

.PHONY: eco2-map eco2-route eco2-finish eco2-views
eco2-map: $(ECO2_MAP)/patch.txt
eco2-route: $(ECO2_FLOW)/eco.odb
eco2-finish: $(ECO2_FLOW)/finish.odb
eco2-views: $(call view_files,$(ECO2_FLOW),$(ECO2_NAME)) $(ECO2_FLOW)/$(ECO2_NAME).gds $(ECO2_FLOW)/views/report.txt

# the new paths' slacks on the routed database
$(ECO2_FLOW)/reports/eco2_new_paths_routed.rpt: $(ECO2_FLOW)/finish.odb flow/eco2_paths.tcl $(flow_corners)
	export $(ECO2_ENV) ECO_TAKEN=$(ECO2_FLOW)/taken.txt && $(call pnr_run,flow/eco2_paths.tcl,$(ECO2_FLOW)/logs/eco2_paths.log)

# the taken spares and the changed nets' wires over the layout
$(ECO2_FLOW)/eco2_spares.png: $(ECO2_FLOW)/finish.def scripts/eco2_picture.py
	$(PYTHON) scripts/eco2_picture.py --def $< --record $(ECO2_FLOW)/spares.txt --taken $(ECO2_FLOW)/taken.txt \
		--nets $(ECO2_FLOW)/eco2_nets.txt --lef $(LEFS) --out $@

# the spare report must refuse a taken flop on the wrong clock: the record says that the core_clk flag
# took a fab_clk spare flop
.PHONY: eco2-checks eco2-own-checks eco2-spare-report-bad
eco2-spare-report-bad: $(ECO2_FLOW)/finish.odb
	awk '$$3 ~ /^child_held/ { $$4 = "fab_clk" } { print }' $(ECO2_FLOW)/taken.txt > $(ECO2_FLOW)/taken_wrong_clock.txt
	@! $(PYTHON) scripts/spare_report.py --def $(ECO2_FLOW)/finish.def --record $(ECO2_FLOW)/spares.txt --lef $(LEFS) \
		--taken $(ECO2_FLOW)/taken_wrong_clock.txt > $(ECO2_FLOW)/reports/spares_wrong_clock.rpt \
		|| { echo "spare_report passed a taken flop on the wrong clock"; exit 1; }
	@grep 'FAIL taken flop' $(ECO2_FLOW)/reports/spares_wrong_clock.rpt
	@echo "spare_report refused the taken flop on the wrong clock"

eco2-checks: eco2-cases-check eco2-change-check $(ECO2_FLOW)/eco2_spares.png eco2-spare-report-bad \
	$(ECO2_FLOW)/reports/eco2_new_paths_routed.rpt $(ECO2)/synth/synth.v

ECO2_OWN_CHECKS = $(call own_checks,$(ECO2_FLOW),$(ECO2)/src,_eco2,$(FL_FLOW)/floorplan.def,$(ECO2_SETTINGS),$(FL_SPARE_PITCH),$(ECO2_FLOW)/taken.txt,$(FL_FLOW)/reports/finish_summary.rpt)

eco2-own-checks: eco2-views
	@failed=""; \
	$(ECO2_OWN_CHECKS) \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; else echo "own checks: all passed"; fi

# ECO 3 (release 2.3): three mends of release 2.2's logic (the group queue's admission, the refusals that count
# toward STALL_ERROR, and the ENABLE edge at a core reset's release), in metal only on release 2.2's final
# database. Its patches stand in eco/eco3/ and go on after ECO 2's.
ECO3 := build/eco3
ECO3_FLOW := $(ECO3)/flow
ECO3_NAME := $(DESIGN_TOP)_four_lanes_eco3
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL_FILES = $(addprefix $(ECO3)/src/,$(RTL_FILES))

.PHONY: eco3-src eco3-model eco3-cases-check eco3-bench signoff-function-eco3 signoff-function-eco3-ci

eco3-src: $(ECO3)/src.done

$(ECO3)/inputs/src: FORCE
	$(call stamp,find $(ECO1_SOURCE_DIRS) -type f | LC_ALL=C sort | xargs md5sum; md5sum $(ECO3_PATCHES) scripts/eco_source.sh)

$(ECO3)/src.done: $(ECO3)/inputs/src
	bash scripts/eco_source.sh $(ECO3) $(ECO3_PATCHES)
	touch $@

eco3-cases-check: $(ECO3)/src.done
	cd $(ECO3)/src && $(PYTHON) model/gen_cases.py --lanes 4 --check

eco3-model: $(ECO3)/src.done
	cd $(ECO3)/src && $(PYTHON) -m pytest -q model/test_model.py

eco3-bench: $(ECO3)/src.done
	bash $(ECO3)/src/tb/run.sh

signoff-function-eco3: $(ECO3)/src.done
	signoff run signoff/$(ECO3_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff/function_eco3 -j $(THREADS)

# the same checks in CI, where the open ECO is the one configuration whose sources a landing can change
signoff-function-eco3-ci: $(ECO3)/src.done
	signoff run signoff/$(ECO3_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff/function_eco3_ci -j $(THREADS)

$(ECO3)/synth/synth.v: $(ECO3)/src.done FORCE
	$(FL_MAKE) --no-print-directory BUILD=$(ECO3)/reference RTL_FILES='$(ECO3_RTL_FILES)' synth
	@mkdir -p $(ECO3)/synth
	@cmp -s $(ECO3)/reference/synth/synth.v $@ || cp $(ECO3)/reference/synth/synth.v $@

# the change: its terms and the register inputs that it takes over, found on release 2.2's final netlist,
# and mapped onto the spare kinds alone
ECO3_START := $(ECO2_FLOW)
ECO3_MAP := $(ECO3)/map

$(ECO3_MAP)/inputs: FORCE | $(ECO3_START)/finish.odb
	$(call stamp,md5sum $(ECO3_START)/finish.v $(ECO3_START)/finish.def scripts/eco3_terms.py scripts/eco2_terms.py \
		$(SLOW_LIBS))

# the change and its terms are committed in eco/eco3 (generated; make eco3-change), and make signoff checks
# that the generator still finds them
$(ECO3_MAP)/generated/change.sv $(ECO3_MAP)/generated/boundary.txt &: $(ECO3_MAP)/inputs
	@mkdir -p $(ECO3_MAP)/generated
	$(PYTHON) scripts/eco3_terms.py --netlist $(ECO3_START)/finish.v --def $(ECO3_START)/finish.def \
		--lib $(SLOW_LIBS) --boundary $(ECO3_MAP)/generated/boundary.txt --change $(ECO3_MAP)/generated/change.sv

.PHONY: eco3-change eco3-change-check eco3-map-ci
eco3-change: $(ECO3_MAP)/generated/change.sv
	cp $(ECO3_MAP)/generated/change.sv $(ECO3_MAP)/generated/boundary.txt eco/eco3/

eco3-change-check: $(ECO3_MAP)/generated/change.sv
	@for file in change.sv boundary.txt; do cmp $(ECO3_MAP)/generated/$$file eco/eco3/$$file || exit 1; done
	@echo "eco/eco3 holds the change that the generator finds on release 2.2's final netlist"

$(ECO3_MAP)/mapped.v: eco/eco3/change.sv tools/tools.mk | $(ECO2_START)/spares.txt
	@mkdir -p $(ECO3_MAP)
	$(call spare_map_run,$(ECO3_MAP),eco/eco3/change.sv,$(SPARE_MASTERS),eco3_change)
	$(PYTHON) scripts/eco2_map.py --mapped $@ --record $(ECO2_START)/spares.txt --kinds-only

eco3-map-ci: $(ECO3_MAP)/mapped.v

# each mapped cell on a spare that neither ECO 2 nor an earlier cell took
$(ECO3_MAP)/patch.txt $(ECO3_MAP)/taken.txt &: $(ECO3_MAP)/mapped.v eco/eco3/boundary.txt scripts/eco2_map.py \
		| $(ECO3_START)/finish.odb
	$(PYTHON) scripts/eco2_map.py --mapped $(ECO3_MAP)/mapped.v --boundary eco/eco3/boundary.txt --prefix eco3_ --at-register \
		--record $(ECO3_START)/spares.txt --taken-before $(ECO3_START)/taken.txt --netlist $(ECO3_START)/finish.v \
		--def $(ECO3_START)/finish.def --lef $(CELL_LEFS) $(MACRO_LEF) --patch $(ECO3_MAP)/patch.txt \
		--taken $(ECO3_MAP)/taken.txt | tee $(ECO3_MAP)/choice.txt

# the stage reconnects, routes and splices as ECO 2's does, on release 2.2's final database
ECO3_SETTINGS := $(FL_SETTINGS) flow/four_lanes_eco3.tcl
ECO3_ENV = BUILD=$(ECO3_FLOW) FLOW_SETTINGS='$(ECO3_SETTINGS)' ECO_NAME=eco3 ECO_BOUNDARY=eco/eco3/boundary.txt
eco3_settings = grep -hE '^set ($(1))\(' $(ECO3_SETTINGS)

$(ECO3_FLOW)/inputs/eco: FORCE | $(ECO3_MAP)/patch.txt
	$(call stamp,md5sum $(ECO3_MAP)/patch.txt $(ECO3_MAP)/taken.txt $(ECO3_START)/finish.def $(ECO3_START)/taken.txt \
		eco/eco3/boundary.txt flow/eco2.tcl flow/eco2_route.tcl flow/eco2_load.tcl scripts/eco2_route_def.py \
		$(flow_corners) $(ECO3_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC))

# the flow's record of taken spares holds ECO 2's and ECO 3's, which the load and the spare report both need
$(ECO3_FLOW)/eco.odb: $(ECO3_FLOW)/inputs/eco
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports
	cp $(ECO3_START)/slice_sites.txt $(ECO3_START)/spares.txt $(ECO3_FLOW)/
	{ cat $(ECO3_START)/taken.txt; grep -v '^#' $(ECO3_MAP)/taken.txt; } > $(ECO3_FLOW)/taken.txt
	cp $(ECO3_START)/reports/scan_chains.rpt $(ECO3_FLOW)/reports/
	export $(ECO3_ENV) ECO_START=$(ECO3_START)/finish.odb ECO_PATCH=$(ECO3_MAP)/patch.txt && \
		$(call pnr_run,flow/eco2.tcl,$(ECO3_FLOW)/logs/eco3.log)
	$(PYTHON) scripts/eco2_route_def.py hold --def $(ECO3_FLOW)/eco3_connected.def --nets $(ECO3_FLOW)/eco3_nets.txt \
		--tech-lef $(TECH_LEF) --out $(ECO3_FLOW)/eco3_route_in.def
	export $(ECO3_ENV) ECO_ROUTE_DEF=$(ECO3_FLOW)/eco3_route_in.def && \
		$(call pnr_run,flow/eco2_route.tcl,$(ECO3_FLOW)/logs/eco3_route.log)
	$(PYTHON) scripts/eco2_route_def.py splice --def $(ECO3_FLOW)/eco3_connected.def \
		--routed $(ECO3_FLOW)/eco3_routed_nets.def --nets $(ECO3_FLOW)/eco3_nets.txt --out $(ECO3_FLOW)/eco3_spliced.def
	export $(ECO3_ENV) ECO_DEF=$(ECO3_FLOW)/eco3_spliced.def ECO_TAKEN=$(ECO3_FLOW)/taken.txt && \
		$(call pnr_run,flow/eco2_load.tcl,$(ECO3_FLOW)/logs/eco3_load.log)
	rm -f $(ECO3_FLOW)/eco3_route_in.def

$(ECO3_FLOW)/inputs/finish: FORCE | $(ECO3_FLOW)/eco.odb
	$(call stamp,md5sum $(ECO3_FLOW)/eco.def flow/finish.tcl $(flow_corners) $(FUNC_SDC) $(SHIFT_SDC); \
		$(call eco3_settings,platform|finish|report))

$(ECO3_FLOW)/finish.odb: $(ECO3_FLOW)/inputs/finish
	export $(ECO3_ENV) && $(call pnr_run,flow/finish.tcl,$(ECO3_FLOW)/logs/finish.log)

$(addprefix $(ECO3_FLOW)/finish.,def v spef lef) $(ECO3_FLOW)/finish_func.sdc $(ECO3_FLOW)/finish_shift.sdc: $(ECO3_FLOW)/finish.odb ;

$(eval $(call flow_outputs,$(ECO3_FLOW),signoff/$(ECO3_NAME).toml,$(ECO3_NAME)))

.PHONY: eco3-map eco3-route eco3-finish eco3-views
eco3-map: $(ECO3_MAP)/patch.txt
eco3-route: $(ECO3_FLOW)/eco.odb
eco3-finish: $(ECO3_FLOW)/finish.odb
eco3-views: $(call view_files,$(ECO3_FLOW),$(ECO3_NAME)) $(ECO3_FLOW)/$(ECO3_NAME).gds $(ECO3_FLOW)/views/report.txt

$(ECO3_FLOW)/reports/eco3_new_paths_routed.rpt: $(ECO3_FLOW)/finish.odb flow/eco2_paths.tcl $(flow_corners)
	export $(ECO3_ENV) ECO_TAKEN=$(ECO3_MAP)/taken.txt && $(call pnr_run,flow/eco2_paths.tcl,$(ECO3_FLOW)/logs/eco3_paths.log)

$(ECO3_FLOW)/eco3_spares.png: $(ECO3_FLOW)/finish.def scripts/eco2_picture.py
	$(PYTHON) scripts/eco2_picture.py --def $< --record $(ECO3_FLOW)/spares.txt --taken $(ECO3_MAP)/taken.txt \
		--nets $(ECO3_FLOW)/eco3_nets.txt --lef $(LEFS) --out $@

.PHONY: eco3-checks eco3-own-checks
eco3-checks: eco3-cases-check eco3-change-check $(ECO3_FLOW)/eco3_spares.png \
	$(ECO3_FLOW)/reports/eco3_new_paths_routed.rpt $(ECO3)/synth/synth.v

ECO3_SIGNOFF = signoff run signoff/$(ECO3_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)_eco3 $(ECO3_SIGNOFF_ARGS) \
		|| failed="$$failed signoff_eco3"; \
	$(ECO3_OWN_CHECKS)

ECO3_OWN_CHECKS = $(call own_checks,$(ECO3_FLOW),$(ECO3)/src,_eco3,$(FL_FLOW)/floorplan.def,$(ECO3_SETTINGS),$(FL_SPARE_PITCH),$(ECO3_FLOW)/taken.txt,$(FL_FLOW)/reports/finish_summary.rpt)

eco3-own-checks: eco3-views
	@failed=""; \
	$(ECO3_OWN_CHECKS) \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; else echo "own checks: all passed"; fi

# Releases 1.0 to 2.2 are frozen: the sources of their benches, checked in CI against the list of release 2.2
# (generated; make released-sources), so that a landing can change only the open ECO's patches
RELEASED_SOURCES = $(shell git ls-files rtl tb model tests/cases design.json 'eco/*.patch' four_lanes eco/eco2)

.PHONY: released-sources check-released check-released-bad
released-sources:
	{ echo "# generated by make released-sources: the bench sources of releases 1.0 to 2.2 as tagged v2.2"; \
		md5sum $(RELEASED_SOURCES); } > signoff/released_sources.md5

check-released:
	@grep -v '^#' signoff/released_sources.md5 | md5sum --quiet --strict -c -
	@echo "the sources of releases 1.0 to 2.2 are as released"

# the check must refuse a copy in which one released file has changed
check-released-bad:
	rm -rf $(BUILD)/released_bad && mkdir -p $(BUILD)/released_bad
	grep -v '^#' signoff/released_sources.md5 | awk '{ print $$2 }' | xargs cp --parents -t $(BUILD)/released_bad
	echo '// changed' >> $(BUILD)/released_bad/eco/eco2/rtl.patch
	@! (cd $(BUILD)/released_bad && grep -v '^#' $(CURDIR)/signoff/released_sources.md5 | md5sum --quiet --strict -c - \
		> check.log 2>&1) || { echo "the released-sources check passed a changed copy"; exit 1; }
	@grep 'eco/eco2/rtl.patch: FAILED' $(BUILD)/released_bad/check.log
