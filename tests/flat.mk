# release 1.1's layouts, with results of their own:
# make flat-results LAYOUTS=build FLAT_OUT=build/flat_release_1.1
FLAT_OUT ?= build/flat
# ASAP7 has one extraction corner, so one SPEF serves SS and FF; CORNER in a
# parasitics path stands for SS or FF where there are two
SLICE_NETLIST ?= $(layouts_smu_slice)/smu_slice/final.v
SLICE_SPEF ?= $(layouts_smu_slice)/smu_slice/final.spef
TOP_NETLIST ?= $(layouts_erodium_smu)/erodium_smu/final.v
TOP_SPEF ?= $(layouts_erodium_smu)/erodium_smu/final.spef
# development only: times without parasitics, which is no result
NO_SPEF ?= 0
FLAT_TIMEOUT ?= 3600

LEVEL ?= smu_slice
TARGETS_OUT ?= build/targets
# DB has another default in the gate-level checks, so here it counts only
# when given on the command line or in the environment
targets_db_default := $(wildcard $(layouts_$(LEVEL))/$(LEVEL)/final.odb)
targets_db := $(if $(filter command line environment,$(origin DB)),$(DB),$(targets_db_default))

.PHONY: flat-timing flat-results targets

flat-timing:
	@FLAT_STEP=budgets FLAT_OUT=$(FLAT_OUT) tclsh scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.tsv $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.rst $(FLAT_OUT)/summary.txt
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	    FLAT_STEP=session FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_NO_SPEF=$(NO_SPEF) \
	    SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	      timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "flat-timing: FAIL, see $$log"; exit 1; }; \
	    tail -1 $$log; \
	  done; \
	done
	@for corner in SS FF; do \
	  log=$(FLAT_OUT)/func_$${corner}_alone.log; \
	  FLAT_STEP=alone FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_NO_SPEF=$(NO_SPEF) \
	  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "flat-timing: FAIL, see $$log"; exit 1; }; \
	  tail -1 $$log; \
	done
	@FLAT_STEP=summary FLAT_OUT=$(FLAT_OUT) FLAT_NO_SPEF=$(NO_SPEF) tclsh scripts/flat_timing.tcl

# flat timing for the hand-off, run again only when its inputs change
flat_spefs := $(sort $(foreach corner,SS FF,$(subst CORNER,$(corner),$(SLICE_SPEF) $(TOP_SPEF))))
flat_inputs := $(SLICE_NETLIST) $(TOP_NETLIST) $(flat_spefs) scripts/flat_timing.tcl scripts/sta_session.tcl \
  flow/platform.tcl flow/smu_slice/config.tcl flow/erodium_smu/config.tcl \
  $(sort $(wildcard constraints/*)) signoff/smu_slice.toml

# The command is make, not $(MAKE), because make -n runs any line that names
# $(MAKE) and would leave a stamp for a run that never happened.
flat-results: BUILD := $(FLAT_OUT)
flat-results:
	@test "$(NO_SPEF)" = 0 || { echo "flat-results: FAIL: timing without parasitics is no result"; exit 1; }
	$(call stage,flat,$(flat_inputs),$(FLAT_OUT)/instance_slack.rst,make --no-print-directory flat-timing)

targets:
	@mkdir -p $(TARGETS_OUT)
	@test -n "$(targets_db)" || { echo "targets: FAIL: no database for $(LEVEL)"; exit 1; }
	@log=$(TARGETS_OUT)/$(LEVEL).log; \
	  TARGETS_DB=$(targets_db) TARGETS_LEVEL=$(LEVEL) TARGETS_OUT=$(TARGETS_OUT) \
	    timeout 600 openroad -no_init -no_splash -exit -threads 2 scripts/targets.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "targets: FAIL, see $$log"; exit 1; }; \
	  sed -n '/^targets/,$$p' $$log
