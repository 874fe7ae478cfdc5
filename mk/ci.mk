DOCS := doc/specification.rst doc/interface.rst doc/design_review.rst

.PHONY: docs-check mutants
lint: lint-link lint-sorter lint-tagframe lint-top
test: lint docs-check check-tmr-link test-unit-planted check-carry pack-ci mutants

# A document that docutils cannot render without a message fails.
docs-check:
	@pass=0; fail=0; \
	for document in $(DOCS); do \
	  if python3 -m docutils --halt=1 --report=1 $$document /dev/null; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "render failed: $$document"; fi; \
	done; \
	echo "docs-check: $$pass passed, $$fail failed"; test $$fail -eq 0

mutants:
	python3 tests/mutants/mutate.py run --build $(BUILD) --jobs 4
