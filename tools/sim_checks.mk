# Simulator for the scan shift and reset checks

CHECK_SIMULATOR := poppy
CHECK_SIMULATE := SIM=$(CHECK_SIMULATOR) SIMULATE=tools/sim_checks.sh
CHECK_SIMULATE_INPUTS := tools/sim_checks.sh
