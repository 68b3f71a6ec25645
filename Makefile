# silverbell-icf build
#
# make synth-partition / place-partition / synth-top / place-top   layout stages
# make bench        testbench runs in the simulator
# make model        protocol models (outside CI)
# make check        the project's own checks
# make signoff      every level from a clean checkout, then sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

include tools/tools.mk
include flow/partition.mk
include flow/top.mk
include tb/bench.mk
include model/model.mk

help:
	@sed -n 's/^# make /make /p' Makefile

.PHONY: help
