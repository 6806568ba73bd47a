# simulator of the steady-operation power estimate
# Both runs take four threads, one after the other, and the two OpenROAD sessions that follow run
# side by side with two each.
STEADY_SIM_CMD = $(SIM_EXE) sim --seed 1 --threads 4 -nospecify --top $(1) --top $(2) -f $(3)
