# sky130 reference: synthesis with the sky130 wrappers, and the bench on its netlist
SKY130_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SKY130_BUILD ?= $(SKY130_ROOT)/build/sky130
SKY130_SCRIPTS = $(SKY130_ROOT)/flow/sky130
SKY130_THREADS ?= 3

SKY130_RTL = $(SKY130_ROOT)/rtl/sfb_pkg.sv \
             $(filter-out %/sfb_pkg.sv,$(sort $(wildcard $(SKY130_ROOT)/rtl/*.sv))) \
             $(sort $(wildcard $(SKY130_ROOT)/rtl/kit/sky130/*.sv))
SKY130_NETLIST = $(SKY130_BUILD)/sfb_bridge.v

SKY130_ORFS = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp \
              make --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(SKY130_SCRIPTS)/config.mk WORK_HOME=$(SKY130_BUILD)/orfs \
              NUM_CORES=$(SKY130_THREADS) SFB_ROOT=$(SKY130_ROOT)
SKY130_RESULTS = $(SKY130_BUILD)/orfs/results/sky130hd/sfb_bridge/base

.PHONY: sky130-synth sky130-bench-build sky130-bench sky130-sram-check sky130-clean

# synthesis
$(SKY130_NETLIST): $(SKY130_RTL) $(SKY130_SCRIPTS)/config.mk $(SKY130_SCRIPTS)/sfb_bridge.sdc $(SKY130_SCRIPTS)/synth_keep.tcl
	@mkdir -p $(SKY130_BUILD)
	@echo "sky130: synthesis"
	@rm -rf $(SKY130_BUILD)/orfs
	@$(SKY130_ORFS) do-yosys-canonicalize do-yosys > $(SKY130_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(SKY130_BUILD)/synth.log; exit 1; }
	@sha256sum $(SKY130_RTL) > $(SKY130_BUILD)/sources.sha256
	@cp $(SKY130_RESULTS)/1_2_yosys.v $@

# counts, failing on a wrong number of macros
$(SKY130_BUILD)/counts.txt: $(SKY130_NETLIST) $(SKY130_SCRIPTS)/counts.tcl
	@tclsh $(SKY130_SCRIPTS)/counts.tcl $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

sky130-synth: $(SKY130_BUILD)/counts.txt
	@sed -n '1,9p' $<

sky130-clean:
	rm -rf $(SKY130_BUILD)

# gate-level bench: the project's testbench on the sky130 netlist
SKY130_BENCH = $(SKY130_BUILD)/bench
SKY130_BENCH_BINARY = $(SKY130_BENCH)/obj/Vsfb_bridge_tb
SKY130_BENCH_PERIOD_NS ?= 7.142
SKY130_BENCH_TIMEOUT ?= 1800
SKY130_BENCH_RUNS = $(BENCH_RUNS)

SKY130_BENCH_FILES = $(SKY130_ROOT)/model/sfb_ref_model.sv \
                     $(SKY130_ROOT)/tb/sfb_bench_pkg.sv \
                     $(SKY130_ROOT)/tb/sfb_far_end.sv \
                     $(SKY130_ROOT)/tb/sfb_axi_traffic.sv \
                     $(SKY130_ROOT)/tb/sfb_axi_memory.sv \
                     $(SKY130_ROOT)/tb/sfb_port_checker.sv \
                     $(SKY130_ROOT)/tb/sfb_bridge_tb.sv

SKY130_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SKY130_SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# the memory model prints every access unless VERBOSE is 0, which would bury the bench's last line
$(SKY130_BENCH)/sky130_sram_1kbyte_1rw1r_32x256_8.v: $(SKY130_SRAM_MODEL)
	@mkdir -p $(SKY130_BENCH)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# the kit's sequential table primitives give way to nonblocking modules of the same names
$(SKY130_BENCH)/primitives.v: $(SKY130_CELLS)/primitives.v
	@mkdir -p $(SKY130_BENCH)
	awk '/^primitive sky130_fd_sc_hd__udp_(dff\$$(P|PR|PS|NSR)|dlatch\$$(P|lP|PR)) \(/ {skip = 1} \
	     !skip {print} /^endprimitive/ {skip = 0}' $< > $@

SKY130_SIM_CELLS = $(SKY130_BENCH)/primitives.v $(SKY130_SCRIPTS)/sim_primitives.v $(SKY130_CELLS)/sky130_fd_sc_hd.v

$(SKY130_BENCH_BINARY): $(SKY130_NETLIST) $(SKY130_BENCH)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SKY130_SIM_CELLS) \
                        $(SKY130_BENCH_FILES) $(SKY130_ROOT)/rtl/sfb_pkg.sv $(SKY130_SCRIPTS)/sky130.mk
	@mkdir -p $(SKY130_BENCH)/obj
	@echo "sky130: bench build"
	@sha256sum $(SKY130_NETLIST) $(SKY130_BENCH_FILES) $(SKY130_ROOT)/rtl/sfb_pkg.sv > $(SKY130_BENCH)/sources.sha256
	@verilator --binary --timing -j $(SKY130_THREADS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module sfb_bridge_tb -Mdir $(SKY130_BENCH)/obj \
	  $(SKY130_SIM_CELLS) $(SKY130_BENCH)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(SKY130_ROOT)/rtl/sfb_pkg.sv $(SKY130_NETLIST) $(SKY130_BENCH_FILES) > $(SKY130_BENCH)/build.log 2>&1 \
	  || { tail -40 $(SKY130_BENCH)/build.log; exit 1; }

sky130-bench-build: $(SKY130_BENCH_BINARY)

# runs side by side, then judged in order on the last line before the simulator's closing report
sky130-bench: $(SKY130_BENCH_BINARY)
	@cd $(SKY130_ROOT) && printf '%s\n' $(SKY130_BENCH_RUNS) | xargs -P $(SKY130_THREADS) -I{} sh -c '\
	  log=$(SKY130_BENCH)/{}.log; start=$$(date +%s%N); \
	  timeout $(SKY130_BENCH_TIMEOUT) $(SKY130_BENCH_BINARY) +test={} +period_ns=$(SKY130_BENCH_PERIOD_NS) > $$log 2> $$log.stderr; \
	  echo $$? > $$log.status; echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$log.ms'
	@passed=0; failed=0; \
	for run in $(SKY130_BENCH_RUNS); do \
	  log=$(SKY130_BENCH)/$$run.log; \
	  milliseconds=$$(cat $$log.ms); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); printf "pass  %-12s %8d ms\n" $$run $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf "FAIL  %-12s %8d ms  exit %s  %s\n" $$run $$milliseconds "$$(cat $$log.status)" "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	  fi; \
	  grep "^FIGURE" $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(SKY130_BENCH)/summary.txt; \
	[ $$failed -eq 0 ]

# the memory wrappers alone, on the same models, under random traffic
SKY130_SRAM_CHECK_BINARY = $(SKY130_BENCH)/sram_check/Vsfb_sram_check

$(SKY130_SRAM_CHECK_BINARY): $(SKY130_SCRIPTS)/sfb_sram_check.sv $(SKY130_BENCH)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SKY130_SIM_CELLS) \
                             $(wildcard $(SKY130_ROOT)/rtl/kit/sky130/*.sv) $(SKY130_SCRIPTS)/sky130.mk
	@mkdir -p $(SKY130_BENCH)/sram_check
	@verilator --binary --timing -j $(SKY130_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module sfb_sram_check -Mdir $(SKY130_BENCH)/sram_check \
	  $(SKY130_SIM_CELLS) $(SKY130_BENCH)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(filter-out %/sfb_sync.sv %/sfb_clock_buffer.sv,$(sort $(wildcard $(SKY130_ROOT)/rtl/kit/sky130/*.sv))) \
	  $(SKY130_SCRIPTS)/sfb_sram_check.sv > $(SKY130_BENCH)/sram_check/build.log 2>&1 \
	  || { tail -40 $(SKY130_BENCH)/sram_check/build.log; exit 1; }

sky130-sram-check: $(SKY130_SRAM_CHECK_BINARY)
	@$(SKY130_SRAM_CHECK_BINARY) +period_ns=$(SKY130_BENCH_PERIOD_NS) > $(SKY130_BENCH)/sram_check.log 2>&1; \
	grep -v '^- ' $(SKY130_BENCH)/sram_check.log; \
	grep -q '^3 passed, 0 failed$$' $(SKY130_BENCH)/sram_check.log
