here := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
root := $(abspath $(here)/../../..)
build := $(root)/build/ctrl/unit

sources := \
  $(root)/rtl/binner_pkg.sv \
  $(root)/rtl/clock_gate.sv \
  $(root)/rtl/reset_pipe.sv \
  $(root)/rtl/event_counter.sv \
  $(root)/rtl/axi_slave.sv \
  $(root)/rtl/csr.sv \
  $(root)/tb/models/icg_cell.sv \
  $(here)/ctrl_tb.sv

SEED ?= 1

.PHONY: test clean

test: $(build)/obj/ctrl_tb
	$(build)/obj/ctrl_tb +verilator+seed+$(SEED) +verilator+rand+reset+2

$(build)/obj/ctrl_tb: $(sources)
	mkdir -p $(build)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --output-split-cfuncs 0 --x-assign unique --x-initial unique \
	  --top-module ctrl_tb --Mdir $(build)/obj -o ctrl_tb $(sources)

clean:
	rm -rf $(build)
