# Tool commands of the project's own checks

CHECK_THREADS ?= 4

CHECK_LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(CHECK_THREADS) -exit -no_init
CHECK_SIMULATION = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps
