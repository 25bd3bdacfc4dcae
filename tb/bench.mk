# top-level testbench of sfb_bridge on verilator
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 7.142

BENCH_RTL = $(BENCH_ROOT)/rtl/sfb_pkg.sv \
            $(filter-out %/sfb_pkg.sv,$(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv))) \
            $(sort $(wildcard $(BENCH_ROOT)/rtl/kit/ihp/*.sv))

BENCH_FILES = $(BENCH_ROOT)/model/sfb_ref_model.sv \
              $(BENCH_ROOT)/tb/sfb_bench_pkg.sv \
              $(BENCH_ROOT)/tb/sfb_far_end.sv \
              $(BENCH_ROOT)/tb/sfb_axi_traffic.sv \
              $(BENCH_ROOT)/tb/sfb_axi_memory.sv \
              $(BENCH_ROOT)/tb/sfb_port_checker.sv \
              $(BENCH_ROOT)/tb/sfb_bridge_tb.sv

# kit models stay in the pdk
BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT = $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(BENCH_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $(BENCH_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
            $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(BENCH_CELLS)/sg13g2_udp.v \
            $(BENCH_CELLS)/sg13g2_stdcell.v

BENCH_RUNS = workload bursts retry timeout errors credit roles reads qos registers core_reset reg_reset \
             case_dma_read case_ready_echo case_restart_wready case_exclusive case_target_vc case_id_remap \
             case_restart_delay

BENCH_BINARY = $(BENCH_BUILD)/obj/Vsfb_bridge_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_ROOT)/tb/bench.mk
	@mkdir -p $(BENCH_BUILD)/obj
	verilator --binary --timing -j $(BENCH_THREADS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --timescale 1ns/1ps --top-module sfb_bridge_tb -Mdir $(BENCH_BUILD)/obj \
	  $(BENCH_RTL) $(BENCH_KIT) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# one run per test, from the project root, judged on its last line before the simulator's closing report
bench: $(BENCH_BINARY)
	@cd $(BENCH_ROOT) && passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.stderr; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); printf "pass  %-12s %6d ms\n" $$run $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); printf "FAIL  %-12s %6d ms  %s\n" $$run $$milliseconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	  fi; \
	  grep "^FIGURE" $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
