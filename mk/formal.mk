# equivalence proofs of mutant survivors, run outside ci

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL_BUILD := build/formal
FORMAL_PREPARE := python3 formal/prepare.py
FORMAL_TIME_LIMIT ?= 3600
SBY ?= sby

FORMAL_TASKS := adopt3-prove adopt3-fault adopt3-cover hit-reset-prove hit-reset-fault hit-reset-short hit-reset-cover

.PHONY: formal $(FORMAL_TASKS:%=formal-%)

formal: $(FORMAL_TASKS:%=formal-%)

# copies for the stream table proof
# the fault copy inverts the reset value of valid3, which g3_stream_valid shows, so that task must fail
ADOPT3_FILES := $(addprefix $(FORMAL_BUILD)/adopt3/,rpc_stream_table.sv rpc_stream_table_mutant.sv rpc_stream_table_fault.sv)

$(FORMAL_BUILD)/adopt3/rpc_stream_table.sv: rtl/rpc_stream_table.sv formal/prepare.py
	$(FORMAL_PREPARE) $< $@

$(FORMAL_BUILD)/adopt3/rpc_stream_table_mutant.sv: rtl/rpc_stream_table.sv formal/prepare.py
	$(FORMAL_PREPARE) $< $@ --module rpc_stream_table_mutant --change "0,/adopt3 <= 1'b0;/s//adopt3 <= 1'b1;/"

$(FORMAL_BUILD)/adopt3/rpc_stream_table_fault.sv: rtl/rpc_stream_table.sv formal/prepare.py
	$(FORMAL_PREPARE) $< $@ --module rpc_stream_table_mutant --change "0,/valid3 <= 1'b0;/s//valid3 <= 1'b1;/"

# copies for the hit check proof
# the fault copy inverts the reset value of count_hit, which HIT_COUNT counts after every reset, so that task must fail
HIT_RESET_FILES := $(addprefix $(FORMAL_BUILD)/hit_reset/,rpc_get_front.sv rpc_hit.sv rpc_response.sv rpc_hit_mutant.sv \
                                                        rpc_hit_fault.sv)

$(FORMAL_BUILD)/hit_reset/rpc_%.sv: rtl/rpc_%.sv formal/prepare.py
	$(FORMAL_PREPARE) $< $@

$(FORMAL_BUILD)/hit_reset/rpc_hit_mutant.sv: rtl/rpc_hit.sv formal/prepare.py
	$(FORMAL_PREPARE) $< $@ --module rpc_hit_mutant --change "s/if (reset) begin/if (1'b0) begin/"

$(FORMAL_BUILD)/hit_reset/rpc_hit_fault.sv: rtl/rpc_hit.sv formal/prepare.py
	$(FORMAL_PREPARE) $< $@ --module rpc_hit_mutant --change "0,/count_hit <= 1'b0;/s//count_hit <= 1'b1;/"

# one sby task: proof folder, sby file, task
# sby returns 0 for a task that is expected to fail only when it fails, and a time-out fails the target
define formal_task
	@cd $(FORMAL_ROOT) && status=0; \
	timeout $(FORMAL_TIME_LIMIT) $(SBY) -f -d $(FORMAL_BUILD)/$(1)/$(3) formal/$(2).sby $(3) \
	  > $(FORMAL_BUILD)/$(1)/$(3).log 2>&1 || status=$$?; \
	result=$$(grep -o 'DONE (.*)' $(FORMAL_BUILD)/$(1)/$(3).log | tail -1); \
	if [ $$status -eq 124 ]; then result="no result within $(FORMAL_TIME_LIMIT) s"; fi; \
	echo "formal $(2) $(3): $${result:-no result}$(4), see $(FORMAL_BUILD)/$(1)/$(3).log"; \
	exit $$status
endef

formal-adopt3-prove: $(ADOPT3_FILES)
	$(call formal_task,adopt3,mutant_adopt3,prove,)

formal-adopt3-fault: $(ADOPT3_FILES)
	$(call formal_task,adopt3,mutant_adopt3,fault, (a failure is expected))

formal-adopt3-cover: $(ADOPT3_FILES)
	$(call formal_task,adopt3,mutant_adopt3,cover,)

formal-hit-reset-prove: $(HIT_RESET_FILES)
	$(call formal_task,hit_reset,mutant_hit_reset,prove,)

formal-hit-reset-fault: $(HIT_RESET_FILES)
	$(call formal_task,hit_reset,mutant_hit_reset,fault, (a failure is expected))

formal-hit-reset-short: $(HIT_RESET_FILES)
	$(call formal_task,hit_reset,mutant_hit_reset,short, (a failure is expected))

formal-hit-reset-cover: $(HIT_RESET_FILES)
	$(call formal_task,hit_reset,mutant_hit_reset,cover,)
