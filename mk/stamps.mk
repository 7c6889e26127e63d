# Content stamps
#
# A stage depends on a stamp that changes only when the content of its
# inputs changes, so a checkout with new file dates reuses the stages already
# built under build/. Each make writes its own temporary file, since a
# lane make and a top make can check the lane's stamps at the same time.

ifndef STAMP_DIR
STAMP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/build/stamps

stamp = $(STAMP_DIR)/$(1).sha

define stamp_rule
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:
endif
