# Murphi protocol models, run outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300

MODEL_NAMES := lane_merge coarse_scoreboard settings_transfer

# Seeded faults, each a one-line edit that its model must catch
MODEL_FAULTS := \
  lane_merge.history \
  lane_merge.newest \
  coarse_scoreboard.rows \
  coarse_scoreboard.seam \
  coarse_scoreboard.forward \
  settings_transfer.guard \
  settings_transfer.recover \
  settings_transfer.load \
  settings_transfer.holding \
  settings_transfer.settle

fault_edit.lane_merge.history := s/^  HISTORY : 2;/  HISTORY : 1;/
fault_edit.lane_merge.newest := s/^      entry.newest\[s\] := same_word.*/      entry.newest[s] := false;/
fault_edit.coarse_scoreboard.rows := s/^  ROWS : 8;/  ROWS : 3;/
fault_edit.coarse_scoreboard.seam := s/^    & !seam_pending;/    ;/
fault_edit.coarse_scoreboard.forward := s/^  write.forward := .*/  write.forward := false;/
fault_edit.settings_transfer.guard := s/^  fabric_state = RESETTING & !req_seen/  fabric_state = RESETTING/
fault_edit.settings_transfer.recover := s/^  fabric_state := RECOVER;/  fabric_state := IDLE;/
fault_edit.settings_transfer.load := s/^  core_state = LISTEN & req_seen & applying = WORDS/  core_state = LISTEN \& req_seen/
fault_edit.settings_transfer.holding := s/^  group := RESET_GROUP;/&\n  load_holding(RESET_GROUP);/
fault_edit.settings_transfer.settle := s/^  if !settling then/  if true then/

.PHONY: model model-steps $(MODEL_NAMES:%=model-run-%) $(MODEL_FAULTS:%=model-fault-%)

# one verifier at a time, so the thread count holds under make -j
model:
	$(MAKE) --no-print-directory -j1 model-steps

model-steps: $(MODEL_NAMES:%=model-run-%) $(MODEL_FAULTS:%=model-fault-%)

# Each model must finish inside the limit with no error, deadlock or
# liveness failure.
$(MODEL_NAMES:%=model-run-%): model-run-%: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states,|error\(s\) found|No error found' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: failed, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: passed"

# A seeded fault must change its model and be reported as an error inside
# the limit.
$(MODEL_FAULTS:%=model-fault-%): model-fault-%:
	@mkdir -p $(MODEL_BUILD)/faults
	sed -e '$(fault_edit.$*)' $(MODEL_SOURCE)/$(basename $*).m > $(MODEL_BUILD)/faults/$*.m
	@if cmp -s $(MODEL_SOURCE)/$(basename $*).m $(MODEL_BUILD)/faults/$*.m; then \
	  echo "$*: edit matched nothing"; exit 1; \
	fi
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/faults/$*.log; then \
	  awk 'found && NF { print; exit } /error trace for the error/ { found = 1 }' $(MODEL_BUILD)/faults/$*.log; \
	  echo "$*: fault caught"; \
	else \
	  echo "$*: fault not caught (exit $$status)"; exit 1; \
	fi
