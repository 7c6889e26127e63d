# Flat timing across the hierarchy, and slice conformance in every lane instance
#
# Each target prints 'FIGURE name value' lines and fails on a miss or when it
# can't run. The plain targets read the routed results, and the -trial
# targets placed databases from before routing. Each -faults target runs its
# check on bad inputs and fails unless the check fails.

FLAT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_SCRIPTS := $(FLAT_PROJECT)/tests/checks
FLAT_CASES := $(FLAT_PROJECT)/tests/cases/checks
FLAT_WORK := $(FLAT_PROJECT)/build/checks_flat
FLAT_LANE_RESULTS := $(FLAT_PROJECT)/build/rop_lane/results/asap7/rop_lane/base
FLAT_TOP_RESULTS := $(FLAT_PROJECT)/build/rop_top/results/asap7/rop_top/base

.PHONY: check-flat-timing check-flat-timing-trial check-flat-timing-faults \
        check-slices-instances check-slices-instances-trial check-slices-instances-faults

# Flat timing
#
# One sta session for each mode and corner, since with several corners loaded
# the views mix. FLAT_JOBS sessions run at a time with FLAT_THREADS threads
# each, and every session runs even when another fails.
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_SDC_func := $(FLAT_PROJECT)/constraints/rop_top.sdc
FLAT_SDC_shift := $(FLAT_PROJECT)/constraints/rop_top_shift.sdc

# Netlists and parasitics from ORFS's results, or with FLAT_SOURCE=signoff
# from sign-off's output folders (layout/final.v, parasitics/SS.spef and
# FF.spef).
# ORFS extracts once, so both corners read its one SPEF. FLAT_TOP_SPEF and
# FLAT_LANE_SPEF override the parasitics of every corner.
FLAT_SOURCE ?= orfs
FLAT_TOP_SIGNOFF ?= $(FLAT_PROJECT)/build/signoff/rop_top
FLAT_LANE_SIGNOFF ?= $(FLAT_PROJECT)/build/signoff/rop_lane
ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_LANE_NETLIST ?= $(FLAT_LANE_SIGNOFF)/layout/final.v
flat_signoff_corner = $(if $(filter slow,$(1)),SS,FF)
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(FLAT_TOP_SIGNOFF)/parasitics/$(call flat_signoff_corner,$(1)).spef)
flat_lane_spef = $(or $(FLAT_LANE_SPEF),$(FLAT_LANE_SIGNOFF)/parasitics/$(call flat_signoff_corner,$(1)).spef)
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RESULTS)/6_final.v
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(FLAT_TOP_RESULTS)/6_final.spef)
flat_lane_spef = $(or $(FLAT_LANE_SPEF),$(FLAT_LANE_RESULTS)/6_final.spef)
endif

# The flow's own Liberty lists for each corner
flat_orfs_value = $(shell MAKEFLAGS= make --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLAT_PROJECT)/flow/rop_top/config.mk WORK_HOME=$(FLAT_WORK)/orfs \
  print-$(1) | sed 's/^[^:]*: //')
FLAT_LIBERTY_slow = $(call flat_orfs_value,WC_NLDM_LIB_FILES)
FLAT_LIBERTY_fast = $(call flat_orfs_value,BC_NLDM_LIB_FILES)

# One session: mode, corner, output folder, top netlist, lane netlist, then
# further settings. The log keeps the tool's warnings; the console shows the
# figures and verdict.
define flat_session
	@mkdir -p $(3)
	@start=$$(date +%s); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) \
	FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_REPORT_DIR=$(3) \
	FLAT_TOP_NETLIST=$(4) FLAT_LANE_NETLIST=$(5) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_LANE_SPEF=$(call flat_lane_spef,$(2)) \
	$(6) sta -no_splash -exit -threads $(FLAT_THREADS) $(FLAT_SCRIPTS)/flat_timing.tcl \
	  > $(3)/$(1)_$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|FAIL|NOTE|FLAT|Linked|Boundary|  )' $(3)/$(1)_$(2).log; \
	echo "$(1) $(2): $$(( $$(date +%s) - start )) s, log $(3)/$(1)_$(2).log"; \
	exit $$status
endef

check-flat-timing:
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix check-flat-timing-,$(FLAT_SESSIONS))

$(addprefix check-flat-timing-,$(FLAT_SESSIONS)): check-flat-timing-%:
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_WORK)/routed,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST))

# Trial before routing
# Netlists are written from placed databases. The top has no clock tree yet,
# so clocks are ideal, and there are no parasitics, only pin loads. The
# databases are no prerequisites, so that make never rebuilds a flow stage
# for a check.
FLAT_TRIAL_LANE_ODB ?= $(firstword $(wildcard $(addprefix $(FLAT_LANE_RESULTS)/,5_1_grt.odb 4_cts.odb 3_place.odb)) \
                         $(FLAT_LANE_RESULTS)/3_place.odb)
FLAT_TRIAL_TOP_ODB ?= $(FLAT_TOP_RESULTS)/3_6_place_repair_timing.odb
FLAT_TRIAL := $(FLAT_WORK)/trial
FLAT_TRIAL_SETTINGS := FLAT_PARASITICS=none FLAT_CLOCKS=ideal

define flat_netlist
	@test -f $(1) || { echo "$(1) not found"; exit 1; }
	@mkdir -p $(dir $(2))
	CHECK_ODB=$(1) CHECK_NETLIST=$(2) openroad -no_splash -exit -threads 1 \
	  $(FLAT_SCRIPTS)/write_netlist.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

.PHONY: flat-trial-netlists
flat-trial-netlists:
	$(call flat_netlist,$(FLAT_TRIAL_LANE_ODB),$(FLAT_TRIAL)/lane.v)
	$(call flat_netlist,$(FLAT_TRIAL_TOP_ODB),$(FLAT_TRIAL)/top.v)

check-flat-timing-trial: flat-trial-netlists
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix check-flat-timing-trial-,$(FLAT_SESSIONS)) \
	  FLAT_TRIAL_NETLISTS=

FLAT_TRIAL_NETLISTS ?= flat-trial-netlists

$(addprefix check-flat-timing-trial-,$(FLAT_SESSIONS)): check-flat-timing-trial-%: $(FLAT_TRIAL_NETLISTS)
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_TRIAL),$(FLAT_TRIAL)/top.v,$(FLAT_TRIAL)/lane.v,$(FLAT_TRIAL_SETTINGS))

# Bad inputs for flat timing
# A default run must refuse to time without SPEF, and a core clock of
# 600 ps must give a setup miss.
FLAT_FAULTS := $(FLAT_WORK)/faults

check-flat-timing-faults: flat-trial-netlists
	@mkdir -p $(FLAT_FAULTS)
	@! $(MAKE) --no-print-directory check-flat-timing-func-slow FLAT_WORK=$(FLAT_FAULTS)/no_spef \
	  FLAT_TOP_NETLIST=$(FLAT_TRIAL)/top.v FLAT_LANE_NETLIST=$(FLAT_TRIAL)/lane.v \
	  FLAT_TOP_SPEF=$(FLAT_FAULTS)/missing.spef || { echo "missing SPEF: not caught"; exit 1; }
	@grep -q 'FLAT TIMING FAIL: top SPEF .* not found' $(FLAT_FAULTS)/no_spef/routed/func_slow.log \
	  || { echo "missing SPEF: failed for another reason"; exit 1; }
	sed -e 's/-period 943 /-period 600 /' $(FLAT_SDC_func) > $(FLAT_FAULTS)/rop_top_600ps.sdc
	@if cmp -s $(FLAT_SDC_func) $(FLAT_FAULTS)/rop_top_600ps.sdc; then echo "fast clock: edit matched nothing"; exit 1; fi
	@! $(MAKE) --no-print-directory check-flat-timing-trial-func-slow FLAT_TRIAL=$(FLAT_FAULTS)/fast_clock \
	  FLAT_TRIAL_LANE_ODB=$(FLAT_TRIAL_LANE_ODB) FLAT_TRIAL_TOP_ODB=$(FLAT_TRIAL_TOP_ODB) \
	  FLAT_SDC_func=$(FLAT_FAULTS)/rop_top_600ps.sdc || { echo "fast clock: not caught"; exit 1; }
	@grep -q '^FAIL setup slack' $(FLAT_FAULTS)/fast_clock/func_slow.log \
	  || { echo "fast clock: failed for another reason"; exit 1; }
	@echo "every flat timing fault caught"

# Slice conformance in every lane instance
SLICES_TOP_ODB ?= $(FLAT_TOP_RESULTS)/6_final.odb
SLICES_LANE_ODB ?= $(FLAT_LANE_RESULTS)/6_final.odb
SLICES_TRIAL_TOP_ODB ?= $(FLAT_TOP_RESULTS)/3_6_place_repair_timing.odb
SLICES_TRIAL_LANE_ODB ?= $(FLAT_TRIAL_LANE_ODB)
SLICES_CHECK = openroad -no_splash -exit -threads 1 $(FLAT_SCRIPTS)/slice_conformance.tcl

check-slices-instances:
	SLICES_TOP_ODB=$(SLICES_TOP_ODB) SLICES_LANE_ODB=$(SLICES_LANE_ODB) $(SLICES_CHECK)

check-slices-instances-trial:
	SLICES_TOP_ODB=$(SLICES_TRIAL_TOP_ODB) SLICES_LANE_ODB=$(SLICES_TRIAL_LANE_ODB) $(SLICES_CHECK)

# Bad inputs for slice conformance
# Lane databases with one tap register 3 um off its slot, and with one tap
# register removed, each placed in the trial top.
SLICES_FAULTS := $(FLAT_WORK)/faults/slices

check-slices-instances-faults:
	@mkdir -p $(SLICES_FAULTS)
	@for fault in displaced missing; do \
	  FAULT_KIND=$$fault FAULT_LANE_ODB=$(SLICES_TRIAL_LANE_ODB) FAULT_OUTPUT=$(SLICES_FAULTS)/$$fault.odb \
	    openroad -no_splash -exit -threads 1 $(FLAT_CASES)/slice_fault.tcl > $(SLICES_FAULTS)/$$fault.make.log 2>&1 \
	    || { cat $(SLICES_FAULTS)/$$fault.make.log; echo "$$fault: no bad database"; exit 1; }; \
	  if SLICES_TOP_ODB=$(SLICES_TRIAL_TOP_ODB) SLICES_LANE_ODB=$(SLICES_FAULTS)/$$fault.odb \
	    $(SLICES_CHECK) > $(SLICES_FAULTS)/$$fault.log 2>&1; then \
	    echo "$$fault register: not caught"; exit 1; \
	  fi; \
	  grep -E '^(FIGURE slice_worst_um |FAIL|SLICES)' $(SLICES_FAULTS)/$$fault.log | head -n 4; \
	done
	@grep -q 'um from its slot' $(SLICES_FAULTS)/displaced.log || { echo "displaced register: failed for another reason"; exit 1; }
	@grep -q 'registers of .* missing' $(SLICES_FAULTS)/missing.log || { echo "missing register: failed for another reason"; exit 1; }
	@echo "every slice fault caught"
