TOP_BUILD := build/erodium_smu
TOP_FLOW := flow/erodium_smu
TOP_OPENROAD := DESIGN=erodium_smu openroad -no_init -exit -threads 8

top_views := $(addprefix build/smu_slice/views/,smu_slice.lef smu_slice_ss.lib smu_slice_ff.lib)
top_platform := flow/platform.tcl $(TOP_FLOW)/config.tcl flow/openroad.tcl $(TOP_FLOW)/views.tcl $(top_views)
top_func_sdc := constraints/erodium_smu.sdc constraints/erodium_smu_func.sdc
top_flow_sdc := $(top_func_sdc) $(TOP_FLOW)/free_scan_enable.tcl

.PHONY: top-floorplan top-pins top-pdn top-place top-repair top-report check-top-floorplan
.PHONY: top-scan top-cts top-grt top-drt top-eco top-fill top-final

# the stage macro keeps the top's stamps and logs in its own folder
top-floorplan top-pins top-pdn top-place top-repair top-report: BUILD := $(TOP_BUILD)
top-scan top-cts top-grt top-drt top-eco top-fill top-final: BUILD := $(TOP_BUILD)

top-floorplan: top-synth
	$(call stage,floorplan,$(TOP_BUILD)/synth.v $(top_platform) $(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.odb,$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)

top-pins: top-floorplan
	$(call stage,pins,$(TOP_BUILD)/floorplan.odb $(top_platform) $(TOP_FLOW)/pins.tcl,$(TOP_BUILD)/pins.odb,$(TOP_OPENROAD) $(TOP_FLOW)/pins.tcl)

top-pdn: top-pins
	$(call stage,pdn,$(TOP_BUILD)/pins.odb $(top_platform) $(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn.odb,$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl)

top-place: top-pdn
	$(call stage,place,$(TOP_BUILD)/pdn.odb $(top_platform) $(TOP_FLOW)/place.tcl $(top_flow_sdc),$(TOP_BUILD)/place.odb,$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)

top-repair: top-place
	$(call stage,repair,$(TOP_BUILD)/place.odb $(top_platform) $(TOP_FLOW)/repair.tcl $(top_flow_sdc),$(TOP_BUILD)/repair.odb,$(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl)

top-report: top-repair
	$(call stage,report,$(TOP_BUILD)/repair.odb $(TOP_BUILD)/power_sources.toml $(top_platform) flow/report.tcl $(TOP_FLOW)/report.tcl $(top_func_sdc),$(TOP_BUILD)/reports/place.png,$(TOP_OPENROAD) $(TOP_FLOW)/report.tcl)

# scan on the placed top, whose strips have room for the wider scan flops
top-scan: top-repair
	$(call stage,scan,$(TOP_BUILD)/repair.odb $(top_platform) flow/summary.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(TOP_FLOW)/scan.tcl $(top_flow_sdc),$(TOP_BUILD)/scan.odb,$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl)

top-cts: top-scan
	$(call stage,cts,$(TOP_BUILD)/scan.odb build/smu_slice/views/smu_slice_clock.tcl $(top_platform) flow/summary.tcl flow/clock_tree.tcl $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/ingest_delay.tcl $(top_flow_sdc),$(TOP_BUILD)/cts.odb,$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)

top-grt: top-cts
	$(call stage,grt,$(TOP_BUILD)/cts.odb $(top_platform) flow/summary.tcl $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/grt.tcl $(top_flow_sdc),$(TOP_BUILD)/grt.odb,$(TOP_OPENROAD) $(TOP_FLOW)/grt.tcl)

top-drt: top-grt
	$(call stage,drt,$(TOP_BUILD)/grt.odb $(top_platform) flow/summary.tcl flow/outputs.tcl $(TOP_FLOW)/drt.tcl $(top_flow_sdc),$(TOP_BUILD)/drt.odb,$(TOP_OPENROAD) $(TOP_FLOW)/drt.tcl)

# hold and setup mended on the extracted parasitics, and the top routed again
top-eco: top-drt
	$(call stage,eco,$(TOP_BUILD)/drt.odb $(TOP_BUILD)/drt.spef $(top_platform) flow/summary.tcl flow/outputs.tcl $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/ingest_delay.tcl $(TOP_FLOW)/eco.tcl flow/outputs.tcl $(top_flow_sdc),$(TOP_BUILD)/eco.odb,$(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)

top-fill: top-eco
	$(call stage,fill,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef $(top_platform) flow/summary.tcl $(TOP_FLOW)/fill.tcl $(top_flow_sdc),$(TOP_BUILD)/fill.odb,$(TOP_OPENROAD) $(TOP_FLOW)/fill.tcl)

# the GDS: the top's DEF merged with the cells' layouts and the routed
# slice's, whose banks stay empty cells as in the slice's own GDS
top_slice_gds := build/smu_slice/final.gds
top_gds_merge := $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(platform_dir)/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
    --lef-files $(layout_lefs) $(abspath build/smu_slice/views/smu_slice.lef) --reference-dir $(TOP_BUILD) \
  && GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=erodium_smu \
    -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(cell_layouts) $(top_slice_gds)" -rd seal_file= \
    -rd out_file=$(TOP_BUILD)/final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py

top-final: top-fill
	$(call stage,final,$(TOP_BUILD)/fill.odb $(top_slice_gds) $(top_platform) flow/summary.tcl flow/outputs.tcl $(TOP_FLOW)/final.tcl $(top_flow_sdc),$(TOP_BUILD)/final.gds,{ $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl && $(top_gds_merge); })

# the placed top held to its floorplan targets, the layouts' own in a copy
# (LAYOUTS=build) and release 1.2.1's otherwise
top_floorplan_dir = $(layouts_erodium_smu)/erodium_smu
check-top-floorplan: $(if $(filter build,$(LAYOUTS)),top-repair)
	@CHECK_ODB=$(top_floorplan_dir)/repair.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl > $(top_floorplan_dir)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(top_floorplan_dir)/check_floorplan.log | head -40; exit 1; }
	@tail -1 $(top_floorplan_dir)/check_floorplan.log

# the top's timing views and abstract, one corner a session
top_view_corners := CORNER=SS $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl \
  && CORNER=FF $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl \
  && CORNER=TT $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl

.PHONY: top-views handoff
top-views: BUILD := $(TOP_BUILD)
top-views: top-final
	$(call stage,views,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef build/smu_slice/views/smu_slice_tt.lib $(top_platform) flow/outputs.tcl $(TOP_FLOW)/handoff.tcl $(top_func_sdc),$(TOP_BUILD)/views/erodium_smu_tt.lib,{ $(top_view_corners); })

# constraints for chip integration, one level and mode a session: each
# mode's constraints with the register that its port budgets count from
# named, so that they load without the sign-off command's helper
# the layout folder and the slice views are given to each session
handoff_sdc = HANDOFF_SDC=$(1)/handoff/$(2)_$(3).sdc HANDOFF_LAYOUT=$(1) SLICE_VIEWS=$(4) MODE=$(3) DESIGN=$(2) \
  $(OPENROAD) flow/handoff_sdc.tcl
handoff_sdc_modes = mkdir -p $(1)/handoff && $(call handoff_sdc,$(1),$(2),func,$(3)) && $(call handoff_sdc,$(1),$(2),shift,$(3))
handoff_sdc_flow := flow/handoff_sdc.tcl flow/slice_views.tcl

.PHONY: handoff-sdc check-handoff-sdc
handoff-sdc: slice-views top-views
	$(call stage,handoff_sdc,build/smu_slice/final.odb build/smu_slice/final.spef $(platform) $(handoff_sdc_flow) $(all_sdc),build/smu_slice/handoff/smu_slice_shift.sdc,{ $(call handoff_sdc_modes,build/smu_slice,smu_slice,build/smu_slice/views); })
	@$(MAKE) --no-print-directory top-handoff-sdc

.PHONY: top-handoff-sdc
top-handoff-sdc: BUILD := $(TOP_BUILD)
top-handoff-sdc:
	$(call stage,handoff_sdc,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef build/smu_slice/views/smu_slice_tt.lib $(top_platform) $(handoff_sdc_flow) $(top_func_sdc) constraints/erodium_smu_shift.sdc,$(TOP_BUILD)/handoff/erodium_smu_shift.sdc,{ $(call handoff_sdc_modes,$(TOP_BUILD),erodium_smu,build/smu_slice/views); })

# release 1.2's slice, which release 1.2.1 keeps
# BUILD is set late here because eco.mk, which names the folders, comes after.
.PHONY: eco-slice-handoff-sdc metal-top-handoff-sdc
eco-slice-handoff-sdc: private BUILD = $(ECO_SLICE)
eco-slice-handoff-sdc: eco-slice
	$(call stage,handoff_sdc,$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef $(platform) $(handoff_sdc_flow) $(all_sdc),$(ECO_SLICE)/handoff/smu_slice_shift.sdc,{ $(call handoff_sdc_modes,$(ECO_SLICE),smu_slice,$(ECO_SLICE)/views); })

# release 1.2.1's top, with release 1.2's slice
metal-top-handoff-sdc: private BUILD = $(METAL_TOP)
metal-top-handoff-sdc: metal-top
	$(call stage,handoff_sdc,$(METAL_TOP)/final.odb $(METAL_TOP)/final.spef $(eco_slice_views) $(filter-out $(top_views),$(top_platform)) $(handoff_sdc_flow) $(top_func_sdc) constraints/erodium_smu_shift.sdc,$(METAL_TOP)/handoff/erodium_smu_shift.sdc,{ $(call handoff_sdc_modes,$(METAL_TOP),erodium_smu,$(ECO_SLICE)/views); })

# each listed constraint file of the hand-off read in a plain OpenSTA
# session with the package and the kit's Liberty
HANDOFF_CHECK := build/handoff_check
check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK)
	@rows=$$(awk -F'\t' '$$2 ~ /^constraints/ { print $$1, $$3, $$5 }' $(HANDOFF)/MANIFEST.tsv); \
	  [ "$$(echo "$$rows" | grep -c .)" -eq 4 ] || { echo "handoff-constraints: FAIL: $(HANDOFF)/MANIFEST.tsv lists $$(echo "$$rows" | grep -c .) constraint files, not one for each of two levels and two modes"; exit 1; }; \
	  while read -r path level mode; do \
	    HANDOFF=$(HANDOFF) LEVEL=$$level MODE=$$mode SDC=$$path sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl \
	      > $(HANDOFF_CHECK)/$${level}_$$mode.log 2>&1 || { tail -3 $(HANDOFF_CHECK)/$${level}_$$mode.log; exit 1; }; \
	    tail -1 $(HANDOFF_CHECK)/$${level}_$$mode.log; \
	    grep -q "^handoff-constraints: PASS" $(HANDOFF_CHECK)/$${level}_$$mode.log \
	      || { echo "handoff-constraints: FAIL: $$path gave no verdict"; exit 1; }; \
	  done <<< "$$rows"

# what chip integration takes, for each level: GDS, abstract, Liberty at
# SS, TT and FF, netlist, SPEF, the constraints of both modes and the spare
# cell map, with the identification register's value, the flat timing of
# both levels and a manifest of every file; release 1.2's slice from
# build/eco and release 1.2.1's top from build/metal
HANDOFF := build/metal/handoff
# Every stage is brought up to date with the checkout before the copy, so
# the checkout's commit is the one that each file was built from.
handoff_commit := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),-dirty)

# copy SOURCE to PATH in the hand-off and list it as WHAT, LEVEL, CORNER, MODE
handoff_copy = cp $(1) $(HANDOFF)/$(2) \
  && printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(2) '$(3)' $(4) $(5) $(6) $(handoff_commit) \
    $$(sha256sum < $(HANDOFF)/$(2) | cut -c1-64) >> $(HANDOFF)/MANIFEST.tsv

# The spare maps and the identification are written by their checks, which
# must pass.
handoff: eco-slice-handoff-sdc metal-top-handoff-sdc flat-results check-spares check-identification
	@test -n "$(handoff_commit)" || { echo "handoff: FAIL: no commit to name"; exit 1; }
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/smu_slice $(HANDOFF)/erodium_smu $(HANDOFF)/constraints $(HANDOFF)/flat
	@printf 'path\twhat\tlevel\tcorner\tmode\tcommit\tsha256\n' > $(HANDOFF)/MANIFEST.tsv

	@$(call handoff_copy,$(ECO_SLICE)/views/smu_slice.gds,smu_slice/smu_slice.gds,layout,smu_slice,-,-)
	@$(call handoff_copy,$(ECO_SLICE)/views/smu_slice.lef,smu_slice/smu_slice.lef,abstract,smu_slice,-,-)
	@$(call handoff_copy,$(ECO_SLICE)/views/smu_slice_ss.lib,smu_slice/smu_slice_ss.lib,timing view,smu_slice,SS,func)
	@$(call handoff_copy,$(ECO_SLICE)/views/smu_slice_tt.lib,smu_slice/smu_slice_tt.lib,timing view,smu_slice,TT,func)
	@$(call handoff_copy,$(ECO_SLICE)/views/smu_slice_ff.lib,smu_slice/smu_slice_ff.lib,timing view,smu_slice,FF,func)
	@$(call handoff_copy,$(ECO_SLICE)/views/smu_slice.v,smu_slice/smu_slice.v,netlist,smu_slice,-,-)
	@$(call handoff_copy,$(ECO_SLICE)/final.spef,smu_slice/smu_slice.spef,parasitics for every corner,smu_slice,-,-)
	@$(call handoff_copy,$(SPARES_OUT)/smu_slice_spares.tsv,smu_slice/smu_slice_spares.tsv,spare cell map,smu_slice,-,-)

	@$(call handoff_copy,$(METAL_TOP)/final.gds,erodium_smu/erodium_smu.gds,layout with the slice layouts,erodium_smu,-,-)
	@$(call handoff_copy,$(METAL_TOP)/views/erodium_smu.lef,erodium_smu/erodium_smu.lef,abstract,erodium_smu,-,-)
	@$(call handoff_copy,$(METAL_TOP)/views/erodium_smu_ss.lib,erodium_smu/erodium_smu_ss.lib,timing view,erodium_smu,SS,func)
	@$(call handoff_copy,$(METAL_TOP)/views/erodium_smu_tt.lib,erodium_smu/erodium_smu_tt.lib,timing view,erodium_smu,TT,func)
	@$(call handoff_copy,$(METAL_TOP)/views/erodium_smu_ff.lib,erodium_smu/erodium_smu_ff.lib,timing view,erodium_smu,FF,func)
	@$(call handoff_copy,$(METAL_TOP)/final.v,erodium_smu/erodium_smu.v,netlist,erodium_smu,-,-)
	@$(call handoff_copy,$(METAL_TOP)/final.spef,erodium_smu/erodium_smu.spef,parasitics for every corner,erodium_smu,-,-)
	@$(call handoff_copy,$(SPARES_OUT)/erodium_smu_spares.tsv,erodium_smu/erodium_smu_spares.tsv,spare cell map,erodium_smu,-,-)
	@$(call handoff_copy,$(IDENTIFICATION_OUT)/identification.tsv,erodium_smu/identification.tsv,identification register 0x07,erodium_smu,-,-)

	@$(foreach mode,func shift, \
	  $(call handoff_copy,$(ECO_SLICE)/handoff/smu_slice_$(mode).sdc,constraints/smu_slice_$(mode).sdc,constraints with the reference pin of each budget,smu_slice,-,$(mode)); \
	  $(call handoff_copy,$(METAL_TOP)/handoff/erodium_smu_$(mode).sdc,constraints/erodium_smu_$(mode).sdc,constraints with the reference pin of each budget,erodium_smu,-,$(mode));)

	@$(foreach mode,func shift,$(foreach corner,SS FF, \
	  $(call handoff_copy,$(FLAT_OUT)/$(mode)_$(corner).paths.rpt,flat/$(mode)_$(corner).paths.rpt,flat timing worst paths,both,$(corner),$(mode)); \
	  $(call handoff_copy,$(FLAT_OUT)/$(mode)_$(corner).wrap.rpt,flat/$(mode)_$(corner).wrap.rpt,flat timing of the two wraps,both,$(corner),$(mode));))
	@$(call handoff_copy,$(FLAT_OUT)/instance_slack.tsv,flat/instance_slack.tsv,flat slack of each slice port group in each instance,both,-,func)
	@$(call handoff_copy,$(FLAT_OUT)/instance_slack.rst,flat/instance_slack.rst,flat slack of each slice port group in each instance,both,-,func)

	@listed=0; \
	  while IFS=$$'\t' read -r path what level corner mode commit sum; do \
	    [ "$$path" = path ] && continue; \
	    [ $${#sum} -eq 64 ] || { echo "handoff: FAIL: unparsed manifest row for $$path"; exit 1; }; \
	    [ -s "$(HANDOFF)/$$path" ] || { echo "handoff: FAIL: $$path is missing or empty"; exit 1; }; \
	    listed=$$((listed + 1)); \
	  done < $(HANDOFF)/MANIFEST.tsv; \
	  echo "handoff: $$listed files, each in $(HANDOFF)/MANIFEST.tsv"
	@$(MAKE) --no-print-directory check-handoff-sdc

# hold on the ingest paths of the final top, strip by strip, at FF and SS
.PHONY: ingest-hold
ingest-hold:
	@mkdir -p build/ingest_hold
	@for corner in FF SS; do \
	  LAYOUT=$(layouts_erodium_smu)/erodium_smu/final.odb SPEF=$(layouts_erodium_smu)/erodium_smu/final.spef SLICE_VIEWS=$(SLICE_VIEWS) CORNER=$$corner \
	    openroad -no_init -exit -threads 4 scripts/ingest_hold.tcl > build/ingest_hold/$$corner.log 2>&1 \
	    || { tail -5 build/ingest_hold/$$corner.log; exit 1; }; \
	  grep "^ingest-hold" build/ingest_hold/$$corner.log; \
	done
