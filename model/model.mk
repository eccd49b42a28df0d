# Reference model and test vectors

MODEL_CASES := tests/cases

.PHONY: model model-test

model:
	$(PYTHON) model/gen_cases.py $(MODEL_CASES)

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
