# Mid-stream reset testbench in Verilator, included by the root Makefile

RESET_REPLAY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESET_REPLAY_WORK ?= $(RESET_REPLAY_ROOT)/build/reset_replay
RESET_REPLAY_SEEDS ?= 1 2 3
RESET_REPLAY_PERIOD_NS ?= 1.111
RESET_REPLAY_JOBS ?= 4
RESET_REPLAY_BAD_CASES ?= $(addprefix $(RESET_REPLAY_ROOT)/tests/cases/,filter_pointer_no_reset.edit \
  index_position_no_reset.edit counters_no_reset.edit configuration_no_reset.edit)
RESET_REPLAY_MAKE = $(MAKE) --no-print-directory -f $(RESET_REPLAY_ROOT)/scripts/reset_replay.mk reset-replay-run

.PHONY: reset-replay reset-replay-bad reset-replay-run

reset-replay:
	@$(RESET_REPLAY_MAKE) RESET_REPLAY_DIR=$(RESET_REPLAY_WORK)/rtl

reset-replay-bad:
	test -n "$(RESET_REPLAY_BAD_CASES)"
	for case in $(RESET_REPLAY_BAD_CASES); do \
	  name=$$(basename $$case .edit); \
	  bash $(RESET_REPLAY_ROOT)/scripts/sim/expect_fail.sh "RESET REPLAY FAIL" $$case $(RESET_REPLAY_WORK)/$$name.log \
	    $(RESET_REPLAY_MAKE) RESET_REPLAY_DIR=$(RESET_REPLAY_WORK)/$$name RESET_REPLAY_CASE=$$case || exit 1; \
	done

# One build and run, on the RTL or on a copy with the fault of RESET_REPLAY_CASE.
# A case replaces exactly one match of its 'replace' pattern with its 'with' text.
RESET_REPLAY_DIR ?= $(RESET_REPLAY_WORK)/rtl
RESET_REPLAY_CASE ?=
RESET_REPLAY_BENCH = $(RESET_REPLAY_ROOT)/model/pf_model.sv $(RESET_REPLAY_ROOT)/tb/pf_checker.sv \
  $(RESET_REPLAY_ROOT)/tests/reset_replay_tb.sv

reset-replay-run: SHELL := /bin/bash
reset-replay-run:
	@set -u; work=$(RESET_REPLAY_DIR); case_file="$(RESET_REPLAY_CASE)"; \
	verdict() { echo "RESET REPLAY $$1"; [ "$$1" = PASS ]; exit; }; \
	for tool in verilator python3 timeout; do \
	  command -v $$tool > /dev/null || { echo "reset_replay: $$tool not found"; verdict FAIL; }; \
	done; \
	for file in $(RESET_REPLAY_BENCH) $${case_file}; do \
	  [ -s $$file ] || { echo "reset_replay: missing $$file"; verdict FAIL; }; \
	done; \
	rm -rf $$work; mkdir -p $$work/rtl; \
	cp $(RESET_REPLAY_ROOT)/rtl/*.sv $$work/rtl/; \
	if [ -n "$$case_file" ]; then \
	  python3 -c 'import pathlib, re, sys; \
	    settings = dict(line.split(" ", 1) for line in open(sys.argv[1]).read().splitlines() if line.strip() and line[0] != "#"); \
	    path = pathlib.Path(sys.argv[2], settings["file"]); \
	    pattern = re.compile(settings["replace"], re.M); \
	    old = path.read_text(); \
	    hits = list(pattern.finditer(old)); \
	    len(hits) == 1 or sys.exit("reset_replay: %s matches %d times in %s, not once" % (settings["replace"], len(hits), path)); \
	    path.write_text(pattern.sub(settings["with"], old)); \
	    print("reset_replay: %s: %s -> %s" % (path.name, hits[0].group(0).strip(), hits[0].expand(settings["with"]).strip()))' \
	    $$case_file $$work/rtl || verdict FAIL; \
	fi; \
	timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  --top-module reset_replay_tb -j $(RESET_REPLAY_JOBS) --Mdir $$work/obj -o reset_replay \
	  $$work/rtl/*.sv $(RESET_REPLAY_ROOT)/tb/models/*.v $(RESET_REPLAY_BENCH) > $$work/build.log 2>&1 \
	  || { echo "reset_replay: build failed, last lines of $$work/build.log:"; tail -n 20 $$work/build.log; verdict FAIL; }; \
	result=PASS; \
	for seed in $(RESET_REPLAY_SEEDS); do \
	  log=$$work/seed_$$seed.log; \
	  ( cd $(RESET_REPLAY_ROOT) && timeout 120 $$work/obj/reset_replay +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +period_ns=$(RESET_REPLAY_PERIOD_NS) ) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "reset_replay: seed $$seed pass, $$(grep -m 1 '^first run' $$log)"; \
	  else \
	    echo "reset_replay: seed $$seed FAIL (exit $$status), log $$log:"; \
	    grep -m 5 "BENCH FAIL" $$log || tail -n 5 $$log; \
	    result=FAIL; \
	  fi; \
	done; \
	verdict $$result
