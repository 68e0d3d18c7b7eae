# Murphi models of the state swap

MODEL_BUILD ?= $(ROOT)/build/swap/murphi

.PHONY: model
model:
	MODEL_BUILD=$(MODEL_BUILD) model/murphi/run.sh model/murphi/swap_protocol.m
	MODEL_BUILD=$(MODEL_BUILD) model/murphi/run.sh model/murphi/swap_pipeline.m
