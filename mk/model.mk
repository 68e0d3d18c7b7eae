# Murphi models of the state swap

MODEL_BUILD ?= $(ROOT)/build/swap/murphi

.PHONY: model
model:
	MODEL_BUILD=$(MODEL_BUILD) model/murphi/run.sh model/murphi/swap_protocol.m
	MODEL_BUILD=$(MODEL_BUILD) model/murphi/run.sh model/murphi/swap_pipeline.m

# Reference model tests, outside CI; the listed misses stand in signoff/pending
.PHONY: model-test
model-test:
	python3 model/test_model.py
