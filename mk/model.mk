# Model checks of the scatter bank

.PHONY: model model-tools
model-tools:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

model: model-tools
	bash model/run.sh
