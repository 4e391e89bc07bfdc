LEVEL ?= smu_slice
IR_DROP_OUT ?= build/ir_drop/$(LEVEL)
# release 1.1: make ir-drop LAYOUTS=build, which also takes its slice views
IR_DROP_DB ?= $(layouts_$(LEVEL))/$(LEVEL)/final.odb
IR_DROP_SPEF ?= $(layouts_$(LEVEL))/$(LEVEL)/final.spef
# the top's slices at the power that the slice's own run wrote, fed from the
# bumps of the top's sign-off configuration
IR_DROP_SLICE_POWER ?= build/ir_drop/smu_slice/power.txt
IR_DROP_SOURCES ?= signoff/erodium_smu.toml
IR_DROP_TIMEOUT ?= 900

.PHONY: ir-drop

# static IR drop of a level's final layout on a vectorless power estimate at TT
ir-drop:
	@mkdir -p $(IR_DROP_OUT)
	@rm -f $(IR_DROP_OUT)/$(LEVEL).log $(IR_DROP_OUT)/*_voltage.csv $(IR_DROP_OUT)/*_sources.csv $(IR_DROP_OUT)/power.txt
	@log=$(IR_DROP_OUT)/$(LEVEL).log; status=0; \
	  IR_DROP_LEVEL=$(LEVEL) IR_DROP_DB=$(IR_DROP_DB) IR_DROP_SPEF=$(IR_DROP_SPEF) IR_DROP_OUT=$(IR_DROP_OUT) \
	  IR_DROP_SLICE_POWER=$(IR_DROP_SLICE_POWER) IR_DROP_SOURCES=$(IR_DROP_SOURCES) SLICE_VIEWS=$(SLICE_VIEWS) \
	    timeout $(IR_DROP_TIMEOUT) openroad -no_init -no_splash -exit -threads 3 scripts/ir_drop.tcl > $$log 2>&1 \
	    || status=$$?; \
	  grep -E "^(power|VDD|VSS):" $$log || true; \
	  verdict=$$(tail -1 $$log); \
	  if [ $$status -eq 124 ]; then \
	    echo "ir-drop: FAIL: timed out after $(IR_DROP_TIMEOUT) s"; exit 1; \
	  elif [ $$status -eq 0 ] && [ "$$verdict" = "ir-drop: met" ]; then \
	    echo "$$verdict"; \
	  elif [[ "$$verdict" == "ir-drop: FAIL: "* ]]; then \
	    echo "$$verdict"; exit 1; \
	  else \
	    tail -5 $$log; echo "ir-drop: FAIL: no verdict, see $$log"; exit 1; \
	  fi
