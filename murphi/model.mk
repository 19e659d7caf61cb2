MODEL_BUILD := build/murphi
MODELS := messages pipeline

.PHONY: model model-planted

model: $(MODELS:%=model-%)

model-%: murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads 4 --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -h "cover\|states, " $(MODEL_BUILD)/$*.log

# Each planted bug must be reported by its model.
model-planted:
	python3 murphi/plant.py $(MODEL_BUILD)
