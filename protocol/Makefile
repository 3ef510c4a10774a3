# Lajes-ILS protocol models

.PHONY: model seeded-faults

model:
	sh run_models.sh

seeded-faults:
	sh run_models.sh --seeded-faults
