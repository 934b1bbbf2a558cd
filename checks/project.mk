# ------------------------------------------------------------------
# project.mk  documents, generated cases and the landing checks
# ------------------------------------------------------------------

PYTHON ?= python3

DOCUMENTS = $(wildcard doc/*.rst) $(wildcard runs/*.rst) tools/README.rst $(wildcard checks/README.rst)

# every document must build without a warning
.PHONY: docs
docs:
	@mkdir -p build/docs
	@for document in $(DOCUMENTS); do \
	  $(PYTHON) -m docutils --halt=warning $$document build/docs/$$(basename $$document .rst).html \
	    || { echo "docs: $$document does not build"; exit 1; }; \
	done
	@echo "docs: $(words $(DOCUMENTS)) documents build"

# the committed cases must equal what the generator writes from the model
.PHONY: check-cases
check-cases:
	@rm -rf build/cases
	@mkdir -p build/cases
	@cp -r tests/cases/. build/cases/
	$(PYTHON) tests/cases/gen_cases.py
	@git diff --exit-code --stat -- tests/cases \
	  || { echo "check-cases: tests/cases differ from the generator's output"; cp -r build/cases/. tests/cases/; exit 1; }
	@echo "check-cases: committed cases are current"

.PHONY: ci
ci:
	checks/ci.sh
