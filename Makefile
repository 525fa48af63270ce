# ----------------------------------------------------------------------
# Makefile: implementation flow of the partition and the top
# ----------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

export TMPDIR ?= /tmp

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := ci-part
.PHONY: FORCE
FORCE:

include flow/part.mk
-include flow/top.mk
include flow/ci.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/release.mk
-include flow/eco.mk
-include flow/eco2.mk
-include flow/formal.mk
-include flow/spares.mk
-include flow/r17.mk
