# ==============================================================================
# sim.mk  Simulator command of the project's own checks
# ==============================================================================

# WORK_DIR TOP FILE... [+PLUSARG...], four states, at most 4 threads
SIM_CHECK = bash tools/poppy_sim.sh
