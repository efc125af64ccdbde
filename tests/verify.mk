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

# BENCH AT SIX GENERATORS
# The stops run again on a copy of the RTL whose NUM_GENERATORS default is 6, since only where generation outpaces
# the decoder does the loader FIFO still hold words of a frame when it starts. The model's code is compiled without
# optimization, as sign-off's bench compiles its largest file, since gcc spends over half an hour optimizing that
# file and the run is short. The run passes when its last line, Verilator's report aside, is BENCH PASS and no line
# is BENCH FAIL.
BENCH_G6 := build/bench_g6
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)
BENCH_G6_RUN := +test=stops +pclk_phase_ps=1170 +period_ns=1

bench-g6:
	rm -rf $(BENCH_G6)
	mkdir -p $(BENCH_G6)/rtl
	cp $(RTL_FILES) $(BENCH_G6)/rtl/
	sed -i 's/parameter int NUM_GENERATORS = [0-9]*$$/parameter int NUM_GENERATORS = 6/' $(BENCH_G6)/rtl/pavia_efe.sv
	test "$$(grep -c 'parameter int NUM_GENERATORS = 6$$' $(BENCH_G6)/rtl/pavia_efe.sv)" = 1
	verilator --binary --timing --timescale 1ns/1ps -j 4 --output-groups 4 --output-split-cfuncs 1000 -Wno-fatal \
		-Wno-lint -Wno-style --x-assign unique --x-initial unique --top-module pavia_efe_tb --Mdir $(BENCH_G6)/obj \
		-MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O1' -o bench models/*.v $(addprefix $(BENCH_G6)/,$(RTL_FILES)) \
		$(BENCH_FILES) > $(BENCH_G6)/build.log 2>&1 || { tail -n 20 $(BENCH_G6)/build.log; exit 1; }
	$(BENCH_G6)/obj/bench +verilator+seed+1 $(BENCH_G6_RUN) > $(BENCH_G6)/stops.log 2>&1; \
	status=$$?; last=$$(sed '/^- /d; /^$$/d' $(BENCH_G6)/stops.log | tail -n 1); \
	grep -E '^(BENCH|FIGURE|\[)' $(BENCH_G6)/stops.log | tail -n 30; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(BENCH_G6)/stops.log || [ "$$last" != "BENCH PASS" ]; then \
		echo "bench-g6: the stops run at six generators failed (exit $$status, last line: $$last)"; exit 1; fi

# CI
# The bench and mutants run beside the flow, which takes eight threads. The bench at six generators takes the
# first of the two places that comes free.
ci: model-check
	$(MAKE) -j 2 ci-bench ci-flow bench-g6

.PHONY: model-check bench ci-bench bench-g6 ci
