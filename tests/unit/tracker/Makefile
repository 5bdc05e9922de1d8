# Tracker unit test

REPO  := $(abspath ../../..)
BUILD ?= $(abspath ../../../build/unit/tracker)
JOBS  ?= 2

SOURCES := \
  $(REPO)/rtl/llrt_retry_tracker.sv \
  $(REPO)/rtl/llrt_frame_buffer.sv \
  $(REPO)/rtl/llrt_release.sv \
  $(REPO)/rtl/llrt_sram_sp_256x128.sv \
  $(REPO)/rtl/llrt_sram_1r1w_128x64.sv \
  $(REPO)/rtl/llrt_clock_gate.sv \
  $(REPO)/model/fakeram_256x128.sv \
  $(REPO)/model/fakeregfile_128x64.sv \
  $(REPO)/model/ICGx1_ASAP7_75t_R.sv

.PHONY: all lint sim clean

all: lint sim

lint:
	@echo "lint: verilator -Wall"
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-DECLFILENAME $(SOURCES)
	@echo "lint: yosys read_slang"
	yosys -q -p "read_slang -D SYNTHESIS --ignore-assertions $(SOURCES) --top llrt_retry_tracker --top llrt_frame_buffer --top llrt_release"

$(BUILD)/obj/Vtb_tracker: $(SOURCES) tb_tracker.sv
	@echo "build: $(BUILD)/obj"
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_tracker -Mdir $(BUILD)/obj $(SOURCES) tb_tracker.sv -o Vtb_tracker >$(BUILD)/build.log

sim: $(BUILD)/obj/Vtb_tracker
	@echo "sim: directed run"
	$(BUILD)/obj/Vtb_tracker | tee $(BUILD)/sim.log
	@grep -q '^PASS' $(BUILD)/sim.log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.log
