# Murphi model checks

MODEL_SRC := model
MODEL_OUT ?= build/model
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 4

# The protocol model ends quiet after the rejoin, so its liveness property
# stands in for deadlock detection.
RUMUR_protocol := --deadlock-detection off
RUMUR_pipeline := --deadlock-detection stuttering

# Rule switches and the error that each model reports with the rule off
RULES_protocol := RULE_REJOIN_CONFIRM RULE_EARLY_EPOCH_DROP RULE_MARK_EXPORTED \
                  RULE_COPY_MARKS RULE_REJOIN_BI_WAIT RULE_BI_WAIT_BEFORE_DROP \
                  RULE_KEEP_FABRIC_COUNT RULE_COPY_COMPLETE RULE_COPY_FENCE
RULES_pipeline := RULE_REMOVE_RESERVES RULE_SCRUB_UNRESERVED RULE_SET_CONFLICT_WAIT \
                  RULE_R3_FORWARDING RULE_MERGE_BY_INDEX RULE_DRAIN_WAITS \
                  RULE_READS_PASS_FULL RULE_DRAIN_FIRST \
                  RULE_SPARE_LOOKUPS RULE_LOOKUPS_PASS_INSERTS \
                  RULE_LATE_PASSES_DRAIN \
                  RULE_EXPORT_WAITS_DRAIN \
                  RULE_WAIT_WHEN_ELIGIBLE RULE_SPARE_LIMIT RULE_PASS_DRAIN_ONCE

EXPECT_RULE_REJOIN_CONFIRM := invariant "no agent holds a line that the filter lacks" failed
EXPECT_RULE_EARLY_EPOCH_DROP := liveness property "every request and epoch completes" violated
EXPECT_RULE_MARK_EXPORTED := invariant "no agent holds a line that the filter lacks" failed
EXPECT_RULE_COPY_MARKS := invariant "no agent holds a line that the filter lacks" failed
EXPECT_RULE_REJOIN_BI_WAIT := invariant "no agent holds a line that the filter lacks" failed
EXPECT_RULE_BI_WAIT_BEFORE_DROP := invariant "no agent holds a line that the filter lacks" failed
EXPECT_RULE_KEEP_FABRIC_COUNT := invariant "no agent holds a line that the filter lacks" failed
EXPECT_RULE_COPY_COMPLETE := survivor back-invalidates a line that bank g holds
EXPECT_RULE_COPY_FENCE := response misses a sharer
EXPECT_RULE_REMOVE_RESERVES := R4 found the write buffer full
EXPECT_RULE_SCRUB_UNRESERVED := R4 found the write buffer full
EXPECT_RULE_SET_CONFLICT_WAIT := R3 read a stale word, so an update is lost
EXPECT_RULE_R3_FORWARDING := R3 read a stale word, so an update is lost
EXPECT_RULE_MERGE_BY_INDEX := secondary result merged into the wrong response
EXPECT_RULE_DRAIN_WAITS := R3 read a stale word, so an update is lost
EXPECT_RULE_READS_PASS_FULL := a free LOOKUP waited two cycles at R1
EXPECT_RULE_DRAIN_FIRST := a full write buffer gave three slots in a row to reads
EXPECT_RULE_SPARE_LOOKUPS := a late secondary lookup waited at R1
EXPECT_RULE_LOOKUPS_PASS_INSERTS := a free LOOKUP waited two cycles at R1
EXPECT_RULE_EXPORT_WAITS_DRAIN := a free LOOKUP waited two cycles at R1
EXPECT_RULE_LATE_PASSES_DRAIN := a late secondary lookup waited at R1
EXPECT_RULE_WAIT_WHEN_ELIGIBLE := a secondary lookup was sent late though its LOOKUP lost no slot
EXPECT_RULE_SPARE_LIMIT := an eligible walker command was not granted within its bound
EXPECT_RULE_PASS_DRAIN_ONCE := a full write buffer gave three slots in a row to reads

.PHONY: model model-rules model-tool

# Each verifier takes its own threads, so the checks run one at a time.
.NOTPARALLEL: model model-rules

model-tool:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur \
	  || { apt-get update && apt-get install -y rumur; }

# Generate, compile and run one verifier.
# $(1) source, $(2) run name, $(3) model name, $(4) expected error or empty
define model_check
	@mkdir -p $(MODEL_OUT)
	@echo "model: $(2): generating the verifier"
	@TMPDIR=/tmp rumur --quiet --colour off --threads $(MODEL_THREADS) --pack-state off \
	  $(RUMUR_$(3)) --output $(MODEL_OUT)/$(2).c $(1)
	@echo "model: $(2): compiling"
	@cc -O2 -mcx16 -o $(MODEL_OUT)/$(2) $(MODEL_OUT)/$(2).c -lpthread
	@echo "model: $(2): checking, limit $(MODEL_LIMIT) s"
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(2) > $(MODEL_OUT)/$(2).log 2>&1 || status=$$?; \
	grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/$(2).log | tail -n 1 \
	  | sed 's/^[[:space:]]*/model: $(2): /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(2): FAIL, still running after $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ -z '$(4)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(2).log; then \
	    sed -n '/error trace for the error/{n;n;s/^[[:space:]]*/model: $(2): /;p};/violated/{s/^[[:space:]]*/model: $(2): /;p}' \
	      $(MODEL_OUT)/$(2).log; \
	    echo "model: $(2): FAIL, see $(MODEL_OUT)/$(2).log"; exit 1; \
	  fi; \
	  echo "model: $(2): PASS"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$(4)' $(MODEL_OUT)/$(2).log; then \
	    echo 'model: $(2): FAIL, expected: $(4)'; exit 1; \
	  fi; \
	  echo 'model: $(2): PASS, reports: $(4)'; \
	fi
endef

model: model-tool
	$(call model_check,$(MODEL_SRC)/protocol.m,protocol,protocol,)
	$(call model_check,$(MODEL_SRC)/pipeline.m,pipeline,pipeline,)

# Switch each rule off in turn and expect its counterexample.
# $(1) model name, $(2) rule switch
define model_rule_target
.PHONY: model-rule-$(1)-$(2)
model-rule-$(1)-$(2): model-tool
	@mkdir -p $(MODEL_OUT)
	@sed 's/^  $(2): true;/  $(2): false;/' $(MODEL_SRC)/$(1).m > $(MODEL_OUT)/$(1)_$(2).m
	@grep -q '^  $(2): false;' $(MODEL_OUT)/$(1)_$(2).m \
	  || { echo "model: $(1)_$(2): FAIL, no switch $(2) in $(1).m"; exit 1; }
	$$(call model_check,$(MODEL_OUT)/$(1)_$(2).m,$(1)_$(2),$(1),$$(EXPECT_$(2)))
model-rules: model-rule-$(1)-$(2)
endef

$(foreach rule,$(RULES_protocol),$(eval $(call model_rule_target,protocol,$(rule))))
$(foreach rule,$(RULES_pipeline),$(eval $(call model_rule_target,pipeline,$(rule))))

# Switch off the three rules that bound the slots that lookups take from the
# walker, which gives the slot rules as they stood before them. The first
# counterexample is then the late bit, so the verifier goes on past errors
# and must also report the walker's bound.
UNBOUNDED_pipeline := RULE_WAIT_WHEN_ELIGIBLE RULE_SPARE_LIMIT RULE_PASS_DRAIN_ONCE
EXPECT_WALKER_BOUND := an eligible walker command was not granted within its bound

.PHONY: model-rule-pipeline-unbounded
model-rule-pipeline-unbounded: model-tool
	@mkdir -p $(MODEL_OUT)
	@sed $(foreach rule,$(UNBOUNDED_pipeline),-e 's/^  $(rule): true;/  $(rule): false;/') \
	  $(MODEL_SRC)/pipeline.m > $(MODEL_OUT)/pipeline_unbounded.m
	@echo "model: pipeline_unbounded: generating the verifier"
	@TMPDIR=/tmp rumur --quiet --colour off --threads $(MODEL_THREADS) --pack-state off \
	  $(RUMUR_pipeline) --max-errors 1000000000 --counterexample-trace off \
	  --output $(MODEL_OUT)/pipeline_unbounded.c $(MODEL_OUT)/pipeline_unbounded.m
	@echo "model: pipeline_unbounded: compiling"
	@cc -O2 -mcx16 -o $(MODEL_OUT)/pipeline_unbounded $(MODEL_OUT)/pipeline_unbounded.c -lpthread
	@echo "model: pipeline_unbounded: checking every state, limit $(MODEL_LIMIT) s"
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/pipeline_unbounded > $(MODEL_OUT)/pipeline_unbounded.log 2>&1 \
	  || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: pipeline_unbounded: FAIL, still running after $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/pipeline_unbounded.log | tail -n 1 \
	  | sed 's/^[[:space:]]*/model: pipeline_unbounded: /'; \
	grep -vE 'states explored|error trace|^[[:space:]]*$$|[0-9]+ error' $(MODEL_OUT)/pipeline_unbounded.log \
	  | grep -E '^[[:space:]]+[a-z]' | sort | uniq -c | grep -vE 'size of|states, ' \
	  | sed 's/^[[:space:]]*\([0-9]*\)[[:space:]]*/model: pipeline_unbounded: \1 x /'; \
	if ! grep -qF '$(EXPECT_WALKER_BOUND)' $(MODEL_OUT)/pipeline_unbounded.log; then \
	  echo 'model: pipeline_unbounded: FAIL, expected: $(EXPECT_WALKER_BOUND)'; exit 1; \
	fi; \
	echo 'model: pipeline_unbounded: PASS, reports: $(EXPECT_WALKER_BOUND)'
model-rules: model-rule-pipeline-unbounded

# Lower the walker's bound by one slot, which the model must reach.
WALKER_BOUND := $(shell sed -n 's/^  WALKER_BOUND: \([0-9]*\);/\1/p' $(MODEL_SRC)/pipeline.m)
WALKER_TIGHT := $(shell expr $(WALKER_BOUND) - 1)

.PHONY: model-rule-pipeline-walker-bound
model-rule-pipeline-walker-bound: model-tool
	@mkdir -p $(MODEL_OUT)
	@sed 's/^  WALKER_BOUND: $(WALKER_BOUND);/  WALKER_BOUND: $(WALKER_TIGHT);/' \
	  $(MODEL_SRC)/pipeline.m > $(MODEL_OUT)/pipeline_walker_bound.m
	@grep -q '^  WALKER_BOUND: $(WALKER_TIGHT);' $(MODEL_OUT)/pipeline_walker_bound.m \
	  || { echo "model: pipeline_walker_bound: FAIL, no WALKER_BOUND in pipeline.m"; exit 1; }
	$(call model_check,$(MODEL_OUT)/pipeline_walker_bound.m,pipeline_walker_bound,pipeline,$(EXPECT_WALKER_BOUND))
model-rules: model-rule-pipeline-walker-bound
