# $(GATE_SIM) FILES.. +ARGS --top TB --log FILE [--include DIR] [--random-start SEED]
#     [--saif FILE --saif-scope PATH --saif-from-ps T] [--stop-ps T]
# gate-level run with the cells' timing off, four-state from unknown unless given a random start
GATE_SIM := python3 $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/gate_sim.py

# A failed assertion in a simulation log; the simulator also exits 1 for it
SIM_ASSERTION_FAILED = [Aa]ssertion failed
