# ============================================================================
# Makefile
# Unit checks of vloop, solver and apply
# ============================================================================

RTL    := ../../../rtl
CASES  := ../../cases/loops
BUILD  := ../../../build/loops
VFLAGS := --cc --exe --build -j 4 -Wno-fatal -O2

all: vloop solver closed

vectors:
	python3 gen_vectors.py

vloop:
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/vloop --top-module vloop $(RTL)/vloop.sv tb_vloop.cpp
	$(BUILD)/vloop/Vvloop $(CASES)/vloop.vec

solver:
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/solver --top-module solver_apply_tb \
	  $(RTL)/solver.sv $(RTL)/solver_div.sv $(RTL)/apply.sv $(RTL)/clk_gate.sv $(RTL)/sim/sg13g2_slgcp_1.v \
	  solver_apply_tb.sv tb_solver.cpp
	$(BUILD)/solver/Vsolver_apply_tb $(CASES)/solver.vec

closed:
	python3 system_loop.py

.PHONY: all vectors vloop solver closed
