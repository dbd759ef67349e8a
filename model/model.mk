MODEL_BUILD ?= build/model
MODEL_RUN = sh model/run_model.sh $(MODEL_BUILD)
COALESCER_MODEL = model/hlu_coalescer.m
ARBITRATION_MODEL = model/hlu_arbitration.m
GAP_PROPERTY = "the two bucket reads of a lookup are at most T cycles apart"
MOVE_PROPERTY = "a moved entry is found"
AGE_PROPERTY = "a lookup completes within the age bound"

.PHONY: model
model: model-ports
	# lookup core pipeline
	$(MODEL_RUN) coalescer_two_lanes $(COALESCER_MODEL) pass \
	  LANES=2 BATCH_CHOICES=4 LANE_MASKS=4 MAX_BATCHES=4 TRACK_AGE=true TRACK_GAP=true
	$(MODEL_RUN) coalescer_two_lanes_age $(COALESCER_MODEL) $(AGE_PROPERTY) \
	  LANES=2 BATCH_CHOICES=4 LANE_MASKS=4 MAX_BATCHES=4 TRACK_AGE=true AGE_LIMIT=5
	$(MODEL_RUN) coalescer_three_lanes_a0 $(COALESCER_MODEL) pass \
	  LANES=3 BATCH_CHOICES=1 LANE_MASKS=8 MAX_BATCHES=3 PLACEHOLDER_LANES=false TRACK_AGE=true
	$(MODEL_RUN) coalescer_three_lanes_b0 $(COALESCER_MODEL) pass \
	  LANES=3 BATCH_CHOICES=1 LANE_MASKS=8 MAX_BATCHES=3 PLACEHOLDER_LANES=false TRACK_AGE=false \
	  ARBITER_B0=true
	$(MODEL_RUN) coalescer_visibility $(COALESCER_MODEL) pass \
	  LANES=2 BATCH_CHOICES=9 LANE_MASKS=4 MAX_BATCHES=2 FLOW_KEYS=1 TRACK_AGE=false

	# gap between the bucket reads, A0 and B0
	$(MODEL_RUN) arbitration_a0 $(ARBITRATION_MODEL) pass \
	  LANES=4 LANE_MASKS=16 GAP_LIMIT=11
	$(MODEL_RUN) arbitration_a0_reach $(ARBITRATION_MODEL) $(GAP_PROPERTY) \
	  LANES=4 LANE_MASKS=16 GAP_LIMIT=10 MERGES=false
	$(MODEL_RUN) arbitration_b0 $(ARBITRATION_MODEL) pass \
	  LANES=4 LANE_MASKS=16 ARBITER_B0=true
	$(MODEL_RUN) arbitration_b0_reach $(ARBITRATION_MODEL) $(GAP_PROPERTY) \
	  LANES=4 LANE_MASKS=16 ARBITER_B0=true GAP_LIMIT=13 MERGES=false

	# moved entry, old copy cleared or overwritten
	$(MODEL_RUN) move_clear_three_lanes $(ARBITRATION_MODEL) pass \
	  LANES=3 LANE_MASKS=8 ARBITER_B0=true SLOW_PATH=1
	$(MODEL_RUN) move_overwrite_three_lanes $(ARBITRATION_MODEL) pass \
	  LANES=3 LANE_MASKS=8 ARBITER_B0=true SLOW_PATH=2
	$(MODEL_RUN) move_clear_b0_short $(ARBITRATION_MODEL) $(MOVE_PROPERTY) \
	  LANES=4 LANE_MASKS=16 ARBITER_B0=true SLOW_PATH=1 MOVE_SPACING=3 MERGES=false
	$(MODEL_RUN) move_clear_b0 $(ARBITRATION_MODEL) pass \
	  LANES=4 LANE_MASKS=16 ARBITER_B0=true SLOW_PATH=1 MOVE_SPACING=4 MERGES=false
	$(MODEL_RUN) move_overwrite_b0_short $(ARBITRATION_MODEL) $(MOVE_PROPERTY) \
	  LANES=4 LANE_MASKS=16 ARBITER_B0=true SLOW_PATH=2 MOVE_SPACING=3 MERGES=false
	$(MODEL_RUN) move_overwrite_b0 $(ARBITRATION_MODEL) pass \
	  LANES=4 LANE_MASKS=16 ARBITER_B0=true SLOW_PATH=2 MOVE_SPACING=4 MERGES=false
	$(MODEL_RUN) move_clear_a0_short $(ARBITRATION_MODEL) $(MOVE_PROPERTY) \
	  LANES=5 LANE_MASKS=32 SLOW_PATH=1 MOVE_SPACING=3 MERGES=false
	$(MODEL_RUN) move_clear_a0 $(ARBITRATION_MODEL) pass \
	  LANES=5 LANE_MASKS=32 SLOW_PATH=1 MOVE_SPACING=4 MERGES=false
