DSP_BUILD := $(BUILD)/dsp
DSP_SOURCES := $(wildcard dsp/*.py)

.PHONY: dsp-ci dsp-full

CI_DEPS += dsp-ci
RELEASE_DEPS += dsp-full

# short case: both variants and amplifiers, sanity bars, model against the formats arithmetic
dsp-ci: $(DSP_SOURCES)
	$(MAKE) --no-print-directory cmodel
	@mkdir -p $(DSP_BUILD)/ci
	OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 $(PYTHON) -m dsp.evaluate --short \
	  --runner $(CMODEL_RUNNER) --work $(DSP_BUILD)/ci --json $(DSP_BUILD)/ci/short.json
	@# a runner that fails must fail the evaluation
	@if $(PYTHON) -m dsp.evaluate --short --variants A --amplifiers memoryless --runner /bin/false \
	  --work $(DSP_BUILD)/ci/negative --json $(DSP_BUILD)/ci/negative.json > $(DSP_BUILD)/ci/negative.log 2>&1; \
	  then echo "evaluation passed with a failing runner"; exit 1; fi

# full size, about three minutes: 1.2 million core-rate samples per variant
dsp-full: $(DSP_SOURCES)
	$(MAKE) --no-print-directory cmodel
	@mkdir -p $(DSP_BUILD)/full runs/model
	OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 $(PYTHON) -m dsp.evaluate \
	  --runner $(CMODEL_RUNNER) --work $(DSP_BUILD)/full --json runs/model/evaluation.json
