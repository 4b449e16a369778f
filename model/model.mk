# Reference model and testbench vectors

PYTHON ?= python3

.PHONY: model vectors

model:
	$(PYTHON) model/check_model.py

vectors:
	$(PYTHON) model/gen_vectors.py
