ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top/unit
RTL := $(ROOT)/rtl
VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-PINCONNECTEMPTY

TOP_RTL := pim_alu pim_reduction_alu pim_sync pim_reset_sync pim_clock_gate pim_status_snapshot pim_ring_node \
           pim_fifo pim_bus_stage pim_dispatcher pim_reduction_network pim_slide_network pim_ring_master pim_top
TOP_RUNS := reduce latency slide slide_skew ring reset

.PHONY: all alu top $(addprefix top-,$(TOP_RUNS))

all: alu top

# kit clock gate for simulation: latch open while CLK is low
$(BUILD)/ICGx1_ASAP7_75t_R.sv:
	mkdir -p $(BUILD)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(BUILD)/alu/Valu_tb: alu_tb.sv $(RTL)/pim_alu.sv $(RTL)/pim_reduction_alu.sv
	$(VERILATOR) --top-module alu_tb -Mdir $(BUILD)/alu $(RTL)/pim_alu.sv $(RTL)/pim_reduction_alu.sv alu_tb.sv \
	  > $(BUILD)/alu.build.log 2>&1

alu: $(BUILD)/ICGx1_ASAP7_75t_R.sv $(BUILD)/alu/Valu_tb
	$(BUILD)/alu/Valu_tb | tee $(BUILD)/alu.log
	grep -q '^1 passed, 0 failed' $(BUILD)/alu.log

$(BUILD)/top/Vtop_tb: $(BUILD)/ICGx1_ASAP7_75t_R.sv top_model_pkg.sv partition_model.sv top_tb.sv $(addprefix $(RTL)/,$(addsuffix .sv,$(TOP_RTL)))
	$(VERILATOR) --top-module top_tb -Mdir $(BUILD)/top $(BUILD)/ICGx1_ASAP7_75t_R.sv top_model_pkg.sv \
	  $(addprefix $(RTL)/,$(addsuffix .sv,$(TOP_RTL))) partition_model.sv top_tb.sv > $(BUILD)/top.build.log 2>&1

top: $(addprefix top-,$(TOP_RUNS))

ARGS_slide_skew := +test=slide +slide_skew=45

$(addprefix top-,$(TOP_RUNS)): top-%: $(BUILD)/top/Vtop_tb
	timeout 20 $(BUILD)/top/Vtop_tb $(or $(ARGS_$*),+test=$*) | tee $(BUILD)/top-$*.log
	grep -q '^1 passed, 0 failed' $(BUILD)/top-$*.log
