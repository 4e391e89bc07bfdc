METAL_BUILD := build/metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES := eco/error_summary_rtl.patch eco/error_summary_bench.patch eco/repair_bench.patch
# the copy names the checkout's commit in its results
METAL_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(METAL_SOURCE)

# Release 1.2.1's top is a new base from its RTL: the checkout's rtl/, tb/
# and model/ with release 1.2's and release 1.2.1's patches applied, built by
# the top's flow in a copy of the checkout as speed grade 1200 is. The copy
# takes the flow files that keep the revision tie pairs whole and add the
# spare groups at the tree stage (speed grade 1200's), and the ECO that times
# the top's own scan chain at its budget (the derivative's), each with the
# file that it replaces beside it as release_NAME. The slice is release
# 1.2's, which the copy finds as build/smu_slice.
metal_overlay := flow/clock_tree.tcl=grade_1200/flow/clock_tree.tcl \
  flow/erodium_smu/cts.tcl=grade_1200/flow/erodium_smu/cts.tcl \
  flow/erodium_smu/floorplan.tcl=grade_1200/flow/erodium_smu/floorplan.tcl \
  flow/erodium_smu/eco.tcl=h128/flow/erodium_smu/eco.tcl
metal_overlay_files := $(foreach pair,$(metal_overlay),$(lastword $(subst =, ,$(pair))))

.PHONY: metal-source metal-synth metal-top-place metal-top metal-overlay-files

# for the release input list
metal-overlay-files:
	@echo $(metal_overlay_files)

metal-source: private BUILD := $(METAL_BUILD)
metal-source:
	$(call stage,source,$(sort $(wildcard rtl/* tb/* model/*)) $(ECO_PATCHES) $(METAL_PATCHES) $(metal_overlay_files) $(MAKEFILE_LIST),$(METAL_SOURCE)/Makefile,{ \
	  mkdir -p $(METAL_SOURCE) && cd $(METAL_SOURCE) && rm -rf rtl tb model flow constraints sim scripts tests designs signoff grade_1200 h128 Makefile build && cd $(CURDIR) \
	  && cp -r rtl tb model $(METAL_SOURCE) \
	  && for file in $(ECO_PATCHES) $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE) < $$file; done \
	  && cp -rs $(CURDIR)/flow $(METAL_SOURCE) \
	  && for pair in $(metal_overlay); do \
	    target=$(METAL_SOURCE)/$${pair%%=*}; \
	    mv $$target $$(dirname $$target)/release_$$(basename $$target); \
	    ln -s $(CURDIR)/$${pair#*=} $$target; \
	  done \
	  && for item in constraints sim scripts tests designs signoff grade_1200 h128 Makefile; do ln -s $(CURDIR)/$$item $(METAL_SOURCE)/$$item; done \
	  && ln -s .. $(METAL_SOURCE)/build \
	  && ln -sfn ../eco/smu_slice $(METAL_BUILD)/smu_slice; })

# the top synthesised in the copy, for CI and equiv
metal-synth: metal-source
	$(METAL_MAKE) top-synth

# trial at placement against release 1.2's slice views
metal-top-place: metal-source eco-slice
	$(METAL_MAKE) top-report

# to GDS with its timing views and abstract
METAL_TOP := $(METAL_BUILD)/erodium_smu
metal-top: metal-source eco-slice
	$(METAL_MAKE) top-views
