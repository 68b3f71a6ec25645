MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODELS := fill_protocol lookup_pipeline

# fault variants
# each is MODEL.CONSTANT.VALUE with the message its run must report, so that the checks are
# seen to fail on rules that the specification rejects
MODEL_FAULTS := fill_protocol.MERGE_RULE.1 fill_protocol.MERGE_RULE.2 fill_protocol.DRAIN_WAIT.0 fill_protocol.CLAIM_DROP.0 \
  lookup_pipeline.MUTANT.1 lookup_pipeline.MUTANT.2 lookup_pipeline.MUTANT.3 lookup_pipeline.MUTANT.4
MODEL_EXPECT_fill_protocol.MERGE_RULE.1 := fill beat out of order or repeated
MODEL_EXPECT_fill_protocol.MERGE_RULE.2 := fill beat out of order or repeated
MODEL_EXPECT_fill_protocol.DRAIN_WAIT.0 := invariant "rail off only when quiet" failed
MODEL_EXPECT_fill_protocol.CLAIM_DROP.0 := invariant "claims only on buffered misses" failed
MODEL_EXPECT_lookup_pipeline.MUTANT.1 := invariant "a line with a slot is in no hittable way" failed
MODEL_EXPECT_lookup_pipeline.MUTANT.2 := invariant "a line with a slot is in no hittable way" failed
MODEL_EXPECT_lookup_pipeline.MUTANT.3 := invariant "a line with a slot is in no hittable way" failed
MODEL_EXPECT_lookup_pipeline.MUTANT.4 := hit returns bytes of a lost data read

model_part = $(word $(2),$(subst ., ,$(1)))

model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault/%.caught)
	@grep -h -E '^(pass|caught)' $^

# models
$(MODEL_BUILD)/%.pass: $(ROOT)/model/%.m $(ROOT)/model/model.mk
	@mkdir -p $(@D)
	rm -f $@
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -v 'further liveness' $(MODEL_BUILD)/$*.log | sed -n '/Status/,$$p'; \
	  echo "model $* FAILED (exit $$status after $$seconds s, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*.log | awk '{print $$1}'); \
	echo "pass $*: $$states states in $$seconds s" > $@
	@cat $@

# fault variants, built single threaded so that the trace is a shortest one
$(MODEL_BUILD)/fault/%.caught: $(ROOT)/model/model.mk $(ROOT)/model/fill_protocol.m $(ROOT)/model/lookup_pipeline.m
	@mkdir -p $(@D)
	rm -f $@
	sed 's/^  $(call model_part,$*,2): [0-9]*;/  $(call model_part,$*,2): $(call model_part,$*,3);/' \
	  $(ROOT)/model/$(call model_part,$*,1).m > $(MODEL_BUILD)/fault/$*.m
	grep -q '^  $(call model_part,$*,2): $(call model_part,$*,3);' $(MODEL_BUILD)/fault/$*.m
	rumur --threads 1 --output $(MODEL_BUILD)/fault/$*.c $(MODEL_BUILD)/fault/$*.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault/$* $(MODEL_BUILD)/fault/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault/$* > $(MODEL_BUILD)/fault/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/fault/$*.log; then \
	  echo "fault variant $* NOT CAUGHT (exit $$status, log $(MODEL_BUILD)/fault/$*.log)"; \
	  exit 1; \
	fi
	echo 'caught $*: $(MODEL_EXPECT_$*)' > $@
	@cat $@

.PHONY: model
