# SETTINGS
# The including Makefile keeps its own default goal.
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS = -std=c11 -O2 -mcx16

# CASES
# A case is a model with some constants replaced: name, model, deadlock mode, constants (NAME=value) and
# the expected result. A passing case must explore its whole state space with no error. A broken variant
# must stop on the named property (words joined by underscores), so that every check is seen to fire.
MODEL_CASES :=

define model_case
MODEL_CASES += $(1)

$(MODEL_BUILD)/$(1).m: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@.tmp
	$(foreach c,$(4),sed -i 's/^  $(word 1,$(subst =, ,$(c))): [^;]*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/' $$@.tmp && grep -q '^  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));' $$@.tmp &&) true
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(3) --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@start=$$$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '^	[0-9]* states' $(MODEL_BUILD)/$(1).log | tr -d '\t'); \
	if [ "$(5)" = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass, $$$$states, $$$${seconds} s"; \
	  else \
	    echo "model $(1): FAIL (exit $$$$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -eq 1 ] && grep -q '$(subst _, ,$(5))' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): counterexample as expected ($(subst _, ,$(5))), $$$${seconds} s"; \
	  else \
	    echo "model $(1): FAIL, expected a counterexample ($(subst _, ,$(5))), exit $$$$status"; exit 1; \
	  fi; \
	fi
endef

# MESSAGE MODEL
$(eval $(call model_case,messages,token_messages,stuck,,pass))
$(eval $(call model_case,messages_no_inject,token_messages,stuck,FOLLOWS_INJECT=false,rows_wait_on_exactly))
$(eval $(call model_case,messages_no_read_bypass,token_messages,stuck,BYPASS_AT_READ=false,rows_wait_on_exactly))
$(eval $(call model_case,messages_no_strip,token_messages,stuck,STRIP=false,draining_clears_are_still))
$(eval $(call model_case,messages_clear_out_of_mask,token_messages,stuck,CLEAR_IN_MASK=false,clear_erases_a_newer))
$(eval $(call model_case,messages_no_skip,token_messages,stuck,SKIP_OWN_WRITE=false,clear_overtakes_its_own))
$(eval $(call model_case,messages_early_reuse,token_messages,stuck,REUSE_AFTER_REPLIES=false,free_tokens_are_nowhere))
$(eval $(call model_case,messages_issue_unordered,token_messages,stuck,ISSUE_ORDERED=false,rows_wait_on_exactly))
$(eval $(call model_case,messages_memory_kept,token_messages,stuck,MEMORY_RESET=false,memory_system_holds_only))

# PIPELINE MODEL
$(eval $(call model_case,pipeline,slice_pipeline,stuttering,,pass))
$(eval $(call model_case,pipeline_eco,slice_pipeline,stuttering,ECO=true,pass))
$(eval $(call model_case,pipeline_eco4,slice_pipeline,stuttering,ECO=true TOKENS=4 TOKENSET=15 WARP1_TOKENS=2 KINDS=3,pass))
$(eval $(call model_case,pipeline_no_inject,slice_pipeline,stuttering,FOLLOWS_INJECT=false,rows_wait_on_exactly))
$(eval $(call model_case,pipeline_no_read_bypass,slice_pipeline,stuttering,BYPASS_AT_READ=false,rows_wait_on_exactly))
$(eval $(call model_case,pipeline_no_flight_bypass,slice_pipeline,stuttering,BYPASS_IN_FLIGHT=false,rows_wait_on_exactly))
$(eval $(call model_case,pipeline_no_return_mask,slice_pipeline,stuttering,RETURN_MASK=false,rows_wait_on_exactly))
$(eval $(call model_case,pipeline_no_strip,slice_pipeline,stuttering,STRIP=false,draining_clears_are_still))
$(eval $(call model_case,pipeline_gap1,slice_pipeline,stuttering,REUSE_GAP=1,rows_wait_on_exactly))
$(eval $(call model_case,pipeline_eco_no_skip,slice_pipeline,stuttering,ECO=true SKIP_OWN_WRITE=false,clear_overtakes_its_own))
$(eval $(call model_case,pipeline_eco4_count_to_issue,slice_pipeline,stuttering,ECO=true COUNT_TO_REPORT=false TOKENS=4 TOKENSET=15 WARP1_TOKENS=2 KINDS=3,rows_wait_on_exactly))

# REFERENCE MODEL
# A case runs model/sbref.py with the given arguments. A passing case must end without an assertion; a
# broken variant must stop on the named assertion.
define sbref_case
MODEL_CASES += $(1)

.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	@start=$$$$(date +%s); \
	timeout $(MODEL_SECONDS) python3 model/sbref.py $(2) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ "$(3)" = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q '^sbref' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass, $$$$(tail -1 $(MODEL_BUILD)/$(1).log | sed 's/^sbref //'), $$$${seconds} s"; \
	  else \
	    echo "model $(1): FAIL (exit $$$$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -eq 1 ] && grep -q 'AssertionError: .*$(subst _, ,$(3))' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): counterexample as expected ($(subst _, ,$(3))), $$$${seconds} s"; \
	  else \
	    echo "model $(1): FAIL, expected a counterexample ($(subst _, ,$(3))), exit $$$$status"; exit 1; \
	  fi; \
	fi
endef

$(eval $(call sbref_case,reference,--selftest,pass))
$(eval $(call sbref_case,reference_soak,--soak 20000 --seed 1,pass))
$(eval $(call sbref_case,reference_soak_eco,--soak 20000 --seed 1 --eco,pass))
$(eval $(call sbref_case,reference_eco_no_hold_term,--soak 20000 --seed 1 --eco --broken hold_term,skid_queue_overflow))
$(eval $(call sbref_case,reference_eco_token_marks,--soak 20000 --seed 1 --eco --broken mark_once,token_without_a_report))

.PHONY: model
model: $(addprefix model-,$(MODEL_CASES))

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
