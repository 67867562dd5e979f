# ============================================================================
# sources.mk : revision B copies of the RTL, bench, model and documents
# ============================================================================

ECO_SOURCE_DIRS    := tb model doc tests/cases
ECO_SOURCE_PATCHES := eco/revision_b_docs.patch eco/revision_b_bench.patch

.PHONY: eco-sources eco-bench-check

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# Revision A's folders stay as they are, so the frozen design still builds
# from them. The copies are made afresh each time, because a patch applied
# twice fails.
eco-sources: eco-rtl
	rm -rf $(addprefix $(ECO_DIR)/,$(ECO_SOURCE_DIRS))
	for folder in $(ECO_SOURCE_DIRS); do \
	  mkdir -p $(ECO_DIR)/$$(dirname $$folder) && cp -r $$folder $(ECO_DIR)/$$folder || exit 1; \
	done
	find $(ECO_DIR)/model $(ECO_DIR)/tests -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_SOURCE_PATCHES); do \
	  patch -p1 -s -d $(ECO_DIR) < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

eco-bench-check: eco-sources
	cd $(ECO_DIR) && $(PYTHON) -m unittest discover -s model/reference
	cd $(ECO_DIR) && $(PYTHON) tests/cases/make_cases.py --check
	cd $(ECO_DIR) && $(PYTHON) tests/cases/make_cases.py --check --revision B
