# every CI test, then the count line
.PHONY: test unit e2e full

test:
	@tests/run_all.sh

unit:
	@tests/run_all.sh unit

e2e:
	@tests/run_all.sh e2e

# full-size runs, outside CI
full:
	$(MAKE) -C flow vu-baseline vu-noise vu-tpi signoff-vu-baseline vu-margins signoff-vu-tpi
