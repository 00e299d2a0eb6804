ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front
RTL := $(ROOT)/rtl
SEED ?= 1
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

FRONT_RTL := $(RTL)/cmd_pkg.sv $(RTL)/cmd_sram_256x64.sv $(RTL)/cmd_west_fifo.sv $(RTL)/cmd_west.sv $(RTL)/cmd_luma_fetch.sv
NEIGHBOR_RTL := $(RTL)/cmd_pkg.sv $(RTL)/cmd_sram_256x64.sv $(RTL)/cmd_clock_gate.sv $(RTL)/cmd_neighbor_window.sv $(RTL)/cmd_neighbor.sv
MODELS := $(CURDIR)/fakeram_256x64.sv $(CURDIR)/icg.sv

.PHONY: all front neighbor lint clean

all: lint front neighbor

$(BUILD)/front/Vtb_front: $(FRONT_RTL) tb_front.sv fakeram_256x64.sv
	mkdir -p $(BUILD)/front
	$(VERILATOR) --Mdir $(BUILD)/front/obj --top-module tb_front -o ../Vtb_front $(FRONT_RTL) $(CURDIR)/fakeram_256x64.sv $(CURDIR)/tb_front.sv

front: $(BUILD)/front/Vtb_front
	cd $(BUILD)/front && python3 $(CURDIR)/front_check.py generate --directory . --seed $(SEED) > passes.count
	cd $(BUILD)/front && ./Vtb_front +passes=$$(cat passes.count) +seed=$(SEED) $(PLUSARGS)
	cd $(BUILD)/front && python3 $(CURDIR)/front_check.py check --directory . --seed $(SEED)

$(BUILD)/neighbor/Vtb_neighbor: $(NEIGHBOR_RTL) tb_neighbor.sv $(MODELS)
	mkdir -p $(BUILD)/neighbor
	$(VERILATOR) --Mdir $(BUILD)/neighbor/obj --top-module tb_neighbor -o ../Vtb_neighbor $(NEIGHBOR_RTL) $(MODELS) $(CURDIR)/tb_neighbor.sv

neighbor: $(BUILD)/neighbor/Vtb_neighbor
	cd $(BUILD)/neighbor && python3 $(CURDIR)/neighbor_check.py generate --directory . --seed $(SEED)
	cd $(BUILD)/neighbor && ./Vtb_neighbor +seed=$(SEED)
	cd $(BUILD)/neighbor && python3 $(CURDIR)/neighbor_check.py check --directory . --seed $(SEED)

lint:
	verilator --lint-only -Wall $(CURDIR)/lint.vlt $(FRONT_RTL) $(CURDIR)/fakeram_256x64.sv --top-module cmd_west
	verilator --lint-only -Wall $(CURDIR)/lint.vlt $(FRONT_RTL) $(CURDIR)/fakeram_256x64.sv --top-module cmd_luma_fetch
	verilator --lint-only -Wall $(CURDIR)/lint.vlt $(NEIGHBOR_RTL) $(MODELS) --top-module cmd_neighbor

clean:
	rm -rf $(BUILD)/front $(BUILD)/neighbor
