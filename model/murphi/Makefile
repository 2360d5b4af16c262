# Thunersee-QM protocol models

BUILD := ../../build/murphi
THREADS := 4
TIME_LIMIT := 300
CFLAGS := -std=c11 -O2 -mcx16

# The pipeline model explores every input sequence of up to this many cycles
# from each warm-up state, which keeps it inside the time limit.
PIPELINE_BOUND := 12

RUMUR_messages := --deadlock-detection stuck
RUMUR_pipeline := --deadlock-detection off --bound $(PIPELINE_BOUND)

MODELS := messages pipeline

.PHONY: all clean
.SECONDARY:

all: $(addprefix $(BUILD)/,$(MODELS))
	@status=0; \
	for model in $(MODELS); do \
		TIME_LIMIT=$(TIME_LIMIT) ./run.sh $(BUILD)/$$model || status=1; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --quiet --threads $(THREADS) $(RUMUR_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS)) $(addsuffix .c,$(addprefix $(BUILD)/,$(MODELS))) \
		$(addsuffix .log,$(addprefix $(BUILD)/,$(MODELS)))
