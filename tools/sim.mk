# ==============================================================================
# sim.mk  Simulator command of the project's own checks
# ==============================================================================

# WORK_DIR TOP FILE... [+PLUSARG...], four states, at most 4 threads
SIM_CHECK = bash tools/poppy_sim.sh

# The testbench's runs in four states, one thread each
BENCH_SIM_RUN = $(SIM) sim --threads 1 --build-threads $(TB_JOBS) --cache $(TB_BUILD)/sim4/cache \
                -f $(TB_BUILD)/sim4/files.f --top wcb_tb --seed 1
