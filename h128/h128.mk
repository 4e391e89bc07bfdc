H128_BUILD := build/h128
H128_SOURCE := $(H128_BUILD)/source
H128_PATCHES := h128/rtl.patch h128/bench.patch
h128_overlay := $(sort $(shell find h128/flow h128/constraints h128/scripts h128/tests h128/sim \( -type f -o -type l \) 2>/dev/null))
# release 1.2.1's files that name the 128-entry bank, which the copy takes
# with the 64-entry bank's name
h128_bank_files := Makefile flow/platform.tcl flow/eco.mk flow/metal.mk flow/erodium_smu/top.mk \
  flow/smu_slice/banks.tcl flow/smu_slice/cts.tcl flow/smu_slice/pdn.tcl \
  scripts/ir_drop.tcl scripts/scan_shift.py tests/tests.mk
# the copy names the checkout's commit in its results
H128_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(H128_SOURCE)

.PHONY: h128-source h128-slice-place h128-top-place h128-place

# The derivative H128 is built by release 1.2.1's flow in a copy of the
# checkout, as speed grade 1200 is. The copy holds release 1.2.1's RTL,
# bench and model with the derivative's patches applied, and links to the
# flow, constraints, scripts and tests. Release 1.2.1's files that name its
# bank are copied with the 64-entry bank's name, and the derivative's own
# files take the place of release 1.2.1's, which each finds beside it as
# release_NAME. The copy builds into build/h128.
h128-source: private BUILD := $(H128_BUILD)
h128-source: metal-source
	$(call stage,source,$(sort $(wildcard $(METAL_SOURCE)/rtl/* $(METAL_SOURCE)/tb/* $(METAL_SOURCE)/model/*)) $(H128_PATCHES) $(h128_overlay) $(h128_bank_files) $(MAKEFILE_LIST),$(H128_SOURCE)/Makefile,{ \
	  mkdir -p $(H128_SOURCE) && cd $(H128_SOURCE) && rm -rf rtl tb model flow constraints sim scripts tests designs signoff grade_1200 h128 Makefile build && cd $(CURDIR) \
	  && cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(H128_SOURCE) \
	  && for file in $(H128_PATCHES); do patch -s -p1 -d $(H128_SOURCE) < $$file; done \
	  && cp -rs $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/scripts $(CURDIR)/tests $(CURDIR)/sim $(H128_SOURCE) \
	  && for file in $(h128_bank_files); do \
	    rm -f $(H128_SOURCE)/$$file; \
	    sed 's/fakeregfile_128x64/fakeregfile_64x64/g' $$file > $(H128_SOURCE)/$$file; \
	  done \
	  && for file in $(h128_overlay); do \
	    target=$(H128_SOURCE)/$${file#h128/}; \
	    mkdir -p $$(dirname $$target); \
	    if [ -e $$target ]; then mv $$target $$(dirname $$target)/release_$$(basename $$target); fi; \
	    ln -s $(CURDIR)/$$file $$target; \
	  done \
	  && cp -rs $(CURDIR)/signoff $(H128_SOURCE) \
	  && for level in smu_slice erodium_smu; do \
	    mv $(H128_SOURCE)/signoff/$$level.toml $(H128_SOURCE)/signoff/release_$$level.toml; \
	    ln -s $(CURDIR)/signoff/$${level}_h128.toml $(H128_SOURCE)/signoff/$$level.toml; \
	  done \
	  && for item in designs grade_1200 h128; do ln -s $(CURDIR)/$$item $(H128_SOURCE)/$$item; done \
	  && ln -s .. $(H128_SOURCE)/build; })

# trial at placement: the slice placed and repaired, its views written from
# that database, and the top placed against them
h128-slice-place: h128-source
	$(H128_MAKE) slice

h128-top-place: h128-slice-place
	$(H128_MAKE) slice-views VIEW_STAGE=repair
	$(H128_MAKE) top-report

h128-place: h128-top-place

include h128/bench.mk

# CI: the derivative's slice through global placement and its top synthesised
.PHONY: h128-ci-place h128-top-synth
h128-ci-place: h128-source
	$(H128_MAKE) ci-place

h128-top-synth: h128-source
	$(H128_MAKE) top-synth

# both levels to GDS with their views, the slice's first
.PHONY: h128-slice h128-top h128-layouts
h128-slice: h128-source
	$(H128_MAKE) slice-views

h128-top: h128-slice
	$(H128_MAKE) top-views

h128-layouts: h128-top

# The own checks run in the copy, where build is the derivative's folder
# and the configurations and constraints are the derivative's; LAYOUTS=build
# takes the derivative's layouts and slice views.
H128_CHECK := $(H128_MAKE) LAYOUTS=build

# the derivative's design files as the copy names them, for make four-state
# there
.PHONY: h128-four-state-files
h128-four-state-files:
	@python3 -c 'import json; print(" ".join(f.replace("$(H128_SOURCE)/", "") for f in json.load(open("designs/erodium_smu_h128.json"))["files"]))'

.PHONY: h128-flat-results h128-handoff-sdc
h128-flat-results: h128-layouts
	$(H128_CHECK) flat-results

h128-handoff-sdc: h128-layouts
	$(H128_MAKE) handoff-sdc

# what chip integration takes of the derivative, as for release 1.2.1
H128_HANDOFF := $(H128_BUILD)/handoff
.PHONY: h128-handoff h128-check-spares h128-check-identification h128-check-handoff-sdc
h128-check-spares: h128-layouts
	$(H128_CHECK) check-spares

h128-check-identification: h128-layouts
	$(H128_CHECK) check-identification IDENTIFICATION_PACKAGE=rtl/smu_pkg.sv

h128-handoff: HANDOFF := $(H128_HANDOFF)
h128-handoff: h128-handoff-sdc h128-flat-results h128-check-spares h128-check-identification
	@test -n "$(handoff_commit)" || { echo "handoff: FAIL: no commit to name"; exit 1; }
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/smu_slice $(HANDOFF)/erodium_smu $(HANDOFF)/constraints $(HANDOFF)/flat
	@printf 'path\twhat\tlevel\tcorner\tmode\tcommit\tsha256\n' > $(HANDOFF)/MANIFEST.tsv

	@$(call handoff_copy,$(H128_BUILD)/smu_slice/views/smu_slice.gds,smu_slice/smu_slice.gds,layout,smu_slice,-,-)
	@$(call handoff_copy,$(H128_BUILD)/smu_slice/views/smu_slice.lef,smu_slice/smu_slice.lef,abstract,smu_slice,-,-)
	@$(foreach corner,ss tt ff,$(call handoff_copy,$(H128_BUILD)/smu_slice/views/smu_slice_$(corner).lib,smu_slice/smu_slice_$(corner).lib,timing view,smu_slice,$(shell echo $(corner) | tr a-z A-Z),func);)
	@$(call handoff_copy,$(H128_BUILD)/smu_slice/views/smu_slice.v,smu_slice/smu_slice.v,netlist,smu_slice,-,-)
	@$(call handoff_copy,$(H128_BUILD)/smu_slice/final.spef,smu_slice/smu_slice.spef,parasitics for every corner,smu_slice,-,-)
	@$(call handoff_copy,$(H128_BUILD)/spares/smu_slice_spares.tsv,smu_slice/smu_slice_spares.tsv,spare cell map,smu_slice,-,-)
	@$(call handoff_copy,$(H128_SOURCE)/constraints/smu_slice_budgets.tsv,smu_slice/smu_slice_budgets.tsv,port budgets before and after the rebudget,smu_slice,-,func)

	@$(call handoff_copy,$(H128_BUILD)/erodium_smu/final.gds,erodium_smu/erodium_smu.gds,layout with the slice layouts,erodium_smu,-,-)
	@$(call handoff_copy,$(H128_BUILD)/erodium_smu/views/erodium_smu.lef,erodium_smu/erodium_smu.lef,abstract,erodium_smu,-,-)
	@$(foreach corner,ss tt ff,$(call handoff_copy,$(H128_BUILD)/erodium_smu/views/erodium_smu_$(corner).lib,erodium_smu/erodium_smu_$(corner).lib,timing view,erodium_smu,$(shell echo $(corner) | tr a-z A-Z),func);)
	@$(call handoff_copy,$(H128_BUILD)/erodium_smu/final.v,erodium_smu/erodium_smu.v,netlist,erodium_smu,-,-)
	@$(call handoff_copy,$(H128_BUILD)/erodium_smu/final.spef,erodium_smu/erodium_smu.spef,parasitics for every corner,erodium_smu,-,-)
	@$(call handoff_copy,$(H128_BUILD)/spares/erodium_smu_spares.tsv,erodium_smu/erodium_smu_spares.tsv,spare cell map,erodium_smu,-,-)
	@$(call handoff_copy,$(H128_BUILD)/identification/identification.tsv,erodium_smu/identification.tsv,identification register 0x07,erodium_smu,-,-)

	@$(foreach mode,func shift, \
	  $(call handoff_copy,$(H128_BUILD)/smu_slice/handoff/smu_slice_$(mode).sdc,constraints/smu_slice_$(mode).sdc,constraints with the reference pin of each budget,smu_slice,-,$(mode)); \
	  $(call handoff_copy,$(H128_BUILD)/erodium_smu/handoff/erodium_smu_$(mode).sdc,constraints/erodium_smu_$(mode).sdc,constraints with the reference pin of each budget,erodium_smu,-,$(mode));)

	@$(foreach mode,func shift,$(foreach corner,SS FF, \
	  $(call handoff_copy,$(H128_BUILD)/flat/$(mode)_$(corner).paths.rpt,flat/$(mode)_$(corner).paths.rpt,flat timing worst paths,both,$(corner),$(mode)); \
	  $(call handoff_copy,$(H128_BUILD)/flat/$(mode)_$(corner).wrap.rpt,flat/$(mode)_$(corner).wrap.rpt,flat timing of the two wraps,both,$(corner),$(mode));))
	@$(call handoff_copy,$(H128_BUILD)/flat/instance_slack.tsv,flat/instance_slack.tsv,flat slack of each slice port group in each instance,both,-,func)
	@$(call handoff_copy,$(H128_BUILD)/flat/instance_slack.rst,flat/instance_slack.rst,flat slack of each slice port group in each instance,both,-,func)

	@listed=0; \
	  while IFS=$$'\t' read -r path what level corner mode commit sum; do \
	    [ "$$path" = path ] && continue; \
	    [ $${#sum} -eq 64 ] || { echo "handoff: FAIL: unparsed manifest row for $$path"; exit 1; }; \
	    [ -s "$(HANDOFF)/$$path" ] || { echo "handoff: FAIL: $$path is missing or empty"; exit 1; }; \
	    listed=$$((listed + 1)); \
	  done < $(HANDOFF)/MANIFEST.tsv; \
	  echo "handoff: $$listed files, each in $(HANDOFF)/MANIFEST.tsv"
	@$(H128_MAKE) check-handoff-sdc HANDOFF=build/handoff HANDOFF_CHECK=build/handoff_check

# every signal pin at release 1.2.1's place: the slice against release
# 1.2's slice, which release 1.2.1 keeps, with the eighth in_row slot empty,
# and the top against release 1.2.1's top; PIN_STAGE=repair reads the
# placed layouts
PIN_STAGE ?= final
PIN_OPENROAD ?= openroad -python -no_init -no_splash -exit -threads 1
pin_check = mkdir -p $(H128_BUILD)/pins \
  && { $(PIN_OPENROAD) h128/scripts/check_pin_places.py $(H128_BUILD)/$(1)/$(PIN_STAGE).odb $(2) \
    > $(H128_BUILD)/pins/$(1).log 2>&1 || { grep -v '^\[' $(H128_BUILD)/pins/$(1).log | tail -8; exit 1; }; } \
  && tail -1 $(H128_BUILD)/pins/$(1).log

.PHONY: check-h128-pins check-h128-slice-pins check-h128-top-pins
check-h128-slice-pins:
	@$(call pin_check,smu_slice,build/eco/smu_slice/final.odb 'in_row[7]')

check-h128-top-pins:
	@$(call pin_check,erodium_smu,build/metal/erodium_smu/final.odb)

check-h128-pins: check-h128-slice-pins check-h128-top-pins
