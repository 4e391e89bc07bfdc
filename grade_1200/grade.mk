GRADE_BUILD := build/grade_1200
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_PATCHES := grade_1200/rtl.patch grade_1200/bench.patch
grade_overlay := $(sort $(shell find grade_1200/flow grade_1200/constraints -type f))
# the copy names the checkout's commit in its results
GRADE_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(GRADE_SOURCE)

.PHONY: grade-source grade-slice-place grade-top-place grade-place

# Speed grade 1200 is built by release 1.2.1's flow in a copy of the
# checkout. The copy holds release 1.2.1's RTL, bench and model with the
# grade's patches applied, links to the flow and constraints with the
# grade's own files in their place, and builds into build/grade_1200, so that
# release 1.2.1's inputs and build folders stay as they are. Each level's
# file that takes the place of one of release 1.2.1's finds that one beside
# it as release_NAME, so that the grade's configuration reads release 1.2.1's
# and changes only what the grade needs. The own checks read a level's
# sign-off configuration by its release name, which in the copy is the
# grade's. The folder itself stays, since runs in it keep it as their
# working folder.
grade-source: private BUILD := $(GRADE_BUILD)
grade-source: metal-source
	$(call stage,source,$(sort $(wildcard $(METAL_SOURCE)/rtl/* $(METAL_SOURCE)/tb/* $(METAL_SOURCE)/model/*)) $(GRADE_PATCHES) $(grade_overlay) $(MAKEFILE_LIST),$(GRADE_SOURCE)/Makefile,{ \
	  mkdir -p $(GRADE_SOURCE) && cd $(GRADE_SOURCE) && rm -rf rtl tb model flow constraints sim scripts tests designs signoff grade_1200 Makefile build && cd $(CURDIR) \
	  && cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(GRADE_SOURCE) \
	  && for file in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE) < $$file; done \
	  && cp -rs $(CURDIR)/flow $(CURDIR)/constraints $(GRADE_SOURCE) \
	  && for file in $(grade_overlay); do \
	    target=$(GRADE_SOURCE)/$${file#grade_1200/}; \
	    if [ -e $$target ]; then mv $$target $$(dirname $$target)/release_$$(basename $$target); fi; \
	    ln -s $(CURDIR)/$$file $$target; \
	  done \
	  && cp -rs $(CURDIR)/signoff $(GRADE_SOURCE) \
	  && for level in smu_slice erodium_smu; do \
	    mv $(GRADE_SOURCE)/signoff/$$level.toml $(GRADE_SOURCE)/signoff/release_$$level.toml; \
	    ln -s $(CURDIR)/signoff/$${level}_1200.toml $(GRADE_SOURCE)/signoff/$$level.toml; \
	  done \
	  && for item in sim scripts tests designs grade_1200 Makefile; do ln -s $(CURDIR)/$$item $(GRADE_SOURCE)/$$item; done \
	  && ln -s .. $(GRADE_SOURCE)/build; })

# trial at placement: the slice placed and repaired, its views written from
# that database, and the top placed against them
grade-slice-place: grade-source
	$(GRADE_MAKE) slice

grade-top-place: grade-slice-place
	$(GRADE_MAKE) slice-views VIEW_STAGE=repair
	$(GRADE_MAKE) top-report

grade-place: grade-top-place

# the grade's bench and model differ from release 1.2.1's in the
# identification constants alone
.PHONY: check-grade-bench check-release-inputs grade-ci-place grade-top-synth
check-grade-bench: grade-source
	@bash scripts/grade_bench.sh $(METAL_SOURCE) $(GRADE_SOURCE)

# release 1.2.1's build inputs as they were released
check-release-inputs:
	@bash scripts/release_inputs.sh check

# CI: the grade's slice through global placement and its top synthesised
grade-ci-place: grade-source
	$(GRADE_MAKE) ci-place

grade-top-synth: grade-source
	$(GRADE_MAKE) top-synth

# both levels to GDS with their views, the slice's first
.PHONY: grade-slice grade-top grade-layouts
grade-slice: grade-source
	$(GRADE_MAKE) slice-views

grade-top: grade-slice
	$(GRADE_MAKE) top-views

grade-layouts: grade-top

# The own checks run in the copy, where build is the grade's folder and the
# configurations and constraints are the grade's; LAYOUTS=build takes the
# grade's layouts and slice views.
GRADE_CHECK := $(GRADE_MAKE) LAYOUTS=build

# the grade's design files as the copy names them, for make four-state there
.PHONY: grade-four-state-files
grade-four-state-files:
	@python3 -c 'import json; print(" ".join(f.replace("$(GRADE_SOURCE)/", "") for f in json.load(open("designs/erodium_smu_1200.json"))["files"]))'

.PHONY: grade-flat-results grade-handoff-sdc
grade-flat-results: grade-layouts
	$(GRADE_CHECK) flat-results

grade-handoff-sdc: grade-layouts
	$(GRADE_MAKE) handoff-sdc

# what chip integration takes of the grade, as for release 1.2.1
GRADE_HANDOFF := $(GRADE_BUILD)/handoff
.PHONY: grade-handoff grade-check-spares grade-check-identification grade-check-handoff-sdc
grade-check-spares: grade-layouts
	$(GRADE_CHECK) check-spares

grade-check-identification: grade-layouts
	$(GRADE_CHECK) check-identification IDENTIFICATION_PACKAGE=rtl/smu_pkg.sv

grade-handoff: HANDOFF := $(GRADE_HANDOFF)
grade-handoff: grade-handoff-sdc grade-flat-results grade-check-spares grade-check-identification
	@test -n "$(handoff_commit)" || { echo "handoff: FAIL: no commit to name"; exit 1; }
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/smu_slice $(HANDOFF)/erodium_smu $(HANDOFF)/constraints $(HANDOFF)/flat
	@printf 'path\twhat\tlevel\tcorner\tmode\tcommit\tsha256\n' > $(HANDOFF)/MANIFEST.tsv

	@$(call handoff_copy,$(GRADE_BUILD)/smu_slice/views/smu_slice.gds,smu_slice/smu_slice.gds,layout,smu_slice,-,-)
	@$(call handoff_copy,$(GRADE_BUILD)/smu_slice/views/smu_slice.lef,smu_slice/smu_slice.lef,abstract,smu_slice,-,-)
	@$(foreach corner,ss tt ff,$(call handoff_copy,$(GRADE_BUILD)/smu_slice/views/smu_slice_$(corner).lib,smu_slice/smu_slice_$(corner).lib,timing view,smu_slice,$(shell echo $(corner) | tr a-z A-Z),func);)
	@$(call handoff_copy,$(GRADE_BUILD)/smu_slice/views/smu_slice.v,smu_slice/smu_slice.v,netlist,smu_slice,-,-)
	@$(call handoff_copy,$(GRADE_BUILD)/smu_slice/final.spef,smu_slice/smu_slice.spef,parasitics for every corner,smu_slice,-,-)
	@$(call handoff_copy,$(GRADE_BUILD)/spares/smu_slice_spares.tsv,smu_slice/smu_slice_spares.tsv,spare cell map,smu_slice,-,-)
	@$(call handoff_copy,$(GRADE_SOURCE)/constraints/smu_slice_budgets.tsv,smu_slice/smu_slice_budgets.tsv,port budgets before and after the rebudget,smu_slice,-,func)

	@$(call handoff_copy,$(GRADE_BUILD)/erodium_smu/final.gds,erodium_smu/erodium_smu.gds,layout with the slice layouts,erodium_smu,-,-)
	@$(call handoff_copy,$(GRADE_BUILD)/erodium_smu/views/erodium_smu.lef,erodium_smu/erodium_smu.lef,abstract,erodium_smu,-,-)
	@$(foreach corner,ss tt ff,$(call handoff_copy,$(GRADE_BUILD)/erodium_smu/views/erodium_smu_$(corner).lib,erodium_smu/erodium_smu_$(corner).lib,timing view,erodium_smu,$(shell echo $(corner) | tr a-z A-Z),func);)
	@$(call handoff_copy,$(GRADE_BUILD)/erodium_smu/final.v,erodium_smu/erodium_smu.v,netlist,erodium_smu,-,-)
	@$(call handoff_copy,$(GRADE_BUILD)/erodium_smu/final.spef,erodium_smu/erodium_smu.spef,parasitics for every corner,erodium_smu,-,-)
	@$(call handoff_copy,$(GRADE_BUILD)/spares/erodium_smu_spares.tsv,erodium_smu/erodium_smu_spares.tsv,spare cell map,erodium_smu,-,-)
	@$(call handoff_copy,$(GRADE_BUILD)/identification/identification.tsv,erodium_smu/identification.tsv,identification register 0x07,erodium_smu,-,-)

	@$(foreach mode,func shift, \
	  $(call handoff_copy,$(GRADE_BUILD)/smu_slice/handoff/smu_slice_$(mode).sdc,constraints/smu_slice_$(mode).sdc,constraints with the reference pin of each budget,smu_slice,-,$(mode)); \
	  $(call handoff_copy,$(GRADE_BUILD)/erodium_smu/handoff/erodium_smu_$(mode).sdc,constraints/erodium_smu_$(mode).sdc,constraints with the reference pin of each budget,erodium_smu,-,$(mode));)

	@$(foreach mode,func shift,$(foreach corner,SS FF, \
	  $(call handoff_copy,$(GRADE_BUILD)/flat/$(mode)_$(corner).paths.rpt,flat/$(mode)_$(corner).paths.rpt,flat timing worst paths,both,$(corner),$(mode)); \
	  $(call handoff_copy,$(GRADE_BUILD)/flat/$(mode)_$(corner).wrap.rpt,flat/$(mode)_$(corner).wrap.rpt,flat timing of the two wraps,both,$(corner),$(mode));))
	@$(call handoff_copy,$(GRADE_BUILD)/flat/instance_slack.tsv,flat/instance_slack.tsv,flat slack of each slice port group in each instance,both,-,func)
	@$(call handoff_copy,$(GRADE_BUILD)/flat/instance_slack.rst,flat/instance_slack.rst,flat slack of each slice port group in each instance,both,-,func)

	@listed=0; \
	  while IFS=$$'\t' read -r path what level corner mode commit sum; do \
	    [ "$$path" = path ] && continue; \
	    [ $${#sum} -eq 64 ] || { echo "handoff: FAIL: unparsed manifest row for $$path"; exit 1; }; \
	    [ -s "$(HANDOFF)/$$path" ] || { echo "handoff: FAIL: $$path is missing or empty"; exit 1; }; \
	    listed=$$((listed + 1)); \
	  done < $(HANDOFF)/MANIFEST.tsv; \
	  echo "handoff: $$listed files, each in $(HANDOFF)/MANIFEST.tsv"
	@$(MAKE) --no-print-directory check-handoff-sdc HANDOFF=$(HANDOFF) HANDOFF_CHECK=$(GRADE_BUILD)/handoff_check
