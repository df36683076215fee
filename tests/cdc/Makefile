# Register crossing proof

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/cdc_rtl
TASKS := prove plain cover

.PHONY: all $(TASKS)

all: $(TASKS)

# Run one task of the proof in its own folder
$(TASKS):
	mkdir -p $(BUILD)
	sby -f -d $(BUILD)/$@ cdc_check.sby $@
