ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK := $(ECO_ROOT)/build/eco_work

.PHONY: eco-trial eco1-a0-copy eco1-place-trial eco1-place-control

# trial synthesis of both B0 changes against A0, with the flow's settings and cell lists
eco-trial:
	BANK_DONT_USE='$(BANK_DONT_USE)' TOP_DONT_USE='$(TOP_DONT_USE)' ECO_SYNTH_WORK=$(ECO_WORK)/synth \
		$(ECO_ROOT)/eco/trial_synth.sh

# ECO 1 on a copy of the placed A0 top, timed at SS with the functional constraints as sign-off reads them
ECO1_A0_RESULTS ?= $(TOP_RESULTS)
ECO1_A0_ODB ?= $(ECO_WORK)/a0_top/3_place.odb
ECO1_A0_NETLIST ?= $(ECO_WORK)/a0_top/1_2_yosys.v
ECO1_B0_NETLIST ?= $(ECO_WORK)/synth/eco1/b0/results/asap7/hlu/base/1_2_yosys.v
ECO1_PLACE_WORK ?= $(ECO_WORK)/place

# the placed top and its netlist are copied once, so that later stages of the top leave the trial's input alone
eco1-a0-copy:
	mkdir -p $(dir $(ECO1_A0_ODB)) $(dir $(ECO1_A0_NETLIST))
	cp $(ECO1_A0_RESULTS)/3_place.odb $(ECO1_A0_ODB)
	cp $(ECO1_A0_RESULTS)/1_2_yosys.v $(ECO1_A0_NETLIST)
	md5sum $(ECO1_A0_ODB) $(ECO1_A0_NETLIST)

eco1-place-trial:
	@for file in $(ECO1_A0_ODB) $(ECO1_A0_NETLIST) $(ECO1_B0_NETLIST); do \
		test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	rm -f $(ECO1_PLACE_WORK)/eco1_place_trial.txt
	SIGNOFF_MODE=func ECO_A0_ODB=$(ECO1_A0_ODB) ECO_A0_NETLIST=$(ECO1_A0_NETLIST) ECO_B0_NETLIST=$(ECO1_B0_NETLIST) \
	ECO_SDC=$(ECO_ROOT)/flow/sdc/hlu.func.sdc ECO_OUT=$(ECO1_PLACE_WORK) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/hlu/config.mk \
		WORK_HOME=$(ECO1_PLACE_WORK) NUM_CORES=2 DONT_USE_CELLS='$(TOP_DONT_USE)' \
		run RUN_SCRIPT=$(ECO_ROOT)/eco/eco1_place_trial.tcl RUN_LOG_NAME_STEM=eco1_place_trial
	grep -q "^whole loop: before .* after repair" $(ECO1_PLACE_WORK)/eco1_place_trial.txt

# the same splice with the A0 candidates from the trial synthesis, which separates the method from the change
eco1-place-control:
	$(MAKE) --no-print-directory eco1-place-trial ECO1_PLACE_WORK=$(ECO_WORK)/place_control \
		ECO1_B0_NETLIST=$(ECO_WORK)/synth/eco1/a0/results/asap7/hlu/base/1_2_yosys.v
