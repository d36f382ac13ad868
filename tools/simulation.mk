# Simulator command lines of the project's own checks

THREADS ?= 4

# Four-state simulation of a netlist on the kit's cell and SRAM models,
# without timing. The check scripts fill in {top}, {files}, {extra} and {args}.
GATE_SIMULATOR := poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/10ps --threads $(THREADS) --seed 1 \
  --top {top} -f {files} {extra} {args}

# Waveform dump of a failing run, for the search of unknown flip-flops
GATE_DUMP := -vcd {file}

# The block bench in Verilator's form, built and run once. The fault script of
# the memory test fills in {build}, {top}, {files} and {args}. The raised error
# limit lets a run go on to the test's status past an earlier mismatch.
BENCH_SIMULATOR := poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -j $(THREADS) --Mdir {build} -o bench --top-module {top} -f {files} && \
  {build}/bench +verilator+error+limit+1000 {args}

# Planted memory defects, each named at its place by the memory test of
# the product's bench
MBIST_FAULTS_DIR ?= build/mbist_faults/$(DESIGN)

.PHONY: check-mbist-faults check-mbist-faults-self-test

check-mbist-faults:
	python3 scripts/mbist_faults.py --design designs/$(DESIGN).json --simulator '$(BENCH_SIMULATOR)' --work $(MBIST_FAULTS_DIR)

check-mbist-faults-self-test:
	python3 scripts/mbist_faults.py --self-test --design designs/$(DESIGN).json --simulator '$(BENCH_SIMULATOR)' \
	  --work $(MBIST_FAULTS_DIR)_self_test

# Activity of one scope as SAIF, from a start tick to the end of the run.
# The memory test's power script fills in {file}, {scope} and {start}.
ACTIVITY_DUMP := --activity {file} --activity-scope {scope} --activity-from {start}
