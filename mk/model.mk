# MURPHI MODELS
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_BUILD ?= build/model
MODELS := messages load_fifo
MODEL_VARIANTS_messages := 1 2 3 4 5 6 7 8 9
MODEL_VARIANTS_load_fifo := 1 2 3 4 5 6 7 8 9

.PHONY: model model-variants model-tool model-always
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)
	@cat $^

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, runs out of time or crashes leaves no
# .pass file, so the target fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model $*: time-out after $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; \
	  grep -A2 'error trace for\|violated\|deadlock' $(MODEL_BUILD)/$*.log | head -5 >&2; exit 1; fi; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log); \
	if [ -z "$$states" ]; then echo "model $*: no state count in the log" >&2; exit 1; fi; \
	echo "model $*: pass, $$states, $$seconds s" > $@

# BROKEN VARIANTS
model-variants: $(foreach m,$(MODELS),$(MODEL_VARIANTS_$(m):%=$(MODEL_BUILD)/$(m)_v%.fail))
	@cat $^

# Variants are rebuilt on every call, since their sources are made here.
$(MODEL_BUILD)/%.fail: model-always | model-tool
	@rm -f $@
	@name=$$(echo $* | sed 's/_v[0-9]*$$//'); variant=$$(echo $* | sed 's/.*_v//'); \
	sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" model/$$name.m > $(MODEL_BUILD)/$*.m; \
	grep -q "^  VARIANT: $$variant;" $(MODEL_BUILD)/$*.m || { echo "model $*: cannot select variant" >&2; exit 1; }; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m || exit 1; \
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$*.bin $(MODEL_BUILD)/$*.c -lpthread || exit 1; \
	timeout $(MODEL_SECONDS) ./$(MODEL_BUILD)/$*.bin > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: variant did not fail (exit $$status)" >&2; exit 1; fi; \
	found=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	[ -n "$$found" ] || found=$$(grep -o 'liveness property .* violated' $(MODEL_BUILD)/$*.log | head -1); \
	[ -n "$$found" ] || found=$$(grep -m1 -o 'deadlock' $(MODEL_BUILD)/$*.log); \
	states=$$(grep -o '[0-9]* states,' $(MODEL_BUILD)/$*.log | tail -1); \
	echo "model $* fails as expected: $$found ($$states)" > $@
