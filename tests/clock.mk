LEVEL ?= smu_slice
CLOCK_TREE_OUT ?= build/clock_tree/$(LEVEL)
# release 1.1: make clock-tree LAYOUTS=build, which also takes its slice views
CLOCK_TREE_DB ?= $(layouts_$(LEVEL))/$(LEVEL)/final.odb
CLOCK_TREE_SPEF ?= $(layouts_$(LEVEL))/$(LEVEL)/final.spef
# constraints in place of the level's, for trying a limit; MODE in the path
# stands for func or shift
CLOCK_TREE_SDC ?=
CLOCK_TREE_TIMEOUT ?= 1200

clock_tree_sessions := $(foreach mode,func shift,$(foreach corner,SS TT FF,clock-tree-$(mode)-$(corner)))

.PHONY: clock-tree $(clock_tree_sessions)

# one session a mode and corner, two at a time
clock-tree:
	@mkdir -p $(CLOCK_TREE_OUT)
	@rm -f $(CLOCK_TREE_OUT)/*.tsv $(CLOCK_TREE_OUT)/*.sdc $(CLOCK_TREE_OUT)/*.log $(CLOCK_TREE_OUT)/summary.txt
	@$(MAKE) --no-print-directory -j2 --output-sync=target $(clock_tree_sessions) \
	  || { echo "clock-tree: FAIL: not every session finished"; exit 1; }
	@CLOCK_TREE_STEP=summary CLOCK_TREE_LEVEL=$(LEVEL) CLOCK_TREE_OUT=$(CLOCK_TREE_OUT) CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
	  tclsh scripts/clock_tree.tcl

$(clock_tree_sessions): clock-tree-%:
	@mkdir -p $(CLOCK_TREE_OUT)
	@log=$(CLOCK_TREE_OUT)/$(subst -,_,$*).log; \
	  CLOCK_TREE_STEP=session CLOCK_TREE_LEVEL=$(LEVEL) CLOCK_TREE_OUT=$(CLOCK_TREE_OUT) \
	  CLOCK_TREE_MODE=$(word 1,$(subst -, ,$*)) CLOCK_TREE_CORNER=$(word 2,$(subst -, ,$*)) \
	  CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
	    timeout $(CLOCK_TREE_TIMEOUT) openroad -no_init -no_splash -exit -threads 2 scripts/clock_tree.tcl > $$log 2>&1 \
	    || { status=$$?; tail -5 $$log; \
	         if [ $$status -eq 124 ]; then echo "clock-tree: FAIL: $(subst -, ,$*) timed out after $(CLOCK_TREE_TIMEOUT) s"; \
	         else echo "clock-tree: FAIL: $(subst -, ,$*), see $$log"; fi; \
	         exit 1; }; \
	  tail -1 $$log
