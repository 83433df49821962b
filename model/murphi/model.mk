# Protocol models

MODEL_BUILD ?= build/model

.PHONY: model model-faults

# check both models in every configuration
model:
	model/murphi/run_models.sh $(MODEL_BUILD)

# check that every injected fault is caught
model-faults:
	model/murphi/run_models.sh $(MODEL_BUILD) faults
