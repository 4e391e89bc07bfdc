TOP_BUILD := build/erodium_smu
TOP_FLOW := flow/erodium_smu
TOP_OPENROAD := DESIGN=erodium_smu openroad -no_init -exit -threads 8

top_views := $(addprefix build/smu_slice/views/,smu_slice.lef smu_slice_ss.lib smu_slice_ff.lib)
top_platform := flow/platform.tcl $(TOP_FLOW)/config.tcl flow/openroad.tcl $(TOP_FLOW)/views.tcl $(top_views)
top_func_sdc := constraints/erodium_smu.sdc constraints/erodium_smu_func.sdc
top_flow_sdc := $(top_func_sdc) $(TOP_FLOW)/free_scan_enable.tcl $(TOP_FLOW)/input_hold_margin.tcl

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
	$(call stage,cts,$(TOP_BUILD)/scan.odb build/smu_slice/views/smu_slice_clock.tcl $(top_platform) flow/summary.tcl $(TOP_FLOW)/cts.tcl $(top_flow_sdc),$(TOP_BUILD)/cts.odb,$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)

top-grt: top-cts
	$(call stage,grt,$(TOP_BUILD)/cts.odb $(top_platform) flow/summary.tcl $(TOP_FLOW)/grt.tcl $(top_flow_sdc),$(TOP_BUILD)/grt.odb,$(TOP_OPENROAD) $(TOP_FLOW)/grt.tcl)

top-drt: top-grt
	$(call stage,drt,$(TOP_BUILD)/grt.odb $(top_platform) flow/summary.tcl flow/outputs.tcl $(TOP_FLOW)/drt.tcl $(top_flow_sdc),$(TOP_BUILD)/drt.odb,$(TOP_OPENROAD) $(TOP_FLOW)/drt.tcl)

# hold and setup mended on the extracted parasitics, and the top routed again
top-eco: top-drt
	$(call stage,eco,$(TOP_BUILD)/drt.odb $(TOP_BUILD)/drt.spef $(top_platform) flow/summary.tcl flow/outputs.tcl $(TOP_FLOW)/eco.tcl flow/outputs.tcl $(top_flow_sdc),$(TOP_BUILD)/eco.odb,$(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)

top-fill: top-eco
	$(call stage,fill,$(TOP_BUILD)/eco.odb $(top_platform) $(TOP_FLOW)/fill.tcl,$(TOP_BUILD)/fill.odb,$(TOP_OPENROAD) $(TOP_FLOW)/fill.tcl)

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

# the placed top held to its floorplan targets
check-top-floorplan: top-repair
	@$(TOP_OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_BUILD)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(TOP_BUILD)/check_floorplan.log | head -40; exit 1; }
	@tail -1 $(TOP_BUILD)/check_floorplan.log

# the top's timing views and abstract, one corner a session
top_view_corners := CORNER=SS $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl \
  && CORNER=FF $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl \
  && CORNER=TT $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl

.PHONY: top-views handoff
top-views: BUILD := $(TOP_BUILD)
top-views: top-final
	$(call stage,views,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef build/smu_slice/views/smu_slice_tt.lib $(top_platform) flow/outputs.tcl $(TOP_FLOW)/handoff.tcl $(top_func_sdc),$(TOP_BUILD)/views/erodium_smu_tt.lib,{ $(top_view_corners); })

# what chip integration takes, for each level: GDS, abstract, Liberty at
# SS, TT and FF, netlist, SPEF and the constraints of both modes
HANDOFF := build/handoff
handoff: slice-views top-views
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/smu_slice $(HANDOFF)/erodium_smu $(HANDOFF)/constraints
	cp build/smu_slice/views/smu_slice.gds build/smu_slice/views/smu_slice.lef \
	  build/smu_slice/views/smu_slice_ss.lib build/smu_slice/views/smu_slice_tt.lib \
	  build/smu_slice/views/smu_slice_ff.lib build/smu_slice/views/smu_slice.v $(HANDOFF)/smu_slice/
	cp build/smu_slice/final.spef $(HANDOFF)/smu_slice/smu_slice.spef
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/erodium_smu/erodium_smu.gds
	cp $(TOP_BUILD)/views/erodium_smu.lef $(TOP_BUILD)/views/erodium_smu_ss.lib \
	  $(TOP_BUILD)/views/erodium_smu_tt.lib $(TOP_BUILD)/views/erodium_smu_ff.lib $(HANDOFF)/erodium_smu/
	cp $(TOP_BUILD)/final.v $(HANDOFF)/erodium_smu/erodium_smu.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/erodium_smu/erodium_smu.spef
	cp constraints/*.sdc $(HANDOFF)/constraints/
	@ls -l $(HANDOFF)/*
