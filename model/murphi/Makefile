# Murphi models of the store-queue protocol and the line drain

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
OUT     ?= ../../build/murphi
MODELS  := ssi_messages ssi_drain

.PHONY: all model tools
.SECONDARY:

all: model

model: $(MODELS:%=$(OUT)/%.log)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found" >&2; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found" >&2; exit 1; }

$(OUT)/%.c: %.m | tools
	mkdir -p $(OUT)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(MODELS:%=$(OUT)/%): $(OUT)/%: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and a log without the final
# verdict is treated as a failure too.
$(OUT)/%.log: $(OUT)/%
	$< > $@.run 2>&1 || { grep -v '^\s*$$' $@.run | tail -40; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	@grep 'states,' $@
