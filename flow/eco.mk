ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/id_register_*.patch))

.PHONY: eco-source eco-synth

# Release 1.1's sources are kept as they are, so that make still builds its
# layouts. Release 1.2 is its RTL and bench with the patch applied, in a
# copy whose flow, constraints and models are the checkout's own.
eco-source: private BUILD := $(ECO_BUILD)
eco-source:
	$(call stage,source,$(sort $(wildcard rtl/* tb/* model/*)) $(ECO_PATCHES),$(ECO_SOURCE)/rtl/smu_tie_pair.sv,{ \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model $(ECO_SOURCE) \
	  && for file in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) < $$file; done \
	  && for folder in flow constraints sim; do ln -s $(CURDIR)/$$folder $(ECO_SOURCE)/$$folder; done; })

# the patched top synthesised by the unchanged script, run in the copy
eco-synth: private BUILD := $(ECO_BUILD)
eco-synth: eco-source
	$(call stage,synth,$(sort $(wildcard $(ECO_SOURCE)/rtl/*)) flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl flow/erodium_smu/config.tcl,$(ECO_BUILD)/erodium_smu/synth.v,{ \
	  mkdir -p $(ECO_BUILD)/erodium_smu \
	  && mkdir -p $(ECO_SOURCE)/build/erodium_smu && (cd $(ECO_SOURCE) && DESIGN=erodium_smu yosys -q -l build/erodium_smu/synth.log -c flow/synth.tcl > /dev/null) \
	  && cp $(ECO_SOURCE)/build/erodium_smu/synth.v $(ECO_SOURCE)/build/erodium_smu/synth_stat.txt $(ECO_BUILD)/erodium_smu/; })

ECO_SLICE := $(ECO_BUILD)/smu_slice
ECO_TOP := $(ECO_BUILD)/erodium_smu
eco_slice_views := $(addprefix $(ECO_SLICE)/views/,smu_slice.lef smu_slice.gds smu_slice_ss.lib smu_slice_tt.lib smu_slice_ff.lib)
eco_flow := flow/eco_route.tcl flow/spares.tcl flow/summary.tcl flow/outputs.tcl

.PHONY: eco-slice-patch eco-slice-final eco-slice-views eco-slice
.PHONY: eco-top-patch eco-top-final eco-top-views eco-top eco-layouts

# the slice: spare groups placed and routed into release 1.1's layout
eco-slice-patch eco-slice-final eco-slice-views: private BUILD := $(ECO_SLICE)
eco-slice-patch: final
	$(call stage,patch,build/smu_slice/final.odb build/smu_slice/final.spef $(platform) $(eco_flow) $(FLOW)/patch.tcl $(func_sdc),$(ECO_SLICE)/patch.odb,$(OPENROAD) $(FLOW)/patch.tcl)

# the slice's GDS as release 1.1's, from the ECO's DEF
eco_slice_gds_merge := $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(platform_dir)/KLayout/asap7.lyt --output $(ECO_SLICE)/klayout.lyt \
    --lef-files $(layout_lefs) --reference-dir $(ECO_SLICE) \
  && GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=smu_slice \
    -rd in_def=$(ECO_SLICE)/final.def -rd in_files="$(cell_layouts)" -rd seal_file= \
    -rd out_file=$(ECO_SLICE)/final.gds -rd tech_file=$(ECO_SLICE)/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py

eco-slice-final: eco-slice-patch
	$(call stage,final,$(ECO_SLICE)/patch.odb $(platform) flow/summary.tcl flow/outputs.tcl flow/eco_final.tcl $(func_sdc),$(ECO_SLICE)/final.gds,{ $(OPENROAD) flow/eco_final.tcl && $(eco_slice_gds_merge); })

eco_view_corners = CORNER=SS $(1) flow/eco_views.tcl && CORNER=FF $(1) flow/eco_views.tcl && CORNER=TT $(1) flow/eco_views.tcl
eco-slice-views: eco-slice-final
	$(call stage,views,$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef $(ECO_SLICE)/final.gds $(platform) flow/outputs.tcl flow/eco_views.tcl $(func_sdc),$(ECO_SLICE)/views/smu_slice_tt.lib,{ $(call eco_view_corners,$(OPENROAD)); })

eco-slice: eco-slice-views

# the top: the changed registers' cones from the resynthesised netlist,
# the old logic swept, and spare groups, all routed into release 1.1's top
eco_json = ECO_MACRO_LIBS=build/smu_slice/views/smu_slice_ss.lib ECO_NETLIST=$(1) ECO_TOP=erodium_smu ECO_JSON=$(2) yosys -q -c flow/eco_netlist.tcl
eco_top_patch := $(call eco_json,,$(ECO_BUILD)/cells.json) \
  && $(call eco_json,build/erodium_smu/synth.v,$(ECO_TOP)/start.json) \
  && $(call eco_json,$(ECO_TOP)/synth.v,$(ECO_TOP)/synth.json) \
  && python3 flow/eco_patch.py $(ECO_TOP)/start.json $(ECO_TOP)/synth.json --cells $(ECO_BUILD)/cells.json \
    --top erodium_smu --out $(ECO_TOP)/patch_data.tcl \
  && $(TOP_OPENROAD) $(TOP_FLOW)/patch.tcl

eco-top-patch eco-top-final eco-top-views: private BUILD := $(ECO_TOP)
eco-top-patch: eco-synth eco-slice-views slice-views top-final
	$(call stage,patch,build/erodium_smu/final.odb build/erodium_smu/final.spef build/erodium_smu/synth.v $(ECO_TOP)/synth.v $(eco_slice_views) $(top_platform) $(eco_flow) flow/eco_netlist.tcl flow/eco_patch.py flow/eco_patch.tcl $(TOP_FLOW)/patch.tcl $(top_flow_sdc),$(ECO_TOP)/patch.odb,{ $(eco_top_patch); })

# the top's GDS with the release 1.2 slice's
eco_top_gds_merge := $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(platform_dir)/KLayout/asap7.lyt --output $(ECO_TOP)/klayout.lyt \
    --lef-files $(layout_lefs) $(abspath $(ECO_SLICE)/views/smu_slice.lef) --reference-dir $(ECO_TOP) \
  && GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=erodium_smu \
    -rd in_def=$(ECO_TOP)/final.def -rd in_files="$(cell_layouts) $(ECO_SLICE)/final.gds" -rd seal_file= \
    -rd out_file=$(ECO_TOP)/final.gds -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py

eco-top-final: eco-top-patch
	$(call stage,final,$(ECO_TOP)/patch.odb $(ECO_SLICE)/final.gds $(eco_slice_views) $(top_platform) flow/summary.tcl flow/outputs.tcl flow/eco_final.tcl $(top_flow_sdc),$(ECO_TOP)/final.gds,{ $(TOP_OPENROAD) flow/eco_final.tcl && $(eco_top_gds_merge); })

eco-top-views: eco-top-final
	$(call stage,views,$(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(eco_slice_views) $(top_platform) flow/outputs.tcl flow/eco_views.tcl $(top_func_sdc),$(ECO_TOP)/views/erodium_smu_tt.lib,{ $(call eco_view_corners,$(TOP_OPENROAD)); })

eco-top: eco-top-views
eco-layouts: eco-slice eco-top

# pictures of each level's cells with its spare groups ringed, for the
# documents (reports/spares.png in each level's folder)
.PHONY: eco-pictures
eco-pictures: eco-layouts
	DESIGN=smu_slice $(OPENROAD) flow/spare_picture.tcl > $(ECO_SLICE)/reports/spare_picture.log 2>&1
	DESIGN=erodium_smu $(OPENROAD) flow/spare_picture.tcl > $(ECO_TOP)/reports/spare_picture.log 2>&1
