# Simulator command lines for the gate-level checks

THREADS ?= 4

# Four-state simulation of a netlist on the kit's cell and SRAM models,
# without timing. The check scripts fill in {top}, {files}, {extra} and {args}.
GATE_SIMULATOR := poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/10ps --threads $(THREADS) --seed 1 \
  --top {top} -f {files} {extra} {args}

# Waveform dump of a failing run, for the search of unknown flip-flops
GATE_DUMP := -vcd {file}
