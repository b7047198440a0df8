BUILD ?= build
THREADS ?= 4

include flow/common.mk
include tools/tools.mk
include flow/slice.mk
include flow/top.mk

.PHONY: all place
all: place
place: slice-place top-place
