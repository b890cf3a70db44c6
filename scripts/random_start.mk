# random-start runs of the bench: every bench test from random two-state values
# of the flops, memories and the bench's variables, one start a seed, with the
# RTL assertions on; none may be judged before the first reset
RANDOM_START_SEEDS ?= 1 2 3 4
RANDOM_START_TESTS := workload six_bin quarter idle random:seed=1 config boundary tiled \
  large_small exhaust clear resets
random_start_runs = $(foreach seed,$(RANDOM_START_SEEDS),$(foreach test,$(RANDOM_START_TESTS), \
  "+test=$(subst :, +,$(test)) +verilator+rand+reset+2 +verilator+seed+$(seed)"))

.PHONY: random-start eco-random-start gated-random-start saturate-random-start compact-random-start

random-start:
	BENCH_WORK=build/tb/random_start tb/run.sh verilator $(random_start_runs)

eco-random-start: $(ECO_SRC)/design.json
	DESIGN=$< BENCH_WORK=$(ECO_DIR)/random_start tb/run.sh verilator $(random_start_runs)

gated-random-start: $(GATED_SRC)/design.json
	DESIGN=$< BENCH_WORK=$(GATED_DIR)/random_start tb/run.sh verilator $(random_start_runs)

saturate-random-start: $(METAL_SRC)/design.json
	DESIGN=$< BENCH_WORK=$(METAL_COPY)/random_start tb/run.sh verilator $(random_start_runs)

compact-random-start: $(COMPACT_SRC)/design.json
	DESIGN=$< BENCH_WORK=$(COMPACT_COPY)/random_start tb/run.sh verilator $(random_start_runs)
