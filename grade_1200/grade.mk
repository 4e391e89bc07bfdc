GRADE_BUILD := build/grade_1200
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_PATCHES := grade_1200/rtl.patch grade_1200/bench.patch
grade_overlay := $(sort $(shell find grade_1200/flow grade_1200/constraints -type f))
GRADE_MAKE := $(MAKE) --no-print-directory -C $(GRADE_SOURCE)

.PHONY: grade-source grade-slice-place grade-top-place grade-place

# Speed grade 1200 is built by release 1.2.1's flow in a copy of the
# checkout. The copy holds release 1.2.1's RTL, bench and model with the
# grade's patches applied, links to the flow and constraints with the
# grade's own files in their place, and builds into build/grade_1200, so that
# release 1.2.1's inputs and build folders stay as they are. Each level's
# file that takes the place of one of release 1.2.1's finds that one beside
# it as release_NAME, so that the grade's configuration reads release 1.2.1's
# and changes only what the grade needs.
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
	  && for item in sim scripts tests designs signoff grade_1200 Makefile; do ln -s $(CURDIR)/$$item $(GRADE_SOURCE)/$$item; done \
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
