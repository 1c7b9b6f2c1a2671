SHELL := /bin/bash
export TMPDIR := /tmp
# the machine's ORFS, unless the environment names another
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all vectors model-check lint bench xcheck ci ci-top-function ci-tile-function ci-flow signoff clean

include tests/unit.mk

all: vectors

# reference model and bench vectors
vectors:
	$(MAKE) -C model vectors

model-check:
	$(MAKE) -C model check

# rtl
RTL_FILES := $(sort $(wildcard rtl/*.sv))

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	    -Irtl tb/models/ICGx1_ASAP7_75t_R.v $(RTL_FILES) --top-module irc_top

bench: vectors
	scripts/run_bench.sh

xcheck:
	scripts/xcheck.sh

# the same check on a copy of the RTL whose llr_tvalid has no reset, which
# must fail on llr_tvalid
.PHONY: xcheck-fault

xcheck-fault:
	rm -rf build/xcheck_fault
	mkdir -p build/xcheck_fault
	cp -r rtl build/xcheck_fault/rtl
	sed -i -f tests/cases/xcheck_unreset.sed build/xcheck_fault/rtl/*.sv
	@if diff -rq rtl build/xcheck_fault/rtl > /dev/null; then \
	    echo "FAIL xcheck-fault: tests/cases/xcheck_unreset.sed changed nothing"; exit 1; \
	fi
	@scripts/xcheck.sh build/xcheck_fault/rtl build/xcheck_fault > build/xcheck_fault/xcheck.log 2>&1; \
	status=$$?; \
	tail -n 15 build/xcheck_fault/xcheck.log; \
	if [ $$status -eq 0 ]; then \
	    echo "FAIL xcheck-fault: the check passed without the llr_tvalid reset"; exit 1; \
	fi; \
	if ! grep -q "^FAIL xcheck: llr_tvalid is" build/xcheck_fault/xcheck.log; then \
	    echo "FAIL xcheck-fault: no FAIL line names llr_tvalid"; exit 1; \
	fi; \
	echo "PASS xcheck-fault: the check fails on the unreset llr_tvalid"

clean:
	rm -rf build/model build/bench tests/cases/gen

# continuous integration: function checks of both levels and the flow
# through placement of the tile, in parallel
SIGNOFF_JOBS ?= 5

ci:
	$(MAKE) vectors model-check
	$(MAKE) -j 3 ci-top-function ci-tile-function ci-flow

ci-top-function:
	signoff run signoff/irc_top.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out build/ci/top-function

ci-tile-function:
	signoff run signoff/irc_tile.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out build/ci/tile-function

ci-flow:
	$(MAKE) tile-place tile-check tile-abstract
	signoff run signoff/irc_tile.toml --early build/tile/placed.odb --out build/ci/tile-early
	$(MAKE) top-synth
	signoff run signoff/irc_top.toml --early build/top/synth.v -D tile_views=build/tile/abstract --out build/ci/top-early

include flow/tile.mk
include flow/top.mk

# own figures across the hierarchy: SLVT share, utilization, channels,
# outline and cell count, flat skew and timing, summed IR drop
OWN_SCRIPTS := layout skew flat_timing ir_sum

.PHONY: signoff-own signoff-own-layout signoff-own-skew signoff-own-flat signoff-own-ir signoff-own-estimate signoff-own-fault

signoff-own:
	@status=0; for script in $(OWN_SCRIPTS); do scripts/own/run.sh $$script || status=1; done; exit $$status

signoff-own-layout:
	scripts/own/run.sh layout

signoff-own-skew:
	scripts/own/run.sh skew

signoff-own-flat:
	scripts/own/run.sh flat_timing

signoff-own-ir:
	scripts/own/run.sh ir_sum

# netlists and SPEF estimated from the placed databases, for runs before routing
signoff-own-estimate:
	scripts/own/estimate.sh

# each script must fail on the cases in tests/cases/own_*
signoff-own-fault:
	scripts/own/fault.sh

# scan shift simulation of every chain, tile then top
SCAN_TILE_DB ?= build/tile/final/irc_tile.odb
SCAN_TOP_DB ?= build/top/final/irc_top.odb

.PHONY: scan-shift scan-shift-fault

scan-shift:
	@status=0; \
	scripts/scan_shift.py tile --db $(SCAN_TILE_DB) || status=1; \
	scripts/scan_shift.py top --db $(SCAN_TOP_DB) --tile-db $(SCAN_TILE_DB) || status=1; \
	exit $$status

# a tile with one scan enable tied low and another with one chain cut, each
# of which must fail its own chain alone
scan-shift-fault:
	scripts/scan/fault_case.sh $(SCAN_TILE_DB)

# sign-off of both levels from a clean checkout: the tile to GDS and its
# views, the top against them, then the signoff command on each level and
# the project's own checks. Every step runs, whether or not an earlier one
# failed, so that a failed top build leaves the tile's sign-off standing
# (the top's sign-off then fails for want of its files), and the target
# fails at the end if any step failed.
signoff:
	@status=0; \
	$(MAKE) vectors || status=1; \
	$(MAKE) tile-final tile-views || status=1; \
	$(MAKE) top-final handoff TOP_TILE_VIEWS=build/tile/views || status=1; \
	signoff run signoff/irc_tile.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/irc_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status
