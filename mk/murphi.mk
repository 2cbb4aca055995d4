# Model checking of the ordering unit and the update lane (outside CI)

MURPHI_MODELS  := ordering lane
MURPHI_DIR     := model/murphi
MURPHI_BUILD   := build/murphi
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
RUMUR          ?= rumur
MURPHI_CC      ?= cc

.PHONY: model $(addprefix model-,$(MURPHI_MODELS))

model: $(addprefix model-,$(MURPHI_MODELS))

# The checker's exit code is 0 only when it explored every state and proved
# every liveness property. A time-out, an error trace or a deadlock fails the
# target, and so does a log without the final "No error found".
$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MURPHI_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --colour off --deadlock-detection stuck --threads $(MURPHI_THREADS) \
	  --output $(MURPHI_BUILD)/$*.c $<
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 "error trace for" $(MURPHI_BUILD)/$*.log | head -3; \
	tail -n 3 $(MURPHI_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL, see $(MURPHI_BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MURPHI_BUILD)/$*.log || { echo "model $*: FAIL, no verdict in the log"; exit 1; }; \
	echo "model $*: PASS"
