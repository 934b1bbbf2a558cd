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

# ------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------

# Both levels from the checkout to GDS, the sign-off command on each
# level (the engine first, since the cluster's levels check reads its
# run), then the project's own checks. Every step runs, and the target
# fails at the end if any step failed.
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) gds                                                        || status=1; \
	$(MAKE) engine-views                                               || status=1; \
	$(MAKE) cluster-gds                                                || status=1; \
	signoff run signoff/pec_engine.toml  -j $(SIGNOFF_JOBS) --out build/signoff/pec_engine  || status=1; \
	signoff run signoff/pec_cluster.toml -j $(SIGNOFF_JOBS) --out build/signoff/pec_cluster || status=1; \
	for check in xcheck scan-sim flat-timing idle-power; do \
	  $(MAKE) $$check                                                  || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "signoff: every step passed" || echo "signoff: a step failed"; \
	exit $$status

# ------------------------------------------------------------------
# Layout pictures of the documents
# ------------------------------------------------------------------

# doc/images holds these generated pictures of the final GDS
LAYER_PROPERTIES = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

.PHONY: pictures
pictures: build/pec_engine/final/pec_engine.gds build/pec_cluster/final/pec_cluster.gds
	$(or $(PYTHON_EXE),python3) flow/common/picture.py --gds build/pec_cluster/final/pec_cluster.gds \
	  --layers $(LAYER_PROPERTIES) --out doc/images/pec_cluster.png --width 900
	$(or $(PYTHON_EXE),python3) flow/common/picture.py --gds build/pec_engine/final/pec_engine.gds \
	  --layers $(LAYER_PROPERTIES) --out doc/images/pec_engine.png --width 700
