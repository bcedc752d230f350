export SDMX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sdmx_lookup
export RTL_DIR = lookup
export SRAMS = fakeram_256x128

include $(SDMX_ROOT)/flow/common.mk
