# Read-back of the hand-off views, each in the tool that would use it

VIEWS_CHECK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(VIEWS_CHECK_PROJECT)/build/views
VIEWS_CHECK_LEVELS ?= rop_lane rop_top
VIEWS_CHECK_CORNERS ?= slow typical fast
VIEWS_CHECK_LOGS = $(abspath $(VIEWS_DIR))/check
VIEWS_CHECK_CASES := $(VIEWS_CHECK_PROJECT)/tests/cases/views

# Each arc listing of the top's netlist times 16 lanes flat
VIEWS_ARCS_TIMEOUT ?= 1800

views_check_need = @test -d $(1) || { echo "$(2): $(1) is missing; make views collects the views"; exit 1; }

.PHONY: views-check views-check-fault views-check-fault-arc views-check-fault-constraint

# The views as make views left them, which this never rebuilds: each level
# in OpenROAD once a corner, a session each, and its GDS in KLayout. At each
# corner the view's port timing is then compared with the routed netlist's
# in OpenSTA (scripts/view_arcs.tcl and view_arcs.py).
views-check:
	$(call views_check_need,$(VIEWS_DIR),$@)
	@mkdir -p $(VIEWS_CHECK_LOGS)
	@failed=""; \
	for level in $(VIEWS_CHECK_LEVELS); do \
	  if [ ! -d $(VIEWS_DIR)/$$level ]; then \
	    echo "views-check: $(VIEWS_DIR)/$$level is missing"; failed="$$failed $$level"; continue; \
	  fi; \
	  for corner in $(VIEWS_CHECK_CORNERS); do \
	    log=$(VIEWS_CHECK_LOGS)/$${level}_$$corner.log; \
	    if VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner \
	       openroad -exit -no_splash -threads 1 $(VIEWS_CHECK_PROJECT)/scripts/read_views.tcl > $$log 2>&1; then \
	      grep -E '^(LEF|Liberty|worst slack|Netlist) ' $$log | sed "s/^/$$level $$corner: /"; \
	    else \
	      echo "views-check: $$level $$corner failed, see $$log"; tail -n 3 $$log; failed="$$failed $${level}_$$corner"; \
	    fi; \
	    for source in view netlist; do \
	      tool=$$([ $$source = view ] && echo openroad || echo sta); \
	      VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner ARCS_SOURCE=$$source \
	        timeout $(VIEWS_ARCS_TIMEOUT) $$tool -exit -no_splash -threads 1 \
	        $(VIEWS_CHECK_PROJECT)/scripts/view_arcs.tcl > $(VIEWS_CHECK_LOGS)/$${level}_$${corner}_arcs_$$source.log 2>&1 & \
	    done; \
	    wait; \
	    $(PYTHON) $(VIEWS_CHECK_PROJECT)/scripts/view_arcs.py \
	      $(VIEWS_CHECK_LOGS)/$${level}_$${corner}_arcs_view.log $(VIEWS_CHECK_LOGS)/$${level}_$${corner}_arcs_netlist.log \
	      2>&1 | tee $(VIEWS_CHECK_LOGS)/$${level}_$${corner}_arcs.txt; \
	    if [ $${PIPESTATUS[0]} -ne 0 ]; then failed="$$failed $${level}_$${corner}_arcs"; fi; \
	  done; \
	  log=$(VIEWS_CHECK_LOGS)/$${level}_gds.log; \
	  if klayout -zz -r $(VIEWS_CHECK_PROJECT)/scripts/read_gds.py \
	       -rd gds=$(VIEWS_DIR)/$$level/6_final.gds -rd top=$$level > $$log 2>&1; then \
	    grep -E '^(Top cell|Layers|Cells)' $$log | sed "s/^/$$level gds: /"; \
	  else \
	    echo "views-check: $$level GDS failed, see $$log"; tail -n 3 $$log; failed="$$failed $${level}_gds"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi; \
	echo "views-check: every view read back"

# Fault: the lane's views with an abstract whose macro has another name
VIEWS_CHECK_FAULT = $(VIEWS_CHECK_LOGS)/fault

views-check-fault:
	$(call views_check_need,$(VIEWS_DIR)/rop_lane,$@)
	rm -rf $(VIEWS_CHECK_FAULT)
	mkdir -p $(VIEWS_CHECK_FAULT)/rop_lane
	ln -s $(abspath $(VIEWS_DIR))/rop_lane/* $(VIEWS_CHECK_FAULT)/rop_lane/
	ln -sf $(VIEWS_CHECK_CASES)/rop_lane_renamed.lef $(VIEWS_CHECK_FAULT)/rop_lane/rop_lane.lef
	@! $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_CHECK_FAULT) VIEWS_CHECK_LEVELS=rop_lane \
	  || { echo "views-check-fault: renamed macro not caught"; exit 1; }
	@grep -q 'has no macro rop_lane' $(VIEWS_CHECK_FAULT)/check/rop_lane_slow.log \
	  || { echo "views-check-fault: the check failed, but not on the renamed macro"; exit 1; }
	@echo "views-check-fault: renamed macro caught"

# Fault: the lane's slow view with one earliest arc 5 ps later than measured
VIEWS_CHECK_MOVED = $(VIEWS_CHECK_LOGS)/moved

views-check-fault-arc:
	$(call views_check_need,$(VIEWS_DIR)/rop_lane,$@)
	rm -rf $(VIEWS_CHECK_MOVED)
	mkdir -p $(VIEWS_CHECK_MOVED)/rop_lane
	ln -s $(abspath $(VIEWS_DIR))/rop_lane/* $(VIEWS_CHECK_MOVED)/rop_lane/
	rm $(VIEWS_CHECK_MOVED)/rop_lane/rop_lane_slow.lib
	$(PYTHON) $(VIEWS_CHECK_CASES)/move_arc.py $(VIEWS_DIR)/rop_lane/rop_lane_slow.lib \
	  'cxw_out[1]' 5.0 > $(VIEWS_CHECK_MOVED)/rop_lane/rop_lane_slow.lib
	@! $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_CHECK_MOVED) VIEWS_CHECK_LEVELS=rop_lane \
	  VIEWS_CHECK_CORNERS=slow || { echo "views-check-fault-arc: moved arc not caught"; exit 1; }
	@grep -q '^  min_[a-z0-9_]* cxw_out\[1\]: view' $(VIEWS_CHECK_MOVED)/check/rop_lane_slow_arcs.txt \
	  || { echo "views-check-fault-arc: the check failed, but not on the moved arc"; exit 1; }
	@echo "views-check-fault-arc: moved arc caught"

# Fault: the lane's slow view with one input's hold constraint 5 ps lower
# at a 320 ps input transition
VIEWS_CHECK_LOWERED = $(VIEWS_CHECK_LOGS)/lowered

views-check-fault-constraint:
	$(call views_check_need,$(VIEWS_DIR)/rop_lane,$@)
	rm -rf $(VIEWS_CHECK_LOWERED)
	mkdir -p $(VIEWS_CHECK_LOWERED)/rop_lane
	ln -s $(abspath $(VIEWS_DIR))/rop_lane/* $(VIEWS_CHECK_LOWERED)/rop_lane/
	rm $(VIEWS_CHECK_LOWERED)/rop_lane/rop_lane_slow.lib
	$(PYTHON) $(VIEWS_CHECK_CASES)/move_constraint.py $(VIEWS_DIR)/rop_lane/rop_lane_slow.lib \
	  'op_data[8]' 5.0 > $(VIEWS_CHECK_LOWERED)/rop_lane/rop_lane_slow.lib
	@! $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_CHECK_LOWERED) VIEWS_CHECK_LEVELS=rop_lane \
	  VIEWS_CHECK_CORNERS=slow || { echo "views-check-fault-constraint: lowered constraint not caught"; exit 1; }
	@grep -q '^  hold_[a-z]*_320_clock[0-9]* op_data\[8\]: view' $(VIEWS_CHECK_LOWERED)/check/rop_lane_slow_arcs.txt \
	  || { echo "views-check-fault-constraint: the check failed, but not on the lowered constraint"; exit 1; }
	@echo "views-check-fault-constraint: lowered constraint caught"
