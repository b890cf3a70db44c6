here := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
root := $(abspath $(here)/../../..)
build := $(root)/build/warp/unit

sources := \
  $(root)/rtl/binner_pkg.sv \
  $(root)/rtl/clock_gate.sv \
  $(root)/rtl/sram_sp_64x28.sv \
  $(root)/rtl/warp_breakpoints.sv \
  $(root)/rtl/warp.sv \
  $(root)/tb/models/icg_cell.sv \
  $(root)/tb/models/fakeram7_64x28.sv \
  $(here)/warp_tb.sv

.PHONY: test clean

test: $(build)/obj/warp_tb $(build)/vectors.txt
	$(build)/obj/warp_tb +vectors=$(build)/vectors.txt

$(build)/vectors.txt: $(here)/vectors.py
	mkdir -p $(build)
	python3 $< $@

$(build)/obj/warp_tb: $(sources)
	mkdir -p $(build)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module warp_tb \
	  --Mdir $(build)/obj -o warp_tb $(sources)

clean:
	rm -rf $(build)
