ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl/cmd_rank
SEED  ?= 1

.PHONY: test wrong clean

test: $(BUILD)/obj/Vtb_cmd_rank
	python3 cases.py $(SEED) 300 > $(BUILD)/cases.txt
	$(BUILD)/obj/Vtb_cmd_rank +cases=$(BUILD)/cases.txt

# ties broken the wrong way must make the bench fail
wrong: $(BUILD)/obj/Vtb_cmd_rank
	python3 cases.py $(SEED) 300 --wrong-ties > $(BUILD)/wrong.txt
	! $(BUILD)/obj/Vtb_cmd_rank +cases=$(BUILD)/wrong.txt

$(BUILD)/obj/Vtb_cmd_rank: tb_cmd_rank.sv $(ROOT)/rtl/cmd_rank.sv
	mkdir -p $(BUILD)
	verilator --binary -j 3 --timing -Wno-fatal --top-module tb_cmd_rank -Mdir $(BUILD)/obj \
	  $(ROOT)/rtl/cmd_pkg.sv $(ROOT)/rtl/cmd_rank.sv tb_cmd_rank.sv > $(BUILD)/build.log

clean:
	rm -rf $(BUILD)
