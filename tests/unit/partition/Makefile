ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/partition/unit
RTL := $(filter-out $(addprefix $(ROOT)/rtl/,pim_top.sv pim_dispatcher.sv pim_reduction_network.sv \
	pim_reduction_alu.sv pim_slide_network.sv pim_ring_master.sv pim_bus_stage.sv pim_fifo.sv),$(wildcard $(ROOT)/rtl/*.sv))
MACRO := $(ROOT)/model/fakeregfile_64x64.sv
GATE := $(BUILD)/ICGx1_ASAP7_75t_R.sv
TESTS := smoke random throughput release reset

.PHONY: all clean $(TESTS)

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

$(BUILD)/partition_bench: partition_bench.sv $(RTL) $(MACRO) $(GATE)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module partition_bench \
		--Mdir $(BUILD)/obj -o $@ partition_bench.sv $(RTL) $(MACRO) $(GATE)

$(TESTS): $(BUILD)/partition_bench
	timeout 20 $(BUILD)/partition_bench +test=$@ > $(BUILD)/$@.log; status=$$?; cat $(BUILD)/$@.log; \
		test $$status -eq 0 && grep -q "^PASS partition_bench $@" $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
