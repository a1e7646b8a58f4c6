# Murphi models of the ingress credits and the port pipeline

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
MODELS := credit pipeline

.PHONY: all clean FORCE
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

# Generate the checker
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

# Compile it
$(BUILD)/%.check: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run it and keep the log. A timeout or any error fails the target.
$(BUILD)/%.pass: $(BUILD)/%.check FORCE
	@echo "checking $* (log in $(BUILD)/$*.log)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) ./$< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired|cover .* hit|error trace|failed|violated|not hit" $(BUILD)/$*.log | sed "s/^[[:space:]]*/  /"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS in $$((end - start)) s"; touch $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.check) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
