export SDMX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sdmx_slice
export RTL_DIR = slice
export SRAMS = fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_64x28

include $(SDMX_ROOT)/flow/common.mk
