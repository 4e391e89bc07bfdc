SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := build/smu_slice
FLOW := flow/smu_slice
OPENROAD := openroad -no_init -exit -threads 8
export DESIGN := smu_slice
export QT_QPA_PLATFORM := offscreen

synth_setup := flow/platform.tcl $(FLOW)/config.tcl
platform := $(synth_setup) flow/openroad.tcl
slice_rtl := rtl/smu_pkg.sv rtl/smu_clock_gate.sv rtl/smu_bank.sv $(sort $(wildcard rtl/smu_slice*.sv))
func_sdc := constraints/smu_slice.sdc constraints/smu_slice_func.sdc $(FLOW)/free_scan_enable.tcl
all_sdc := $(func_sdc) constraints/smu_slice_shift.sdc

# stage NAME, INPUTS, OUTPUT, COMMAND: the stage runs again only when the
# content of its inputs changes or its output is missing
define stage
	@mkdir -p $(BUILD)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1).stamp 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  if ! $(4) > $(BUILD)/$(1).log 2>&1; then \
	    tail -20 $(BUILD)/$(1).log; echo "$(1): failed, see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $(BUILD)/$(1).stamp; \
	fi
endef

.PHONY: synth floorplan pins pdn scan place repair report slice ci-place check-floorplan top-synth

synth:
	$(call stage,synth,flow/synth.tcl flow/clock_gate_map.v $(synth_setup) $(slice_rtl),$(BUILD)/synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v $(platform) $(FLOW)/floorplan.tcl $(FLOW)/banks.tcl,$(BUILD)/floorplan.odb,$(OPENROAD) $(FLOW)/floorplan.tcl)

pins: floorplan
	$(call stage,pins,$(BUILD)/floorplan.odb $(platform) $(FLOW)/pins.tcl,$(BUILD)/pins.odb,$(OPENROAD) $(FLOW)/pins.tcl)

pdn: pins
	$(call stage,pdn,$(BUILD)/pins.odb $(platform) $(FLOW)/pdn.tcl,$(BUILD)/pdn.odb,$(OPENROAD) $(FLOW)/pdn.tcl)

scan: pdn
	$(call stage,scan,$(BUILD)/pdn.odb $(platform) flow/scan_swap.tcl $(FLOW)/scan.tcl,$(BUILD)/scan.odb,$(OPENROAD) $(FLOW)/scan.tcl)

place: scan
	$(call stage,place,$(BUILD)/scan.odb $(platform) flow/scan_stitch.tcl $(FLOW)/place.tcl $(func_sdc),$(BUILD)/place.odb,$(OPENROAD) $(FLOW)/place.tcl)

repair: place
	$(call stage,repair,$(BUILD)/place.odb $(platform) $(FLOW)/repair.tcl $(func_sdc),$(BUILD)/repair.odb,$(OPENROAD) $(FLOW)/repair.tcl)

report: repair
	$(call stage,report,$(BUILD)/repair.odb $(platform) flow/report.tcl $(FLOW)/report.tcl $(func_sdc),$(BUILD)/reports/repair.png,$(OPENROAD) $(FLOW)/report.tcl)

slice: report

.PHONY: cts grt drt eco fill final
cts: repair
	$(call stage,cts,$(BUILD)/repair.odb $(platform) flow/summary.tcl flow/clock_tree.tcl $(FLOW)/cts.tcl $(func_sdc),$(BUILD)/cts.odb,$(OPENROAD) $(FLOW)/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD)/cts.odb $(platform) flow/summary.tcl $(FLOW)/grt.tcl $(func_sdc),$(BUILD)/grt.odb,$(OPENROAD) $(FLOW)/grt.tcl)

drt: grt
	$(call stage,drt,$(BUILD)/grt.odb $(platform) flow/summary.tcl flow/outputs.tcl $(FLOW)/drt.tcl $(func_sdc),$(BUILD)/drt.odb,$(OPENROAD) $(FLOW)/drt.tcl)

eco: drt
	$(call stage,eco,$(BUILD)/drt.odb $(BUILD)/drt.spef $(platform) flow/summary.tcl flow/outputs.tcl $(FLOW)/eco.tcl $(func_sdc),$(BUILD)/eco.odb,$(OPENROAD) $(FLOW)/eco.tcl)

fill: eco
	$(call stage,fill,$(BUILD)/eco.odb $(platform) $(FLOW)/fill.tcl,$(BUILD)/fill.odb,$(OPENROAD) $(FLOW)/fill.tcl)

# the GDS: the DEF's wiring merged with the cells' layouts by the platform's
# layer map; the bank has no layout and stays an empty cell
platform_dir := $(FLOW_HOME)/platforms/asap7
layout_lefs := $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(platform_dir)/lef/fakeregfile_128x64.lef
cell_layouts := $(foreach vt,L R SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_merge := $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(platform_dir)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
    --lef-files $(layout_lefs) --reference-dir $(BUILD) \
  && GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=$(DESIGN) \
    -rd in_def=$(BUILD)/final.def -rd in_files="$(cell_layouts)" -rd seal_file= \
    -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py

final: fill
	$(call stage,final,$(BUILD)/fill.odb $(platform) flow/summary.tcl flow/outputs.tcl $(FLOW)/final.tcl $(func_sdc),$(BUILD)/final.gds,{ $(OPENROAD) $(FLOW)/final.tcl && $(gds_merge); })

# timing views, abstract and netlist for the top, one corner a session;
# early views from the placed slice: make slice-views VIEW_STAGE=repair
VIEW_STAGE ?= final
view_sources_repair := $(BUILD)/repair.odb
view_sources_final := $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final.gds
view_corners := VIEW_STAGE=$(VIEW_STAGE) CORNER=SS $(OPENROAD) $(FLOW)/views.tcl \
  && VIEW_STAGE=$(VIEW_STAGE) CORNER=FF $(OPENROAD) $(FLOW)/views.tcl \
  && VIEW_STAGE=$(VIEW_STAGE) CORNER=TT $(OPENROAD) $(FLOW)/views.tcl

.PHONY: slice-views
slice-views: $(VIEW_STAGE)
	$(call stage,views,$(view_sources_$(VIEW_STAGE)) $(platform) flow/outputs.tcl $(FLOW)/views.tcl $(func_sdc),$(BUILD)/views/smu_slice_tt.lib,{ $(view_corners); })

# the slice through global placement, held to its constraints in both
# modes, its bank placement and its supply connections
ci-place: place
	@for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) scripts/check_place.tcl > $(BUILD)/check_place_$$mode.log 2>&1 \
	    || { grep -A20 FAIL $(BUILD)/check_place_$$mode.log | head -40; exit 1; }; \
	  tail -1 $(BUILD)/check_place_$$mode.log; \
	done

check-floorplan: repair
	@$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(BUILD)/check_floorplan.log | head -40; exit 1; }
	@tail -1 $(BUILD)/check_floorplan.log

# the top's own logic, the slices as black boxes
top-synth:
	@mkdir -p build/erodium_smu
	DESIGN=erodium_smu yosys -q -l build/erodium_smu/synth.log -c flow/synth.tcl > /dev/null
	@grep -E "cells$$|Chip area|sequential|DFF|ICG" build/erodium_smu/synth_stat.txt

# The own checks and the hand-off read release 1.2.1: its top in build/metal
# and its slice, release 1.2's, in build/eco. In a copy of the checkout,
# LAYOUTS=build takes the copy's own layouts and slice views.
LAYOUTS ?= build/metal
layouts_erodium_smu = $(LAYOUTS)
layouts_smu_slice = $(if $(filter build/metal,$(LAYOUTS)),build/eco,$(LAYOUTS))
SLICE_VIEWS ?= $(layouts_smu_slice)/smu_slice/views

include flow/erodium_smu/top.mk
include flow/eco.mk
include flow/metal.mk
include tests/tests.mk
include tests/flat.mk
include tests/clock.mk
include tests/ir_drop.mk
include grade_1200/grade.mk
# the grade's copy of the checkout runs this Makefile and holds no h128 folder
ifneq ($(wildcard h128/h128.mk),)
include h128/h128.mk
endif

# the test command that continuous integration runs
.PHONY: test
test:
	status=0; bash scripts/test.sh || status=1; bash h128/test.sh || status=1; exit $$status

# sign-off from a clean checkout: the three releases to GDS with their
# hand-off views, side by side, each on cores of its own at the flow's 8
# threads, then the sign-off command on each level and the project's own
# checks, releases 1.2.1 and 1.3 beside the derivative
.PHONY: signoff
signoff: metal-source
	@mkdir -p build/signoff_logs
	@status=0; \
	  taskset -c 0-4 $(MAKE) --no-print-directory handoff > build/signoff_logs/build_1.2.1.log 2>&1 & release=$$!; \
	  taskset -c 5-9 $(MAKE) --no-print-directory grade-handoff > build/signoff_logs/build_1.3.log 2>&1 & grade=$$!; \
	  taskset -c 10-14 $(MAKE) --no-print-directory h128-handoff > build/signoff_logs/build_1.4.log 2>&1 & derivative=$$!; \
	  for job in release:$$release grade:$$grade derivative:$$derivative; do \
	    wait $${job#*:} && echo "PASS build of the $${job%%:*} ($$(date -u +%H:%M))" \
	      || { status=1; echo "FAIL build of the $${job%%:*}"; tail -n 15 build/signoff_logs/build_*.log; }; \
	  done; \
	  [ $$status -eq 0 ] || exit 1; \
	  taskset -c 0-7 bash scripts/signoff.sh > build/signoff_logs/steps_1.2.1_1.3.log 2>&1 & releases=$$!; \
	  taskset -c 8-14 bash h128/signoff.sh > build/signoff_logs/steps_1.4.log 2>&1 & derivative=$$!; \
	  wait $$releases || status=1; \
	  wait $$derivative || status=1; \
	  cat build/signoff_logs/steps_1.2.1_1.3.log build/signoff_logs/steps_1.4.log; \
	  exit $$status
