# Tool commands and their settings

THREADS ?= 8

SYNTHESIS = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_AIM ?= 0.95

LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -exit -no_init

EQUIVALENCE = tools/eqcheck.sh

SIMULATION = poppy sim
TOP_BENCH_SIMULATION = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top dba_top_tb -f
RING_BOUND_SIMULATION = poppy sim --top ring_bound_tb --seed
