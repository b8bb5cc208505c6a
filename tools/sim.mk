# ==================================================================
# sim.mk : the simulators behind the project's own checks
# ==================================================================

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The RTL instantiates the kit's clock gate, whose own model serves the
# RTL simulation
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Yosys turns the functions in the kit's Liberty into Verilog models
# $(call cell_models,FOLDER,SCRIPT)
cell_models = mkdir -p $(1) && SFD_CHECKS=$(1) yosys -q -c $(2) > $(1)/models.log 2>&1 \
              || { tail -5 $(1)/models.log; exit 1; }

# ------------------------------------------------------------------
# Gate netlists: Verilator, two states
# ------------------------------------------------------------------

# Every register starts at a random value, so nothing rests on a reset
# or on an initial value.
NETLIST_SIM_FLAGS := --binary --timing -j $(CHECK_THREADS) --x-assign unique --x-initial unique \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

# $(call netlist_sim_build,FOLDER,TOP,FILES)
netlist_sim_build = verilator $(NETLIST_SIM_FLAGS) --top-module $(2) -Mdir $(1)/obj $(3) \
                    > $(1)/build.log 2>&1 || { grep -m 20 %Error $(1)/build.log; exit 1; }

# $(call netlist_sim_run,FOLDER,TOP,PLUSARGS,LOG)
netlist_sim_run = $(1)/obj/V$(2) +verilator+rand+reset+2 +verilator+seed+1 $(3) > $(4) 2>&1

# ------------------------------------------------------------------
# RTL in four states: Poppy
# ------------------------------------------------------------------

# Registers and memories start unknown. The kit's cell models lose their
# timing checks, whose notifiers would otherwise turn zero-delay edges
# into X.
XPROP_SIM_FLAGS = --seed 1 --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify $(addprefix -D ,$(RTL_DEFINES))

# $(call xprop_sim,TOP,FILES,LIBRARY_FILES,LOG)
xprop_sim = poppy sim $(XPROP_SIM_FLAGS) --top $(1) $(2) $(addprefix -v ,$(3)) > $(4) 2>&1

# $(call unit_sim,TOP,FILES,PLUSARGS,LOG), a unit bench of the RTL with
# the level's defines, in four states
unit_sim = poppy sim --seed 1 --threads 1 --timescale 1ns/1ps -nospecify $(addprefix -D ,$(RTL_DEFINES)) \
           --top $(1) $(2) -v $(ICG_MODEL) $(3) > $(4) 2>&1
