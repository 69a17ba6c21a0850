# ===========================================================================
# sim.mk : simulator command for gate-level netlist runs
# ===========================================================================

# ---------------------------------------------------------------------------
# Gate-level run
# ---------------------------------------------------------------------------
# $(call gate_sim,TOP,FILE_LIST,PLUSARGS) compiles and runs at once. Poppy
# reads the kit's cell models with their specify blocks off, starts every
# register at x and exits 1 on $error.
GATE_SIM_THREADS ?= 4
gate_sim = $(SIM_EXE) sim -nospecify --threads $(GATE_SIM_THREADS) --top $(1) -f $(2) $(3)

# ---------------------------------------------------------------------------
# RTL run with activity
# ---------------------------------------------------------------------------
# $(call activity_sim,TOP,FILE_LIST,VCD,PLUSARGS) runs a bench on the RTL
# and writes every signal, memory arrays included, to a VCD.
ACTIVITY_SIM_THREADS ?= 2
activity_sim = $(SIM_EXE) sim --threads $(ACTIVITY_SIM_THREADS) --top $(1) -f $(2) -vcd $(3) +vcd_arrays $(4)
