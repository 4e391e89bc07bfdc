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
