SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := tile

THREADS ?= 8

# CONTENT STAMPS
# Stages depend on build/stamps/FILE.sha instead of a committed FILE. The stamp
# holds the file's hash and is rewritten only when that changes, so that a fresh
# checkout, which dates every file anew, reruns only the stages whose inputs
# differ.
STAMPS := build/stamps
content = $(eval CONTENT_FILES += $(1))$(patsubst %,$(STAMPS)/%.sha,$(1))

include flow/common/asap7.mk
include flow/tile.mk
-include flow/top.mk
include flow/ci.mk
include flow/checks.mk
include flow/a1.mk
include flow/a1_top.mk
include flow/views.mk
include flow/formal.mk

# Every stamp named above is brought up to date here, once, while make reads
# the makefiles and before it decides what to rebuild (under -n and -q too).
# A rule read after this line would get no fresh stamps.
CONTENT_STAMPS := $(shell flow/common/content.sh $(STAMPS) $(sort $(CONTENT_FILES)))
ifneq ($(.SHELLSTATUS),0)
$(error Content stamps under $(STAMPS) could not be brought up to date)
endif
