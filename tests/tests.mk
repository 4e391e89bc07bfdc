# gate-level scan shift, four-state reset, reset race, bump list, spare cell
# and identification checks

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

# a core reset in the middle of a register read, swept across the clk period
# and the transfer, with the request synchronizer taking a reset that arrives
# between edges one edge late
RESET_RACE_OUT ?= build/reset_race
RESET_RACE_FILES ?= $(FOUR_STATE_FILES)
RESET_RACE_TIMEOUT ?= 150

.PHONY: reset-race

reset-race:
	@mkdir -p $(RESET_RACE_OUT)
	@rm -f $(RESET_RACE_OUT)/reset_race.vvp $(RESET_RACE_OUT)/compile.log $(RESET_RACE_OUT)/sim.log
	@test -n "$(RESET_RACE_FILES)" || { echo "reset-race: FAIL: no design files"; exit 1; }
	@for file in $(RESET_RACE_FILES) sim/fakeregfile_128x64.sv $(FOUR_STATE_CELLS) tests/reset_race_tb.sv; do \
	  test -f $$file || { echo "reset-race: FAIL: missing $$file"; exit 1; }; \
	done
	@iverilog -g2012 -s reset_race_tb -o $(RESET_RACE_OUT)/reset_race.vvp \
	  $(RESET_RACE_FILES) sim/fakeregfile_128x64.sv -l $(FOUR_STATE_CELLS) tests/reset_race_tb.sv \
	  > $(RESET_RACE_OUT)/compile.log 2>&1 \
	  || { cat $(RESET_RACE_OUT)/compile.log; echo "reset-race: FAIL: compile"; exit 1; }
	@status=0; \
	  timeout $(RESET_RACE_TIMEOUT) vvp -n $(RESET_RACE_OUT)/reset_race.vvp > $(RESET_RACE_OUT)/sim.log 2>&1 || status=$$?; \
	  grep -E "FAIL|PASS|ERROR|FATAL" $(RESET_RACE_OUT)/sim.log | head -20 || true; \
	  if [ $$status -eq 124 ]; then \
	    echo "reset-race: FAIL: timed out after $(RESET_RACE_TIMEOUT) s"; exit 1; \
	  elif [ $$status -ne 0 ] || grep -qE "FAIL|ERROR" $(RESET_RACE_OUT)/sim.log \
	    || ! grep -q "^reset-race: PASS" $(RESET_RACE_OUT)/sim.log; then \
	    echo "reset-race: FAIL, see $(RESET_RACE_OUT)/sim.log"; exit 1; \
	  fi

# the sign-off bump list against the one that the top's grid stage wrote
BUMPS_SIGNOFF ?= signoff/erodium_smu.toml
BUMPS_GRID ?= $(layouts_erodium_smu)/erodium_smu/power_sources.toml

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
