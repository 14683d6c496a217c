# Emulation tile

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/cluster.mk
-include flow/tile.mk
include flow/checks.mk

.PHONY: all
all: cluster-placed
