BUILD ?= build
export BUILD

.PHONY: all test lint model release
all: test

include $(sort $(wildcard mk/*.mk))

# Every result of a release from committed files: CI's test, the runs outside CI and both images.
release: test model model-mutants ref-full ooc-all ooc-host pnr-seeds bit tb-four-state \
  tb-four-state-planted tb-netlist-smoke tb-netlist-smoke-planted fault-injection \
  fault-injection-planted fault-stream tb-top-full tb-top-coverage ooc-lane-seeds size-link \
  ooc-scrub-flash golden-pnr golden-bit golden-flash
