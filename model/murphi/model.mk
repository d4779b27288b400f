# ==============================================================================
#  model.mk   Murphi models of the protocol and the pipeline
# ==============================================================================
#  make model: each model is compiled by rumur, built with -O2 -mcx16 and run
#  under a five-minute limit. Outside CI.

MODEL_BUILD := build/model
MODELS      := sf_messages sf_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -A4 "State Space Explored" $(MODEL_BUILD)/$*.log
