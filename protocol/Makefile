# Protocol models

.PHONY: model
model:
	./run_models.sh
