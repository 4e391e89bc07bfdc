# release 1.2: the identification register's patches, applied after the
# checkout's RTL and bench by make metal-source, and release 1.1's routed
# slice with spare groups placed and routed into it
ECO_BUILD := build/eco
ECO_PATCHES := $(sort $(wildcard eco/id_register_*.patch))

ECO_SLICE := $(ECO_BUILD)/smu_slice
eco_slice_views := $(addprefix $(ECO_SLICE)/views/,smu_slice.lef smu_slice.gds smu_slice_ss.lib smu_slice_tt.lib smu_slice_ff.lib)
eco_flow := flow/eco_route.tcl flow/spares.tcl flow/summary.tcl flow/outputs.tcl

.PHONY: eco-slice-patch eco-slice-final eco-slice-views eco-slice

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

# a picture of the slice's cells with its spare groups ringed, for the
# documents (reports/spares.png)
.PHONY: eco-pictures
eco-pictures: eco-slice
	DESIGN=smu_slice $(OPENROAD) flow/spare_picture.tcl > $(ECO_SLICE)/reports/spare_picture.log 2>&1
