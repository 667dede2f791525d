BUILD := ../build/model
RUMUR_FLAGS := --threads 2 --pack-state off
TIME_LIMIT := 300

passing := messages release release_eco
failing := messages_without_crossing_rule release_without_reserve release_eco_without_reserve release_short_drain release_late_forwarding

messages.model := messages.m
release.model := release.m

release_eco.from := release.m
release_eco.edit := s/^  ECO: false;/  ECO: true;/

messages_without_crossing_rule.from := messages.m
messages_without_crossing_rule.edit := s/^  CROSSING_RULE: true;/  CROSSING_RULE: false;/
messages_without_crossing_rule.error := gather wrote stale data

release_without_reserve.from := release.m
release_without_reserve.edit := s/^  RESERVED: 1;/  RESERVED: 0;/
release_without_reserve.error := operand queue overflow

release_eco_without_reserve.from := release.m
release_eco_without_reserve.edit := s/^  RESERVED: 1;/  RESERVED: 0;/; s/^  ECO: false;/  ECO: true;/
release_eco_without_reserve.error := operand queue overflow

release_short_drain.from := release.m
release_short_drain.edit := s/^  DRAIN_CYCLES: READ_LATENCY + 4;/  DRAIN_CYCLES: READ_LATENCY - 1;/
release_short_drain.error := stale return reached a reused slot

release_late_forwarding.from := release.m
release_late_forwarding.edit := s/^  FORWARD_AT_GRANT: true;/  FORWARD_AT_GRANT: false;/
release_late_forwarding.error := dependent read got stale data

variants := release_eco $(failing)
$(foreach v,$(variants),$(eval $(v).model := $(BUILD)/$(v).m))

.SECONDEXPANSION:
.NOTPARALLEL:
.PHONY: model clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier

model: $(passing:%=$(BUILD)/%.pass) $(failing:%=$(BUILD)/%.fail)
	cat $^

$(BUILD):
	mkdir -p $@

# every edit must change the model, or the variant would silently repeat the base run
$(BUILD)/%.m: $$($$*.from) | $(BUILD)
	sed -e '$($*.edit)' $< > $@.edited
	! cmp -s $< $@.edited
	mv $@.edited $@

$(BUILD)/%.c: $$($$*.model) | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 30 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -h 'rules fired in' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: passed, /' > $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q '$($*.error)' $(BUILD)/$*.log || { tail -n 30 $(BUILD)/$*.log; exit 1; }
	grep -h 'rules fired in' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: found "$($*.error)", /' > $@

clean:
	rm -rf $(BUILD)
