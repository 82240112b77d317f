# Pinnacle-LDPC: model, RTL checks and the physical flow
#
#   make ci        what continuous integration runs
#   make tables    regenerate the code tables package from the model
#   make vectors   regenerate the test vectors
#   make bench     signoff's design and bench checks on the RTL
#   make gate-window  the demapper's clock gate against its idle time, on the RTL and a bad input
#   make lanes     only LANES = 32 elaborates; make lanes-case runs the check on a bad input
#   make place     the flow through placement, with its reports and checks
#   make leakage   the flow through GDS and the leakage recovery on its database
#   make views     the hand-off views of the recovered block, in build/views
#   make signoff   the flow and the whole sign-off run of both layouts

SIGNOFF_CONFIG := signoff/pinnacle_ldpc.toml
PYTHON := python3

.PHONY: ci model-test tables tables-check vectors bench mutants gate-window lanes lanes-case place leakage views signoff clean

ci:
	scripts/ci.sh

model-test:
	$(PYTHON) model/test_model.py

tables:
	$(PYTHON) model/gen_tables.py

# The committed package must equal what its generator writes now, and the
# specification's code tables must equal the package
tables-check:
	mkdir -p build/tables
	$(PYTHON) model/gen_tables.py --output build/tables/ldpc_tables_pkg.sv
	cmp build/tables/ldpc_tables_pkg.sv rtl/ldpc_tables_pkg.sv
	$(PYTHON) model/doc_tables.py --check doc/specification.rst

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

gate-window:
	scripts/gate_window.sh

lanes:
	scripts/lanes_check.sh

# The bad input leaves every module elaborating at any LANES: the six 32-lane
# runs pass and the twelve others fail
lanes-case:
	mkdir -p build
	! scripts/lanes_check.sh --case > build/lanes_case.txt 2>&1
	grep -c '^pass .* LANES=32 .*: elaborates$$' build/lanes_case.txt | grep -qx 6
	grep -qx 'lanes_check: FAIL 12 of 18' build/lanes_case.txt
	@echo "lanes-case: the check fails on the bad input, as it must"

place:
	$(MAKE) -f flow/Makefile place

leakage:
	$(MAKE) -f flow/Makefile leakage

views:
	$(MAKE) -f flow/Makefile views

signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*
