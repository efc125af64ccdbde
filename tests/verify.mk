# MODEL AND VECTORS
# The committed tables and bench vectors must equal what their generators write now, and the noisy_tail case
# must still reach the tail samples that its two emulated faults change.
model-check:
	python3 model/selftest.py
	python3 model/icdf_table.py --check
	python3 scripts/gen_shift_table.py
	python3 tests/make_cases.py > build/make_cases.log
	python3 model/find_tail_seeds.py --case noisy_tail
	git diff --exit-code --stat -- tests/cases rtl/shift_table.sv

# BENCH AND MUTANTS
bench:
	signoff run signoff/pavia_efe.toml --only lock,design,bench --out build/signoff_bench

ci-bench:
	signoff run signoff/pavia_efe.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# CI
# The bench and mutants run beside the flow, which takes eight threads.
ci: model-check
	$(MAKE) -j 2 ci-bench ci-flow

.PHONY: model-check bench ci-bench ci
