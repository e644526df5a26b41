# PROTOCOL MODELS

# Each run is a model with some of its constants overridden. A run that
# expects a counterexample passes only when the verifier fails with the
# message given.

MODEL_OUT := $(BUILD)/model
RUMUR ?= rumur
RUMUR_FLAGS := --threads 4 --pack-state off
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIME_LIMIT := 300

LINK_MODEL := model/iwc_link.m
PIPE_MODEL := model/iwc_pipe.m

LINK_TWO := CACHES=2 STREAMS=1 POSTED_POOL=2 MARKERS=false HIGH_BYTE=false
PIPE_MERGE := PARTIAL=true RECALLS=false POOL=3 LINES=2
PIPE_R8 := PARTIAL=false RECALLS=false MASK_B=0 LIMIT_B=0
LIVENESS_FAILS := liveness property "the oldest write commits" violated
TABLE_OVERFLOWS := invariant "the claim table holds no more claims than it has entries" failed

# LINK RUNS
link_one_model := $(LINK_MODEL)
link_one_set :=
link_one_expect := pass

link_one_recall_waits_model := $(LINK_MODEL)
link_one_recall_waits_set := RECALL_WAITS_FOR_PUSH=true
link_one_recall_waits_expect := pass

link_two_model := $(LINK_MODEL)
link_two_set := $(LINK_TWO)
link_two_expect := pass

link_two_recall_waits_model := $(LINK_MODEL)
link_two_recall_waits_set := $(LINK_TWO) RECALL_WAITS_FOR_PUSH=true
link_two_recall_waits_expect := deadlock

# PIPELINE RUNS
pipe_model := $(PIPE_MODEL)
pipe_set :=
pipe_expect := pass

pipe_merge_model := $(PIPE_MODEL)
pipe_merge_set := $(PIPE_MERGE)
pipe_merge_expect := pass

pipe_merge_recall_model := $(PIPE_MODEL)
pipe_merge_recall_set := PARTIAL=true POOL=2 LINES=2
pipe_merge_recall_expect := pass

pipe_r8_model := $(PIPE_MODEL)
pipe_r8_set := $(PIPE_R8)
pipe_r8_expect := pass

pipe_r8_no_reserve_model := $(PIPE_MODEL)
pipe_r8_no_reserve_set := $(PIPE_R8) RESERVE_VICTIM=false
pipe_r8_no_reserve_expect := pass

pipe_r8_slot_at_push_model := $(PIPE_MODEL)
pipe_r8_slot_at_push_set := $(PIPE_R8) FREE_SLOT_AT_GRANT=false
pipe_r8_slot_at_push_expect := pass

pipe_r8_raw_model := $(PIPE_MODEL)
pipe_r8_raw_set := $(PIPE_R8) DECODE_ZERO=false
pipe_r8_raw_expect := $(LIVENESS_FAILS)

pipe_no_set_rule_model := $(PIPE_MODEL)
pipe_no_set_rule_set := RECALLS=false SET_RULE=0
pipe_no_set_rule_expect := $(LIVENESS_FAILS)

pipe_way_waiters_model := $(PIPE_MODEL)
pipe_way_waiters_set := RECALLS=false SET_RULE=1
pipe_way_waiters_expect := $(LIVENESS_FAILS)

pipe_way_waiters_recall_model := $(PIPE_MODEL)
pipe_way_waiters_recall_set := SET_RULE=1
pipe_way_waiters_recall_expect := $(LIVENESS_FAILS)

pipe_full_table_model := $(PIPE_MODEL)
pipe_full_table_set := TABLE=1
pipe_full_table_expect := pass

pipe_full_table_at_withdraw_model := $(PIPE_MODEL)
pipe_full_table_at_withdraw_set := TABLE=1 RECLAIM_WAITS=false
pipe_full_table_at_withdraw_expect := $(TABLE_OVERFLOWS)

pipe_merge_in_s3_model := $(PIPE_MODEL)
pipe_merge_in_s3_set := $(PIPE_MERGE) MERGE_IN_OWN_SLOT=false
pipe_merge_in_s3_expect := push read before the merge of a partial write landed

MODEL_RUNS := link_one link_one_recall_waits link_two link_two_recall_waits \
  pipe pipe_merge pipe_merge_recall pipe_r8 pipe_r8_no_reserve \
  pipe_r8_slot_at_push pipe_r8_raw pipe_no_set_rule pipe_way_waiters \
  pipe_way_waiters_recall pipe_merge_in_s3 pipe_full_table pipe_full_table_at_withdraw

# RULES FOR ONE RUN
define model_run
$(MODEL_OUT)/$(1).m: $$($(1)_model) model/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e '' $(foreach c,$($(1)_set),-e 's/^  $(firstword $(subst =, ,$(c))): [^;]*;.*/  $(subst =,: ,$(c));/') $$< > $$@
	@for c in $($(1)_set); do \
	  grep -q "^  $$$${c%%=*}: $$$${c#*=};$$$$" $$@ || { echo "$$@: no constant $$$$c"; rm -f $$@; exit 1; }; \
	done

$(MODEL_OUT)/$(1): $(MODEL_OUT)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

$(MODEL_OUT)/$(1).result: $(MODEL_OUT)/$(1)
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $$< > $(MODEL_OUT)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(MODEL_OUT)/$(1).log | tail -n 1 | tr -dc 0-9); \
	if [ '$(2)' = pass ]; then \
	  if [ $$$$status -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	elif [ $$$$status -eq 1 ] && grep -qF '$(2)' $(MODEL_OUT)/$(1).log; then \
	  verdict=counterexample; \
	else \
	  verdict=FAIL; \
	fi; \
	printf '%-28s %-15s %10s states %5s s\n' $(1) $$$$verdict "$$$${states:-?}" $$$$seconds > $$@.new; \
	cat $$@.new; \
	if [ $$$$verdict = FAIL ]; then rm -f $$@.new; exit 1; fi; \
	mv $$@.new $$@
endef

$(foreach r,$(MODEL_RUNS),$(eval $(call model_run,$(r),$($(r)_expect))))

.PHONY: model
model: $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^
