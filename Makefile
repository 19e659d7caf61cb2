# ashlar-BNC: top-level targets
PYTHON ?= python3

.PHONY: test lint model signoff clean-signoff

-include flow/flow.mk
-include murphi/model.mk
-include scripts/checks.mk

test:
	bash scripts/ci_test.sh

lint:
	bash scripts/lint.sh
