# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CC := cc -O2 -mcx16
MODEL_TIME_LIMIT := 300

# Generate, compile and run one model; it must finish clean within the time limit
define model_pass
	@echo "model: checking $(1)"
	rumur --quiet --threads $(MODEL_THREADS) -o $(MODEL_BUILD)/$(1).c model/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { grep -v "states explored" $(MODEL_BUILD)/$(1).log | tail -60; echo "model: $(1) FAILED"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	@grep -h "states, " $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model: $(1) passed, /'
endef

# Rebuild a model with one fix removed; it must stop with the named error
define model_fault
	@echo "model: checking that $(1) finds $(4)"
	sed 's/$(2)/$(3)/' model/$(1).m > $(MODEL_BUILD)/$(1)_$(4).m
	grep -q '$(3)' $(MODEL_BUILD)/$(1)_$(4).m
	rumur --quiet --threads 1 -o $(MODEL_BUILD)/$(1)_$(4).c $(MODEL_BUILD)/$(1)_$(4).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1)_$(4) $(MODEL_BUILD)/$(1)_$(4).c -lpthread
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1)_$(4) > $(MODEL_BUILD)/$(1)_$(4).log 2>&1
	grep -q "$(5)" $(MODEL_BUILD)/$(1)_$(4).log \
	  || { grep -v "states explored" $(MODEL_BUILD)/$(1)_$(4).log | tail -60; echo "model: $(1)_$(4) did not show $(5)"; exit 1; }
	@echo "model: $(1)_$(4) stopped as expected with: $(5)"
endef

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)

# run both models with every fix in place
	$(call model_pass,migration)
	$(call model_pass,bank_pipeline)

# run each model once per fix removed
	$(call model_fault,migration,FIX_DOUBLE_PICK : 2,FIX_DOUBLE_PICK : 0,double_pick,host read missed the latest write)
	$(call model_fault,migration,FIX_DOUBLE_PICK : 2,FIX_DOUBLE_PICK : 1,pick_while_releasing,a free frame is not in use)
	$(call model_fault,migration,FIX_COMMIT_STALL : 1,FIX_COMMIT_STALL : 0,cancel_after_commit,cancel in an unexpected buffer state)
	$(call model_fault,migration,FIX_FRAME_RETURN : 1,FIX_FRAME_RETURN : 0,early_frame_return,a free frame is not in use)
	$(call model_fault,bank_pipeline,FIX_UPDATE_REPLAY : 1,FIX_UPDATE_REPLAY : 0,no_update_replay,header used a stale entry)
	$(call model_fault,bank_pipeline,FIX_FILL_REPLAY : 1,FIX_FILL_REPLAY : 0,no_fill_replay,same-block headers left out of order)
	@echo "model: all checks passed"
