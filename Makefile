# Dinant-HLU implementation: RTL to GDS for the bank partition hlu_bank and the top hlu

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
SIGNOFF := signoff
JOBS ?= 4

.PHONY: all hash bench bench-bank bench-top ci ci-bench-bank ci-bench-top ci-mutants-bank ci-mutants-top \
	ci-coverage-bank ci-coverage-top ci-bank-floorplan ci-bank-floorplan-bad \
	ci-bank-scan-case ci-bank-scan-bad scan-flush-bank scan-flush-bank-bad scan-flush-top top-floorplan-check \
	top-floorplan-check-bad ci-bank-early ci-top-early model signoff clean
.PHONY: bank-clock bank-view-limits signoff-bank signoff-top signoff-bank-b0 signoff-top-b0 floorplan-bank floorplan-top vt-share vt-share-bank \
	vt-share-top vt-share-bad flat-timing port-skew flat-timing-bad port-skew-bad flat-timing-placed reset-x reset-x-bad \
	formal-pair formal-pair-bad exception-proof exception-proof-bad top-eco-pins floorplan-spares-bad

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

# floorplan and scan targets on the partition's placed database; its chains are summarised for the top's check
ci-bank-floorplan:
	mkdir -p $(BUILD)/ci
	LEVEL=hlu_bank ODB=$(BANK_PLACED) CONFIG=flow/hlu_bank/config.mk KEEPOUT_UM=1.0 \
		SCAN_SUMMARY=$(BUILD)/ci/hlu_bank.scan openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on a bad input: the top's routing layer given for the partition
ci-bank-floorplan-bad:
	LEVEL=hlu_bank ODB=$(BANK_PLACED) CONFIG=tests/cases/bad_routing_layer.mk KEEPOUT_UM=1.0 \
		openroad -no_init -exit scripts/check_floorplan.tcl

# the scan check on a bad input: the partition's chain cut open at its middle flop
ci-bank-scan-case:
	mkdir -p $(BUILD)/ci
	ODB=$(BANK_PLACED) OUT=$(BUILD)/ci/scan_cut_chain.odb openroad -no_init -threads 1 -exit tests/cases/scan_cut_chain.tcl

ci-bank-scan-bad:
	LEVEL=hlu_bank ODB=$(BUILD)/ci/scan_cut_chain.odb CONFIG=flow/hlu_bank/config.mk KEEPOUT_UM=1.0 \
		openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl

# shift simulation through every chain; a netlist may be given as a placed database
SCAN_WORK := $(BUILD)/scan
BANK_NETLIST ?= $(BANK_PLACED)
TOP_NETLIST ?= $(BUILD)/hlu/results/asap7/hlu/base/3_place.odb

scan-flush-bank:
	tclsh scripts/scan_flush.tcl hlu_bank $(SCAN_WORK)/flush_bank $(BANK_NETLIST)

scan-flush-bank-bad:
	tclsh scripts/scan_flush.tcl hlu_bank $(SCAN_WORK)/flush_bank_cut $(BUILD)/ci/scan_cut_chain.odb

scan-flush-top:
	tclsh scripts/scan_flush.tcl hlu $(SCAN_WORK)/flush_top $(TOP_NETLIST) $(BANK_NETLIST)

# floorplan and scan targets on the top's placed database, with the partition's chains from its own check
TOP_PLACED ?= $(BUILD)/hlu/results/asap7/hlu/base/3_place.odb

top-floorplan-check: ci-bank-floorplan
	LEVEL=hlu ODB=$(TOP_PLACED) CONFIG=flow/hlu/config.mk KEEPOUT_UM=1.0 \
		PARTITION_SCAN=$(BUILD)/ci/hlu_bank.scan openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl

# the top's check on a bad input: a synchroniser's stages swapped in their chain
top-floorplan-check-bad: ci-bank-floorplan
	mkdir -p $(SCAN_WORK)
	ODB=$(TOP_PLACED) OUT=$(SCAN_WORK)/scan_split_synchroniser.odb \
		openroad -no_init -threads 1 -exit tests/cases/scan_split_synchroniser.tcl
	LEVEL=hlu ODB=$(SCAN_WORK)/scan_split_synchroniser.odb CONFIG=flow/hlu/config.mk KEEPOUT_UM=1.0 \
		PARTITION_SCAN=$(BUILD)/ci/hlu_bank.scan openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl

ci-bench-bank:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/ci/bench_bank

ci-bench-top:
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/ci/bench_top

# mutants and coverage of the bench at each level
ci-mutants-bank:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --only mutants --out $(BUILD)/ci/mutants_bank

ci-mutants-top:
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --only mutants --out $(BUILD)/ci/mutants_top

ci-coverage-bank:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --only coverage --out $(BUILD)/ci/coverage_bank

ci-coverage-top:
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --only coverage --out $(BUILD)/ci/coverage_top

ci-bank-early:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --early $(BANK_PLACED_GP) --out $(BUILD)/ci/early_bank

# the top is held to its constraints on its synthesized netlist, with the partition's placed views
CI_TOP_WORK := $(abspath $(BUILD))/ci/hlu

ci-top-early: bank-abstract
	$(MAKE) --no-print-directory top-synth TOP_WORK=$(CI_TOP_WORK)
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --early $(CI_TOP_WORK)/results/asap7/hlu/base/1_2_yosys.v --out $(BUILD)/ci/early_top

# with PARITY_EN set, a key row whose valid pair is broken never matches, proved on the partition's RTL
FORMAL_OUT := $(BUILD)/formal

formal-pair:
	WORK=$(FORMAL_OUT)/valid_pair tests/formal/valid_pair.sh

# the same proof on a copy of hlu_bank_parity without the valid-pair term; only the proof's counterexample fails
# this target, so a copy that does not elaborate shows up in CI as a bad input that passed
formal-pair-bad:
	mkdir -p $(FORMAL_OUT)
	sed "s/~(row\[VALID_BIT\] ^ row\[NOT_VALID_BIT\])/1'b0/" rtl/hlu_bank_parity.sv > $(FORMAL_OUT)/hlu_bank_parity.sv
	PARITY_RTL=$(FORMAL_OUT)/hlu_bank_parity.sv WORK=$(FORMAL_OUT)/valid_pair_bad tests/formal/valid_pair.sh \
		| tee $(FORMAL_OUT)/valid_pair_bad.log
	! grep -q '^FAIL valid pair: way [0-3] matches' $(FORMAL_OUT)/valid_pair_bad.log

CI_STEPS := hash ci-bench-bank ci-bench-top ci-mutants-bank ci-mutants-top ci-coverage-bank ci-coverage-top \
	formal-pair fails:formal-pair-bad \
	bank-ci-place bank-place ci-bank-floorplan fails:ci-bank-floorplan-bad \
	ci-bank-scan-case fails:ci-bank-scan-bad scan-flush-bank fails:scan-flush-bank-bad ci-bank-early ci-top-early

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# the partition's register clock latency beside its views, one session a corner, for the top's trunk; written
# aside and moved in whole
BANK_CLOCK := $(BUILD)/hlu_bank/views/hlu_bank_clock.txt

bank-clock:
	rm -f $(BANK_CLOCK).new
	for corner in slow fast typical; do \
		$(BANK_ORFS) run RUN_SCRIPT=$(HLU_ROOT)/flow/scripts/views_clock.tcl RUN_LOG_NAME_STEM=views_clock_$$corner \
			CORNERS=$$corner HLU_CLOCK_FILE=$(abspath $(BANK_CLOCK)).new || exit 1; \
	done
	test $$(grep -c '^corner ' $(BANK_CLOCK).new) -eq 3
	mv $(BANK_CLOCK).new $(BANK_CLOCK)

# the kit's slew limit on every input pin of the partition's timing views, so that the top's repair and its
# sign-off hold the partitions' inputs to it
bank-view-limits:
	tclsh flow/scripts/views_limits.tcl $(BUILD)/hlu_bank/views hlu_bank 320

# sign-off of A0 and B0 at both levels: every stage whose inputs changed is rebuilt (all of them in a clean
# checkout), then the four configurations and the project's own scripts run
SIGNOFF_BANK_BUILD := bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-views bank-clock bank-view-limits \
	bank-handoff
SIGNOFF_TOP_BUILD := top-synth top-floorplan top-place top-cts top-route top-eco top-eco2 top-eco3 top-eco4 top-final
# B0 of each level is its ECO script on the routed A0 database, with the patch from eco/b0 applied to a copy of
# the RTL. Neither build target exists yet, so make signoff records them as missing or not run, and the B0
# sign-off steps as not run.
SIGNOFF_ECO_BUILD := bank-b0 top-b0
SIGNOFF_STEPS := bank:signoff-bank top:signoff-top eco:signoff-bank-b0 eco:signoff-top-b0 \
	bank:floorplan-bank top:floorplan-top bank:floorplan-spares-bad bank:scan-flush-bank top:scan-flush-top bank:vt-share-bank top:vt-share-top \
	top:flat-timing top:exception-proof rtl:reset-x \
	rtl:reset-x-bad bank:vt-share-bad top:flat-timing-bad top:port-skew-bad top:exception-proof-bad
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_BANK_OUT := $(SIGNOFF_OUT)/hlu_bank
SIGNOFF_TOP_OUT := $(SIGNOFF_OUT)/hlu
SCRIPTS_OUT ?= $(SIGNOFF_OUT)/scripts
FINAL_BANK_DB ?= $(BUILD)/hlu_bank/results/asap7/hlu_bank/base/6_final.odb
FINAL_TOP_DB ?= $(BUILD)/hlu/results/asap7/hlu/base/6_final.odb

# ECO for the partitions' input pins over their slew limit on the routed top, then fill, extraction, the final
# report and GDS. It runs outside the stage chain, on top-e5's routed database, which was routed against views
# without pin limits. The routed database before it is kept as 5_route_before_pins.odb on the first run, and a
# run again starts from that copy unless HLU_ECO_PIN_ODB and HLU_ECO_PIN_SPEF name another routed database and
# its extraction, such as copies of the first round's result (5_route_pins1.odb, 5_eco_pins1_after.spef).
# HLU_ECO_PIN_CELL_SLEW, where set, lists cell input pins over it too.
HLU_ECO_PIN_ODB ?= 5_route_before_pins.odb
HLU_ECO_PIN_SPEF ?= 5_eco4_after.spef
HLU_ECO_PIN_SLEW ?= 300
HLU_ECO_PIN_BUFFER ?= BUFx4f_ASAP7_75t_R
HLU_ECO_PIN_RISE ?= 20
top-eco-pins: top-views
	test -e $(TOP_RESULTS)/5_route_before_pins.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_before_pins.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_pins.tcl RUN_LOG_NAME_STEM=5_4_eco_pins \
		NUM_CORES=$(TOP_ROUTE_CORES) HLU_ECO_ODB=$(HLU_ECO_PIN_ODB) HLU_ECO_SPEF=$(HLU_ECO_PIN_SPEF) \
		HLU_ECO_PIN_SLEW=$(HLU_ECO_PIN_SLEW) HLU_ECO_PIN_BUFFER=$(HLU_ECO_PIN_BUFFER) \
		HLU_ECO_PIN_RISE=$(HLU_ECO_PIN_RISE) HLU_ECO_PIN_CELL_SLEW=$(HLU_ECO_PIN_CELL_SLEW)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_pins_after \
		HLU_ECO_ODB=5_route.odb HLU_ECO_SPEF=5_eco_pins_after.spef HLU_ECO_REPORT=5_eco_pins_after.rpt
	$(TOP_ORFS) do-final
	$(TOP_ORFS) do-gds

# the shift simulation reads the final databases
signoff: export BANK_NETLIST := $(FINAL_BANK_DB)
signoff: export TOP_NETLIST := $(FINAL_TOP_DB)
signoff:
	SUMMARY=$(SIGNOFF_OUT)/summary.txt BUILD_BANK='$(SIGNOFF_BANK_BUILD)' BUILD_TOP='$(SIGNOFF_TOP_BUILD)' \
		BUILD_ECO='$(SIGNOFF_ECO_BUILD)' scripts/signoff_steps.sh $(SIGNOFF_STEPS)

signoff-bank:
	$(SIGNOFF) run signoff/hlu_bank.toml -j $(JOBS) --out $(SIGNOFF_BANK_OUT)

signoff-top:
	$(SIGNOFF) run signoff/hlu.toml -j $(JOBS) --out $(SIGNOFF_TOP_OUT)

signoff-bank-b0 signoff-top-b0: signoff-%-b0:
	@config=signoff/$(if $(filter bank,$*),hlu_bank,hlu)_b0.toml; \
	test -f $$config || { echo "FAIL $@: $$config does not exist"; exit 1; }; \
	$(SIGNOFF) run $$config -j $(JOBS) --out $(SIGNOFF_OUT)/$$(basename $$config .toml)

floorplan-bank:
	mkdir -p $(SCRIPTS_OUT)
	LEVEL=hlu_bank ODB=$(FINAL_BANK_DB) CONFIG=flow/hlu_bank/config.mk KEEPOUT_UM=1.0 \
		SCAN_SUMMARY=$(SCRIPTS_OUT)/hlu_bank.scan openroad -no_init -threads 2 -exit scripts/check_floorplan.tcl

# the same check on a copy of the partition with two thirds of its spare cells removed and one input opened
floorplan-spares-bad:
	mkdir -p $(SCRIPTS_OUT)/spares_bad
	ODB=$(FINAL_BANK_DB) OUT=$(SCRIPTS_OUT)/spares_bad/hlu_bank.odb openroad -no_init -threads 1 -exit \
		tests/cases/spares_cut.tcl
	LEVEL=hlu_bank ODB=$(SCRIPTS_OUT)/spares_bad/hlu_bank.odb CONFIG=flow/hlu_bank/config.mk KEEPOUT_UM=1.0 \
		openroad -no_init -threads 2 -exit scripts/check_floorplan.tcl > $(SCRIPTS_OUT)/spares_bad/run.log 2>&1; \
		test $$? -ne 0
	grep '^FAIL spare_cells' $(SCRIPTS_OUT)/spares_bad/run.log
	grep '^FAIL spare_placement' $(SCRIPTS_OUT)/spares_bad/run.log | grep -q 'not tied low'

floorplan-top: floorplan-bank
	LEVEL=hlu ODB=$(FINAL_TOP_DB) CONFIG=flow/hlu/config.mk KEEPOUT_UM=1.0 \
		PARTITION_SCAN=$(SCRIPTS_OUT)/hlu_bank.scan openroad -no_init -threads 2 -exit scripts/check_floorplan.tcl

# SLVT share of each level's standard cells
vt-share: vt-share-bank vt-share-top

vt-share-bank:
	LEVEL=hlu_bank DESIGN=$(FINAL_BANK_DB) openroad -no_init -threads 1 -exit scripts/vt_share.tcl

vt-share-top:
	LEVEL=hlu DESIGN=$(FINAL_TOP_DB) openroad -no_init -threads 1 -exit scripts/vt_share.tcl

# the same check on the partition's netlist with a third of its cells swapped to SLVT
vt-share-bad:
	mkdir -p $(SCRIPTS_OUT)/vt_share_bad
	tclsh tests/cases/slvt_netlist.tcl $(FLAT_BANK_NETLIST) $(SCRIPTS_OUT)/vt_share_bad/hlu_bank.v
	LEVEL=hlu_bank DESIGN=$(SCRIPTS_OUT)/vt_share_bad/hlu_bank.v openroad -no_init -threads 1 -exit scripts/vt_share.tcl \
		> $(SCRIPTS_OUT)/vt_share_bad/run.log 2>&1; test $$? -ne 0
	grep '^FAIL SLVT share hlu_bank' $(SCRIPTS_OUT)/vt_share_bad/run.log | grep 'over the specification'

# flat timing of both levels from the netlists and parasitics that sign-off extracted, one session for each
# mode and corner; the same sessions judge port-register skew unless FLAT_PORT_SKEW=0
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_BANK_NETLIST ?= $(SIGNOFF_BANK_OUT)/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_TOP_OUT)/parasitics
FLAT_BANK_PARASITICS ?= $(SIGNOFF_BANK_OUT)/parasitics
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_CLOCKS ?= propagated
FLAT_PORT_SKEW ?= 1
FLAT_SCRIPT ?= flat_timing.tcl
FLAT_OUT ?= $(SCRIPTS_OUT)/flat

flat-timing:
	@mkdir -p $(FLAT_OUT); \
	status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo $$corner;; esac); \
			echo "=== $(FLAT_SCRIPT) $$mode $$corner"; \
			MODE=$$mode CORNER=$$corner OUT=$(FLAT_OUT)/$$mode.$$corner CLOCKS=$(FLAT_CLOCKS) PORT_SKEW=$(FLAT_PORT_SKEW) \
			FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$tag.spef \
			FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS)/$$tag.spef \
			sta -no_init -threads 2 -exit scripts/$(FLAT_SCRIPT) > $(FLAT_OUT).$$mode.$$corner.log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL) ' $(FLAT_OUT).$$mode.$$corner.log; \
		done; \
	done; \
	exit $$status

port-skew:
	$(MAKE) --no-print-directory flat-timing FLAT_SCRIPT=port_skew.tcl FLAT_OUT=$(SCRIPTS_OUT)/port_skew

# the partition's parasitics scaled by 5, under every copy: flat timing must fail on the partitions' setup
# paths, and the port skew check on their registers' late clock
FLAT_BAD_OUT := $(SCRIPTS_OUT)/flat_bad

flat-timing-bad port-skew-bad:
	mkdir -p $(FLAT_BAD_OUT)/$@.bank
	tclsh tests/cases/slow_spef.tcl $(FLAT_BANK_PARASITICS)/SS.spef $(FLAT_BAD_OUT)/$@.bank/SS.spef 5
	$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(FLAT_BAD_OUT)/$@ \
		FLAT_BANK_PARASITICS=$(FLAT_BAD_OUT)/$@.bank FLAT_PORT_SKEW=0 \
		FLAT_SCRIPT=$(if $(filter port-skew-bad,$@),port_skew.tcl,flat_timing.tcl); test $$? -ne 0
	grep -q '^FAIL $(if $(filter port-skew-bad,$@),port skew,flat timing) func slow' $(FLAT_BAD_OUT)/$@.func.slow.log
	awk '$$1 ~ /^gen_bank/ && ($$NF == "FAIL" || ($$2 == "setup" && $$3 < 0)) { found = 1 } END { exit !found }' \
		$(FLAT_BAD_OUT)/$@/func.slow/$(if $(filter port-skew-bad,$@),port_skew,slack).txt

# flat timing before routing, on the placed databases with parasitics estimated from placement and ideal clocks
FLAT_PLACED_BANK ?= $(BUILD)/hlu_bank/results/asap7/hlu_bank/base/3_place.odb
FLAT_PLACED_TOP ?= $(BUILD)/hlu/results/asap7/hlu/base/3_place.odb
FLAT_PLACED_OUT := $(SCRIPTS_OUT)/placed

flat-timing-placed:
	ODB=$(FLAT_PLACED_BANK) NETLIST=$(FLAT_PLACED_OUT)/hlu_bank.v SPEF=$(FLAT_PLACED_OUT)/bank/SS.spef \
		openroad -no_init -threads 2 -exit scripts/placed_parasitics.tcl
	ODB=$(FLAT_PLACED_TOP) NETLIST=$(FLAT_PLACED_OUT)/hlu.v SPEF=$(FLAT_PLACED_OUT)/top/SS.spef \
		openroad -no_init -threads 2 -exit scripts/placed_parasitics.tcl
	ln -sf SS.spef $(FLAT_PLACED_OUT)/bank/FF.spef
	ln -sf SS.spef $(FLAT_PLACED_OUT)/top/FF.spef
	$(MAKE) --no-print-directory flat-timing FLAT_CLOCKS=ideal FLAT_PORT_SKEW=0 FLAT_OUT=$(FLAT_PLACED_OUT)/flat \
		FLAT_TOP_NETLIST=$(FLAT_PLACED_OUT)/hlu.v FLAT_BANK_NETLIST=$(FLAT_PLACED_OUT)/hlu_bank.v \
		FLAT_TOP_PARASITICS=$(FLAT_PLACED_OUT)/top FLAT_BANK_PARASITICS=$(FLAT_PLACED_OUT)/bank

# structural proof of the setup false paths inside clk in the top's functional constraints, on the final
# netlists of both levels
PROOF_TOP_NETLIST ?= $(BUILD)/hlu/results/asap7/hlu/base/6_final.v
PROOF_BANK_NETLIST ?= $(BUILD)/hlu_bank/results/asap7/hlu_bank/base/6_final.v
PROOF_OUT := $(SCRIPTS_OUT)/exception_proof

exception-proof:
	mkdir -p $(PROOF_OUT)
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PROOF_TOP_NETLIST=$(PROOF_TOP_NETLIST) PROOF_BANK_NETLIST=$(PROOF_BANK_NETLIST) \
		sta -no_init -threads 1 -exit scripts/exception_proof.tcl 2>&1 | tee $(PROOF_OUT)/run.log

# the same proof on a partition netlist whose scan_in also drives the D pin of its first scan flop in file
# order; the hold space marks that the edit is done
exception-proof-bad:
	mkdir -p $(PROOF_OUT)/bad
	sed -e '/^ *SDFH/,/;$$/{/\.D(/{x;/^$$/!{x;b' -e '};x;s/\.D([^)]*)/.D(scan_in)/;h}}' \
		$(PROOF_BANK_NETLIST) > $(PROOF_OUT)/bad/hlu_bank.v
	! cmp -s $(PROOF_BANK_NETLIST) $(PROOF_OUT)/bad/hlu_bank.v
	FLOW_HOME=$(FLOW_HOME) PROOF_TOP_NETLIST=$(PROOF_TOP_NETLIST) PROOF_BANK_NETLIST=$(PROOF_OUT)/bad/hlu_bank.v \
		sta -no_init -threads 1 -exit scripts/exception_proof.tcl > $(PROOF_OUT)/bad/run.log 2>&1; test $$? -ne 0
	grep '^FAIL partition scan_in' $(PROOF_OUT)/bad/run.log
	grep -q 'scan_in reaches .*/D (SDFH' $(PROOF_OUT)/bad/run.log

# four-state run of the RTL after both resets, and the same run on four bad inputs: the core reset never
# asserted, the APB reset never asserted, outputs read from time zero, and the clock gate without its reset
# term. Icarus 13 rejects some of the RTL's constructs (named struct literals, packed arrays indexed by loop
# variables), so the RTL is read through Yosys first (read_slang and proc, no optimisation)
RESET_X_FRONTEND ?= elaborated
RESET_X := FRONTEND=$(RESET_X_FRONTEND) scripts/reset_x_sim.sh

reset-x:
	WORK=$(SCRIPTS_OUT)/reset_x $(RESET_X)

reset-x-bad:
	WORK=$(SCRIPTS_OUT)/reset_x_bad $(RESET_X) --expect-fail +no_core_reset
	WORK=$(SCRIPTS_OUT)/reset_x_bad $(RESET_X) --expect-fail +no_apb_reset
	WORK=$(SCRIPTS_OUT)/reset_x_bad $(RESET_X) --expect-fail +early_check
	REPLACE=rtl/hlu_icg.sv=tests/cases/hlu_icg_no_reset.sv WORK=$(SCRIPTS_OUT)/reset_x_bad $(RESET_X) --expect-fail

-include model/model.mk
-include model/ports.mk
-include flow/flow.mk
-include flow/top.mk
-include eco/eco.mk

clean:
	rm -rf $(BUILD)/*
