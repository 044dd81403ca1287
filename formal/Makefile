BUILD := $(abspath ../build)/formal
THREADS ?= 4
RUMUR := rumur --deadlock-detection stuck --threads $(THREADS) --quiet
CC_FLAGS := -std=c11 -O2 -mcx16
LIMIT := 300

MODELS := cell_protocol cell_protocol_deep link_pipeline
PLANTED := cell_protocol_close_before_link link_pipeline_no_write_bypass link_pipeline_no_data_bypass

.PHONY: model planted clean
.SECONDARY:
model: $(MODELS:%=$(BUILD)/%.pass)

# one ingress port, three cells and a reserve of one, from the same source as the two-port model
$(BUILD)/cell_protocol_deep.m: cell_protocol.m
	mkdir -p $(BUILD)
	sed -e 's/^  PORTS: 2;/  PORTS: 1;/' -e 's/^  CELLS: 2;/  CELLS: 3;/' -e 's/^  RESERVE: 0;/  RESERVE: 1;/' $< > $@
	grep -q '^  PORTS: 1;' $@ && grep -q '^  CELLS: 3;' $@ && grep -q '^  RESERVE: 1;' $@

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CC_FLAGS) -o $@ $< -lpthread

# a run that times out, errs or prints no verdict fails
$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	start=$$(date +%s); \
	timeout $(LIMIT) $< > $<.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 'State Space Explored' $<.log | grep states; \
	test $$status -eq 0 && grep -q 'No error found' $<.log || { tail -40 $<.log; exit 1; }
	touch $@

# every planted model must fail, so this target fails by design
$(BUILD)/planted/%.m: planted/%.patch
	mkdir -p $(BUILD)/planted
	cp $(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*)).m $@
	patch --quiet $@ $<

planted: $(PLANTED:%=$(BUILD)/planted/%)
	caught=0; \
	for name in $(PLANTED); do \
	  timeout $(LIMIT) $(BUILD)/planted/$$name > $(BUILD)/planted/$$name.log 2>&1; \
	  if grep -qE 'failed|violated' $(BUILD)/planted/$$name.log; then \
	    caught=$$((caught + 1)); \
	    echo "$$name: caught"; grep -E 'failed|violated' $(BUILD)/planted/$$name.log | head -1; \
	  else \
	    echo "$$name: NOT caught"; \
	  fi; \
	done; \
	echo "planted bugs caught: $$caught of $(words $(PLANTED))"; \
	exit 1

clean:
	rm -rf $(BUILD)
