METAL_BUILD := build/metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES := eco/error_summary_rtl.patch eco/error_summary_bench.patch

.PHONY: metal-source metal-synth

# Release 1.2.1 is release 1.2's copy with its own patches applied after
# release 1.2's, so that release 1.2 still builds from build/eco/source.
metal-source: private BUILD := $(METAL_BUILD)
metal-source: eco-source
	$(call stage,source,$(sort $(wildcard rtl/* tb/* model/*)) $(ECO_PATCHES) $(METAL_PATCHES),$(METAL_SOURCE)/rtl/smu_tie_pair.sv,{ \
	  rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE) && cp -r rtl tb model $(METAL_SOURCE) \
	  && for file in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 -d $(METAL_SOURCE) < $$file; done \
	  && for folder in flow constraints sim; do ln -s $(CURDIR)/$$folder $(METAL_SOURCE)/$$folder; done; })

# the patched top synthesised by the unchanged script, run in the copy; the
# layout is not built from it, and equiv proves the layout equal to it
metal-synth: private BUILD := $(METAL_BUILD)
metal-synth: metal-source
	$(call stage,synth,$(sort $(wildcard $(METAL_SOURCE)/rtl/*)) flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl flow/erodium_smu/config.tcl,$(METAL_BUILD)/erodium_smu/synth.v,{ \
	  mkdir -p $(METAL_BUILD)/erodium_smu \
	  && mkdir -p $(METAL_SOURCE)/build/erodium_smu && (cd $(METAL_SOURCE) && DESIGN=erodium_smu yosys -q -l build/erodium_smu/synth.log -c flow/synth.tcl > /dev/null) \
	  && cp $(METAL_SOURCE)/build/erodium_smu/synth.v $(METAL_SOURCE)/build/erodium_smu/synth_stat.txt $(METAL_BUILD)/erodium_smu/; })

METAL_TOP := $(METAL_BUILD)/erodium_smu
METAL_LIST := eco/error_summary_connections.txt

.PHONY: metal-top-route metal-top-final metal-top-views metal-top

# the committed connections applied to release 1.2's routed top, only
# their nets routed again
metal-top-route metal-top-final metal-top-views: private BUILD := $(METAL_TOP)
metal-top-route: eco-top-final
	$(call stage,metal,$(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(METAL_LIST) $(eco_slice_views) $(top_platform) flow/eco_route.tcl flow/summary.tcl flow/outputs.tcl $(TOP_FLOW)/metal.tcl $(TOP_FLOW)/metal_check.tcl $(top_flow_sdc),$(METAL_TOP)/metal.odb,METAL_LIST=$(METAL_LIST) $(TOP_OPENROAD) $(TOP_FLOW)/metal.tcl)

# the GDS as release 1.2's, from this DEF
metal_top_gds_merge := $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(platform_dir)/KLayout/asap7.lyt --output $(METAL_TOP)/klayout.lyt \
    --lef-files $(layout_lefs) $(abspath $(ECO_SLICE)/views/smu_slice.lef) --reference-dir $(METAL_TOP) \
  && GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=erodium_smu \
    -rd in_def=$(METAL_TOP)/final.def -rd in_files="$(cell_layouts) $(ECO_SLICE)/final.gds" -rd seal_file= \
    -rd out_file=$(METAL_TOP)/final.gds -rd tech_file=$(METAL_TOP)/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py

metal-top-final: metal-top-route
	$(call stage,final,$(METAL_TOP)/metal.odb $(ECO_SLICE)/final.gds $(eco_slice_views) $(top_platform) flow/summary.tcl flow/outputs.tcl $(TOP_FLOW)/metal_final.tcl $(top_flow_sdc),$(METAL_TOP)/final.gds,{ $(TOP_OPENROAD) $(TOP_FLOW)/metal_final.tcl && $(metal_top_gds_merge); })

metal-top-views: metal-top-final
	$(call stage,views,$(METAL_TOP)/final.odb $(METAL_TOP)/final.spef $(eco_slice_views) $(top_platform) flow/outputs.tcl $(TOP_FLOW)/metal_views.tcl $(top_func_sdc),$(METAL_TOP)/views/erodium_smu_tt.lib,{ CORNER=SS $(TOP_OPENROAD) $(TOP_FLOW)/metal_views.tcl && CORNER=FF $(TOP_OPENROAD) $(TOP_FLOW)/metal_views.tcl && CORNER=TT $(TOP_OPENROAD) $(TOP_FLOW)/metal_views.tcl; })

# with its resynthesised netlist, which equiv compares with the layout
metal-top: metal-top-views metal-synth

# the top's cells with its spare groups ringed and the used spares marked,
# and the change's wiring close up (reports/spares.png, spares_zoom.png)
.PHONY: metal-pictures
metal-pictures: metal-top
	LAYOUT_DIR=$(METAL_BUILD) ZOOM_AREA="222 0 272 9" METAL_LIST=$(METAL_LIST) DESIGN=erodium_smu $(OPENROAD) flow/spare_picture.tcl > $(METAL_TOP)/reports/spare_picture.log 2>&1
