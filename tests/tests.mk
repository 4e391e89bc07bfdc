# gate-level scan shift, four-state reset, bump list, spare cell and
# identification checks

DB ?= build/smu_slice/place.odb
# the slice under a top's chains; release 1.1: SLICE_DB=build/smu_slice/final.v
SLICE_DB ?= $(layouts_smu_slice)/smu_slice/final.v
SCAN_SHIFT_OUT ?= build/scan_shift
FOUR_STATE_OUT ?= build/four_state
FOUR_STATE_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/erodium_smu.json"))["files"]))')
# the kit's own model of the cells that the RTL instantiates (the revision ties)
FOUR_STATE_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: scan-shift four-state

# trace and shift every scan chain of a slice or top netlist (.odb or .v)
scan-shift:
	python3 scripts/scan_shift.py $(DB) --slice $(SLICE_DB) --out $(SCAN_SHIFT_OUT)

# no control output unknown after the minimum reset
four-state:
	@mkdir -p $(FOUR_STATE_OUT)
	@rm -f $(FOUR_STATE_OUT)/four_state.vvp $(FOUR_STATE_OUT)/sim.log
	@test -n "$(FOUR_STATE_FILES)" || { echo "four-state: FAIL: no design files"; exit 1; }
	@iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_OUT)/four_state.vvp \
	  $(FOUR_STATE_FILES) sim/fakeregfile_128x64.sv -l $(FOUR_STATE_CELLS) tests/four_state_tb.sv \
	  > $(FOUR_STATE_OUT)/compile.log 2>&1 \
	  || { cat $(FOUR_STATE_OUT)/compile.log; echo "four-state: FAIL: compile"; exit 1; }
	@status=0; \
	  timeout 100 vvp -n $(FOUR_STATE_OUT)/four_state.vvp > $(FOUR_STATE_OUT)/sim.log 2>&1 || status=$$?; \
	  grep -E "FAIL|PASS|ERROR|FATAL" $(FOUR_STATE_OUT)/sim.log | head -20; \
	  if [ $$status -ne 0 ] || grep -qE "FAIL|ERROR" $(FOUR_STATE_OUT)/sim.log \
	    || ! grep -q "four-state: PASS" $(FOUR_STATE_OUT)/sim.log; then \
	    echo "four-state: FAIL, see $(FOUR_STATE_OUT)/sim.log"; exit 1; \
	  fi

# the sign-off bump list against the one that the top's grid stage wrote
# The ECO keeps release 1.1's floorplan and power grid, so the list is still
# the one of release 1.1's grid stage.
BUMPS_SIGNOFF ?= signoff/erodium_smu.toml
BUMPS_GRID ?= build/erodium_smu/power_sources.toml

.PHONY: check-bumps
check-bumps:
	@python3 scripts/check_bumps.py $(BUMPS_SIGNOFF) $(BUMPS_GRID)

# spare cells of a level's final layout, with its spare map; both levels
# unless LEVEL is given
SPARES_OUT ?= build/spares
SPARES_TIMEOUT ?= 900
spares_levels := $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL),smu_slice erodium_smu)

.PHONY: check-spares
check-spares:
	@mkdir -p $(SPARES_OUT)
	@for level in $(spares_levels); do \
	  log=$(SPARES_OUT)/$$level.log; status=0; \
	  rm -f $(SPARES_OUT)/$${level}_spares.tsv; \
	  SPARES_DB=$$([ $$level = smu_slice ] && echo $(layouts_smu_slice) || echo $(layouts_erodium_smu))/$$level/final.odb SPARES_LEVEL=$$level SPARES_OUT=$(SPARES_OUT) \
	  SPARES_SLICE_LEF=$(SLICE_VIEWS)/smu_slice.lef \
	    timeout $(SPARES_TIMEOUT) openroad -no_init -exit -threads 2 scripts/check_spares.tcl > $$log 2>&1 \
	    || status=$$?; \
	  grep "^spares: [0-9]" $$log || true; \
	  verdict=$$(tail -1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "spares: PASS" ] && [ -s $(SPARES_OUT)/$${level}_spares.tsv ]; then \
	    echo "$$level $$verdict"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "$$level spares: FAIL: timed out after $(SPARES_TIMEOUT) s"; exit 1; \
	  elif [[ "$$verdict" == "spares: FAIL: "* ]]; then \
	    echo "$$level $$verdict"; exit 1; \
	  else \
	    tail -5 $$log; echo "$$level spares: FAIL: no verdict or no spare map, see $$log"; exit 1; \
	  fi; \
	done

# the identification register's value, its revision from the tie pairs of
# the top's final layout and its other fields from the package
IDENTIFICATION_DB ?= $(layouts_erodium_smu)/erodium_smu/final.odb
IDENTIFICATION_PACKAGE ?= $(METAL_SOURCE)/rtl/smu_pkg.sv
IDENTIFICATION_OUT ?= build/identification

.PHONY: check-identification
check-identification:
	@mkdir -p $(IDENTIFICATION_OUT)
	@log=$(IDENTIFICATION_OUT)/identification.log; status=0; \
	  IDENTIFICATION_DB=$(IDENTIFICATION_DB) IDENTIFICATION_PACKAGE=$(IDENTIFICATION_PACKAGE) \
	  IDENTIFICATION_OUT=$(IDENTIFICATION_OUT) \
	    timeout 600 openroad -no_init -exit -threads 2 scripts/identification.tcl > $$log 2>&1 \
	    || status=$$?; \
	  grep -E "^(revision|identification)" $$log | grep -v "^identification: " || true; \
	  verdict=$$(tail -1 $$log); \
	  if [ $$status -eq 0 ] && [[ "$$verdict" == "identification: PASS"* ]] && [ -s $(IDENTIFICATION_OUT)/identification.tsv ]; then \
	    echo "$$verdict"; \
	  elif [[ "$$verdict" == "identification: FAIL: "* ]]; then \
	    echo "$$verdict"; exit 1; \
	  else \
	    tail -5 $$log; echo "identification: FAIL: no verdict, see $$log"; exit 1; \
	  fi

# every GDS layer of two top layouts compared, for a change in metal alone
MASKS_BEFORE ?= build/eco/erodium_smu/final.gds
MASKS_AFTER ?= build/metal/erodium_smu/final.gds
MASKS_OUT ?= build/masks
MASKS_TIMEOUT ?= 1800

.PHONY: check-masks
check-masks:
	@mkdir -p $(MASKS_OUT)
	@log=$(MASKS_OUT)/masks.log; status=0; \
	  rm -f $(MASKS_OUT)/masks.tsv; \
	  timeout $(MASKS_TIMEOUT) $(PYTHON_EXE) scripts/compare_masks.py $(MASKS_BEFORE) $(MASKS_AFTER) \
	    --tech $(platform_dir)/KLayout/asap7.lyt --out $(MASKS_OUT) --threads 4 > $$log 2>&1 \
	    || status=$$?; \
	  grep "^masks: " $$log | grep -v "^masks: \(PASS\|FAIL\): " || true; \
	  verdict=$$(tail -1 $$log); \
	  if [ $$status -eq 0 ] && [[ "$$verdict" == "masks: PASS: "* ]] && [ -s $(MASKS_OUT)/masks.tsv ]; then \
	    echo "$$verdict"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "masks: FAIL: timed out after $(MASKS_TIMEOUT) s"; exit 1; \
	  elif [[ "$$verdict" == "masks: FAIL: "* ]]; then \
	    echo "$$verdict"; exit 1; \
	  else \
	    tail -5 $$log; echo "masks: FAIL: no verdict or no table, see $$log"; exit 1; \
	  fi
