# CRC-32 and frame aligner unit tests

REPO := $(abspath ../../..)
RTL := $(REPO)/rtl
CASES := $(REPO)/tests/cases/crc32
BUILD ?= $(abspath ../../../build/unit/aligner)
VERILATOR := verilator --binary -j 2
ALIGNER_RTL := $(RTL)/llrt_frame_aligner.sv $(RTL)/llrt_deskew_queue.sv $(RTL)/llrt_crc32.sv

.PHONY: all lint cases crc aligner fail-demo clean

all: lint crc aligner

lint:
	@echo "== lint"
	verilator --lint-only -Wall --top-module llrt_frame_aligner $(ALIGNER_RTL)
	yosys -q -p "read_slang $(ALIGNER_RTL); hierarchy -check -top llrt_frame_aligner"
	@echo "lint clean"

# Regenerate the committed cases (fixed seed)
cases:
	python3 gen_cases.py --out $(CASES)

$(BUILD)/crc/Vtb_crc32: tb_crc32.sv $(RTL)/llrt_crc32.sv
	@mkdir -p $(BUILD)/crc
	$(VERILATOR) --top-module tb_crc32 -Mdir $(BUILD)/crc $^

$(BUILD)/aligner/Vtb_frame_aligner: tb_frame_aligner.sv $(ALIGNER_RTL)
	@mkdir -p $(BUILD)/aligner
	$(VERILATOR) --top-module tb_frame_aligner -Mdir $(BUILD)/aligner $^

crc: $(BUILD)/crc/Vtb_crc32
	@echo "== crc32 against zlib"
	$< +cases=$(CASES)

aligner: $(BUILD)/aligner/Vtb_frame_aligner
	@echo "== frame aligner"
	$< +cases=$(CASES)

# Show that both checks fail: a wrong zlib verdict, and a CRC with a wrong residue
fail-demo: $(BUILD)/crc/Vtb_crc32 $(BUILD)/aligner/Vtb_frame_aligner
	@echo "== expect failures"
	python3 gen_cases.py --out $(BUILD)/wrong_cases --wrong-verdict
	! $(BUILD)/crc/Vtb_crc32 +cases=$(BUILD)/wrong_cases
	! $(BUILD)/aligner/Vtb_frame_aligner +cases=$(BUILD)/wrong_cases
	mkdir -p $(BUILD)/mutant
	sed 's/hDEBB20E3;/hDEBB20E2;/' $(RTL)/llrt_crc32.sv > $(BUILD)/mutant/llrt_crc32.sv
	grep -q "hDEBB20E2;" $(BUILD)/mutant/llrt_crc32.sv
	@mkdir -p $(BUILD)/crc
	$(VERILATOR) --top-module tb_crc32 -Mdir $(BUILD)/mutant/obj tb_crc32.sv $(BUILD)/mutant/llrt_crc32.sv
	! $(BUILD)/mutant/obj/Vtb_crc32 +cases=$(CASES)
	@echo "every check failed as it should"

clean:
	rm -rf $(BUILD)/crc $(BUILD)/aligner $(BUILD)/mutant $(BUILD)/wrong_cases
