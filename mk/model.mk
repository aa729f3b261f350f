# table swap model check, outside CI; needs the rumur package (model-install)

MODEL_DIR ?= $(BUILD)/host/model

.PHONY: model model-install
RELEASE_DEPS += model

model:
	formal/run_models.sh $(MODEL_DIR)

model-install:
	apt-get update
	apt-get install -y rumur
