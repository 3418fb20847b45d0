# ----------------------------------------------------------------------------
# checks.mk  Tool commands of the own checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# tools/simulate.sh KIND FILELIST TOP [PLUSARGS]: four-state, from X, with
# the kit's cell models read without their specify blocks for KIND gate.
SIM_RUN     = env SIM_EXE=$(SIM_EXE) SIM_THREADS=$(NUM_CORES) tools/simulate.sh

# ----------------------------------------------------------------------------
# Timing and placed views
# ----------------------------------------------------------------------------
# Sessions of OpenROAD commands in the place-and-route tool, which links a
# hierarchy of netlists and reads each level's SPEF under its path.
TIMER_CMD   = $(PNR_CMD)
