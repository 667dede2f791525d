ROOT := $(abspath ../../..)
REVISION ?= base
BUILD := $(ROOT)/build/return_priority/$(REVISION)
SOURCE := $(if $(filter eco,$(REVISION)),$(ROOT)/build/eco/rtl,$(ROOT)/rtl)
THRESHOLD := $(if $(filter eco,$(REVISION)),3,4)
SEED ?= 54
RTL := $(filter-out $(addprefix $(SOURCE)/,pim_top.sv pim_dispatcher.sv pim_reduction_network.sv \
	pim_reduction_alu.sv pim_slide_network.sv pim_ring_master.sv pim_bus_stage.sv pim_fifo.sv),$(wildcard $(SOURCE)/*.sv))
MACRO := $(ROOT)/model/fakeregfile_64x64.sv
GATE := $(BUILD)/ICGx1_ASAP7_75t_R.sv
TESTS := collision random overwrite reset two_gathers

.PHONY: all clean fault seeds $(TESTS)

all: $(TESTS)

# simulation model of the kit's clock gate: latch open while CLK is low
$(GATE):
	mkdir -p $(BUILD)
	printf '%s\n' \
		'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
		'  logic enable_latch;' \
		'  always_latch' \
		'    if (!CLK)' \
		'      enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $@

# the ECO revision is built from the patched copy that make eco-rtl writes
$(BUILD)/return_priority_bench: return_priority_bench.sv $(RTL) $(MACRO) $(GATE)
	test -n "$(RTL)" || { echo "no RTL in $(SOURCE)"; exit 1; }
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module return_priority_bench \
		--Mdir $(BUILD)/obj -o $@ return_priority_bench.sv $(RTL) $(MACRO) $(GATE)

$(TESTS): $(BUILD)/return_priority_bench
	timeout 60 $(BUILD)/return_priority_bench +test=$@ +threshold=$(THRESHOLD) +seed=$(SEED) > $(BUILD)/$@.log; status=$$?; \
		cat $(BUILD)/$@.log; test $$status -eq 0 && grep -q "^PASS return_priority_bench $@" $(BUILD)/$@.log

# random traffic over many seeds, with the figures of each seed in seeds.log
SEEDS ?= $(shell seq 1 60)
seeds: $(BUILD)/return_priority_bench
	@rm -f $(BUILD)/seeds.log
	@for seed in $(SEEDS); do \
	  timeout 60 $(BUILD)/return_priority_bench +test=random +threshold=$(THRESHOLD) +seed=$$seed > $(BUILD)/seed.log; \
	  grep -q "^PASS return_priority_bench random" $(BUILD)/seed.log || { cat $(BUILD)/seed.log; echo "seed $$seed failed"; exit 1; }; \
	  grep "held\|largest" $(BUILD)/seed.log | sed "s/^/seed $$seed: /" >> $(BUILD)/seeds.log; \
	done
	@echo "return_priority_bench random passes $(words $(SEEDS)) seeds"

# the checks must fail on a wrong threshold and on a destination hold that is switched off
fault: $(BUILD)/return_priority_bench
	@for run in "random +threshold=$(if $(filter eco,$(REVISION)),4,3)" "overwrite +threshold=$(THRESHOLD) +break_hold"; do \
	  timeout 60 $(BUILD)/return_priority_bench +test=$$run +seed=$(SEED) > $(BUILD)/fault.log; \
	  if grep -q "^PASS" $(BUILD)/fault.log || ! grep -q "^ERROR" $(BUILD)/fault.log; then \
	    echo "return_priority_bench passed a broken run: $$run"; exit 1; \
	  fi; \
	  grep -m 1 "^ERROR" $(BUILD)/fault.log; \
	done
	@echo "return_priority_bench fails the wrong threshold and the missing destination hold"

clean:
	rm -rf $(BUILD)
