# Host data slice build. Each area adds its targets in mk/*.mk; the tool
# bindings are in tools/tools.mk.

BUILD ?= build
PYTHON ?= python3

.PHONY: all
all:

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
