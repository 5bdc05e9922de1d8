# Lane FIFO bench

BUILD ?= $(abspath ../../build/unit/fifo)
ROOT := $(abspath ../..)
SEED ?= 1
DEPTHS := 3 4 5 6

BENCH := fifo_tb.sv pointer_check.sv
RTL := $(ROOT)/rtl/llrt_sync.sv $(ROOT)/rtl/llrt_clock_gate.sv $(ROOT)/model/ICGx1_ASAP7_75t_R.sv

.PHONY: all broken clean

# Run every accepted depth and fail if one of them fails
all:
	@mkdir -p $(BUILD)
	@status=0; \
	for depth in $(DEPTHS); do \
	  echo "building depth $$depth"; \
	  iverilog -g2012 -P fifo_tb.DEPTH=$$depth -o $(BUILD)/fifo_$$depth.vvp $(BENCH) $(ROOT)/rtl/llrt_cdc_fifo.sv $(RTL) || exit 1; \
	  timeout 60 vvp -n $(BUILD)/fifo_$$depth.vvp +seed=$(SEED) > $(BUILD)/fifo_$$depth.log 2>&1; \
	  grep -q "^PASS depth $$depth" $(BUILD)/fifo_$$depth.log || status=1; \
	  grep -E "^(PASS|FAIL) depth" $(BUILD)/fifo_$$depth.log || echo "FAIL depth $$depth: no result, see $(BUILD)/fifo_$$depth.log"; \
	done; \
	exit $$status

# Replace the Johnson step by a binary count at depth 6; the pointer check must fail
broken:
	@mkdir -p $(BUILD)
	sed -e 's/assign wr_ptr_next = .*;/assign wr_ptr_next = wr_ptr + 1'"'"'b1;/' \
	    -e 's/assign rd_ptr_next = .*;/assign rd_ptr_next = rd_ptr + 1'"'"'b1;/' \
	    $(ROOT)/rtl/llrt_cdc_fifo.sv > $(BUILD)/llrt_cdc_fifo_binary.sv
	iverilog -g2012 -P fifo_tb.DEPTH=6 -o $(BUILD)/fifo_binary.vvp $(BENCH) $(BUILD)/llrt_cdc_fifo_binary.sv $(RTL)
	timeout 60 vvp -n $(BUILD)/fifo_binary.vvp +seed=$(SEED) > $(BUILD)/fifo_binary.log 2>&1; true
	@grep -m 3 "ERROR" $(BUILD)/fifo_binary.log; grep -E "^(PASS|FAIL) depth" $(BUILD)/fifo_binary.log
	@! grep -q "^PASS" $(BUILD)/fifo_binary.log

clean:
	rm -rf $(BUILD)
