ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl/cmd_east
SEED  ?= 1

.PHONY: test wrong clean

test: $(BUILD)/obj/Vtb_cmd_east
	$(BUILD)/obj/Vtb_cmd_east +verilator+seed+$(SEED)

# a stuck plane flag must make the bench fail
wrong: $(BUILD)/obj/Vtb_cmd_east
	! $(BUILD)/obj/Vtb_cmd_east +verilator+seed+$(SEED) +wrong

$(BUILD)/obj/Vtb_cmd_east: tb_cmd_east.sv fakeram_256x128.sv $(ROOT)/rtl/cmd_east.sv
	mkdir -p $(BUILD)
	verilator --binary -j 4 --timing -Wno-fatal --top-module tb_cmd_east -Mdir $(BUILD)/obj \
	  $(ROOT)/rtl/cmd_pkg.sv $(ROOT)/rtl/cmd_sram_256x128.sv fakeram_256x128.sv \
	  $(ROOT)/rtl/cmd_east.sv tb_cmd_east.sv > $(BUILD)/build.log

clean:
	rm -rf $(BUILD)
