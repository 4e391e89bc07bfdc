ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth

# Release 1.1's sources are kept as they are, so that make still builds its
# layouts. Release 1.2 is its RTL and bench with the patch applied, in a
# copy whose flow, constraints and models are the checkout's own.
eco-source: BUILD := $(ECO_BUILD)
eco-source:
	$(call stage,source,$(sort $(wildcard rtl/* tb/* model/*)) $(ECO_PATCHES),$(ECO_SOURCE)/rtl/smu_tie_pair.sv,{ \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model $(ECO_SOURCE) \
	  && for file in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) < $$file; done \
	  && for folder in flow constraints sim; do ln -s $(CURDIR)/$$folder $(ECO_SOURCE)/$$folder; done; })

# the patched top synthesised by the unchanged script, run in the copy
eco-synth: BUILD := $(ECO_BUILD)
eco-synth: eco-source
	$(call stage,synth,$(sort $(wildcard $(ECO_SOURCE)/rtl/*)) flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl flow/erodium_smu/config.tcl,$(ECO_BUILD)/erodium_smu/synth.v,{ \
	  mkdir -p $(ECO_BUILD)/erodium_smu \
	  && mkdir -p $(ECO_SOURCE)/build/erodium_smu && (cd $(ECO_SOURCE) && DESIGN=erodium_smu yosys -q -l build/erodium_smu/synth.log -c flow/synth.tcl > /dev/null) \
	  && cp $(ECO_SOURCE)/build/erodium_smu/synth.v $(ECO_SOURCE)/build/erodium_smu/synth_stat.txt $(ECO_BUILD)/erodium_smu/; })
