PYTHON ?= python3

.PHONY: model-test vectors vectors-check

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py --out tb/vectors

# generated aside to leave the committed files untouched
vectors-check:
	rm -rf build/model/vectors
	$(PYTHON) model/gen_vectors.py --out build/model/vectors
	diff -q build/model/vectors/rs_cases.hex tb/vectors/rs_cases.hex
	diff -q build/model/vectors/secded.hex tb/vectors/secded.hex
