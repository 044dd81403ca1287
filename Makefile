# every level rebuilds from a clean checkout; outputs go under build/
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_-]+:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort
