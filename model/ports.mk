PORTS_MODEL_DIR := build/ports_model

.PHONY: model-ports
model-ports:
	mkdir -p $(PORTS_MODEL_DIR)
	rumur --threads 2 --deadlock-detection off --pack-state off \
	  --set-capacity 268435456 --colour off \
	  --output $(PORTS_MODEL_DIR)/hlu_ports.c model/hlu_ports.m
	gcc -std=c11 -O2 -mcx16 -o $(PORTS_MODEL_DIR)/hlu_ports \
	  $(PORTS_MODEL_DIR)/hlu_ports.c -lpthread
	timeout 300 $(PORTS_MODEL_DIR)/hlu_ports > $(PORTS_MODEL_DIR)/hlu_ports.log 2>&1 \
	  || { grep -v 'states explored in\|liveness constraints proved' \
	       $(PORTS_MODEL_DIR)/hlu_ports.log | tail -60; exit 1; }
	grep -q 'No error found' $(PORTS_MODEL_DIR)/hlu_ports.log
	grep -A2 'State Space Explored' $(PORTS_MODEL_DIR)/hlu_ports.log | tail -1
