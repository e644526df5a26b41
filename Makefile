# Tianguan-IWC build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all bench model synth place route signoff clean

all: place

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
