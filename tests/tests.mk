# gate-level scan shift, four-state reset and bump list checks

DB ?= build/smu_slice/place.odb
SLICE_DB ?= build/smu_slice/final.v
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
BUMPS_SIGNOFF ?= signoff/erodium_smu.toml
BUMPS_GRID ?= build/erodium_smu/power_sources.toml

.PHONY: check-bumps
check-bumps:
	@python3 scripts/check_bumps.py $(BUMPS_SIGNOFF) $(BUMPS_GRID)
