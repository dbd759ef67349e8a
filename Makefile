# Dinant-HLU implementation: RTL to GDS for the bank partition hlu_bank and the top hlu

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
SIGNOFF := signoff
JOBS ?= 4

.PHONY: all hash bench bench-bank bench-top ci ci-bench-bank ci-bench-top ci-bank-floorplan ci-bank-floorplan-bad \
	ci-bank-early ci-top-early model signoff clean

all: bench

# hash matrices are generated; the committed file must match its generator
hash:
	tclsh scripts/gen_hash.tcl $(BUILD)/hlu_hash_pkg.sv
	diff -q $(BUILD)/hlu_hash_pkg.sv rtl/hlu_hash_pkg.sv

bench-bank:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_bank

bench-top:
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench: bench-bank bench-top

BANK_PLACED := $(BUILD)/hlu_bank/results/asap7/hlu_bank/base/3_place.odb
BANK_PLACED_GP := $(BUILD)/hlu_bank/results/asap7/hlu_bank/base/3_3_place_gp.odb

# floorplan and scan targets on the partition's placed database
ci-bank-floorplan:
	LEVEL=hlu_bank ODB=$(BANK_PLACED) CONFIG=flow/hlu_bank/config.mk KEEPOUT_UM=1.0 \
		openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on a bad input: the top's routing layer given for the partition
ci-bank-floorplan-bad:
	LEVEL=hlu_bank ODB=$(BANK_PLACED) CONFIG=tests/cases/bad_routing_layer.mk KEEPOUT_UM=1.0 \
		openroad -no_init -exit scripts/check_floorplan.tcl

ci-bench-bank:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/ci/bench_bank

ci-bench-top:
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/ci/bench_top

ci-bank-early:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --early $(BANK_PLACED_GP) --out $(BUILD)/ci/early_bank

# the top is held to its constraints on its synthesized netlist, with the partition's placed views
CI_TOP_WORK := $(abspath $(BUILD))/ci/hlu

ci-top-early: bank-abstract
	$(MAKE) --no-print-directory top-synth TOP_WORK=$(CI_TOP_WORK)
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --early $(CI_TOP_WORK)/results/asap7/hlu/base/1_2_yosys.v --out $(BUILD)/ci/early_top

CI_STEPS := hash ci-bench-bank ci-bench-top bank-ci-place bank-place ci-bank-floorplan fails:ci-bank-floorplan-bad \
	ci-bank-early ci-top-early

ci:
	scripts/ci_steps.sh $(CI_STEPS)

-include model/model.mk
-include model/ports.mk
-include flow/flow.mk
-include flow/top.mk

clean:
	rm -rf $(BUILD)/*
