# every level rebuilds from a clean checkout; outputs go under build/
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8
# the RTL, bench and model with the bench's patches, as sign-off and the bench runs read them
SRC := $(BUILD)/src

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_-]+:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort
