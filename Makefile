# Alassio-DHT build and checks

LEVELS := dht_part dht_top

.PHONY: test lock

# Check the locked limits at both levels
test: lock

lock:
	@mkdir -p build
	@passed=0; failed=0; \
	for level in $(LEVELS); do \
	  echo "lock check: $$level"; \
	  if signoff run signoff/$$level.toml --only lock --out build/signoff/$$level.lock >build/lock_$$level.log 2>&1 \
	     && grep -q '^PASS  lock' build/lock_$$level.log; then \
	    passed=$$((passed + 1)); echo "  pass"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAIL"; cat build/lock_$$level.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
