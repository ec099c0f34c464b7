# simulator command lines of the project's own sign-off checks; a check fills in {files}, its file
# list, and {top}, its bench

SIM_TIMEOUT ?= 1800

SIMULATE_RTL = $(PIN) timeout $(SIM_TIMEOUT) poppy sim -f {files} --top {top} --seed 1

# a netlist starts from unknown values and runs on the kit's cell models without their timing.
SIMULATE_NETLIST = $(PIN) timeout $(SIM_TIMEOUT) poppy sim -nospecify -f {files} --top {top} --seed 1

export SIMULATE_RTL SIMULATE_NETLIST
