# ----------------------------------------------------------------------------
# survivors.mk  Tests and proofs of the surviving mutants
# ----------------------------------------------------------------------------

SURVIVORS_DIR  = tests/cases/survivors
SURVIVORS_WORK = build/survivors
SURVIVORS_JOBS = 4
SURVIVORS_RUN  = SIM_RUN='env SIM_EXE=$(SIM_EXE) SIM_THREADS=1 tools/simulate.sh' \
                 python3 $(SURVIVORS_DIR)/survivors.py --work $(SURVIVORS_WORK)

# Proofs first, the bad input 91 being the longest
SURVIVOR_CHECKS = check-survivor-killed-91 check-survivor-23 check-survivor-26 \
                  check-survivor-94 check-survivor-96 check-survivor-killed-30 \
                  check-survivor-17 check-survivor-6 check-survivor-100

.PHONY: check-survivors $(SURVIVOR_CHECKS)

# Fails when a test or a proof fails, gives no verdict or cannot run
check-survivors:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(SURVIVORS_JOBS) $(SURVIVOR_CHECKS); status=$$?; \
	echo "survivors: $$(( $$(date +%s) - start )) s"; exit $$status

# ============================================================================
# Tile
# ============================================================================

# 17: constant bit 7 of the COUNT_10 index in mid subtree 1 of stage 1.
# Killed by tile_tb +test=mid_counts: the table is read out of range, so the
# grandchild count is unknown and the mid segment count of sel_data is wrong.
# The sign-off's two-state simulator drops the index bit and reads the right
# entry, so its bench runs cannot catch this mutant.
check-survivor-17:
	@$(SURVIVORS_RUN) 17

# 23 and 26: 'rst | update_q' stuck at 1 at the clock gate of cells 2 and 55.
# Proved equivalent: an extra clock adds a residual copy that is zero.
check-survivor-23:
	@$(SURVIVORS_RUN) 23

check-survivor-26:
	@$(SURVIVORS_RUN) 26

# 94: res_valid stuck at 1 in the logic of update_q. Proved equivalent.
check-survivor-94:
	@$(SURVIVORS_RUN) 94

# ============================================================================
# Top
# ============================================================================

# 6: reset value of snapshot entry 23 with bit 9 set, in tile 0.
# Killed by tile_tb +test=unwritten_tag: a residual against tag 23 before
# any capture adds instead of subtracts in cell 9, which psum_data shows.
check-survivor-6:
	@$(SURVIVORS_RUN) 6

# 96: update_q stuck at 1 in the bank of tile 7. Proved equivalent.
check-survivor-96:
	@$(SURVIVORS_RUN) 96

# 100: reset value 8 of word_cell_q in engine 0. Killed by engine_tb
# +test=reset_idle: psum_index leaves reset as 8 instead of 0.
check-survivor-100:
	@$(SURVIVORS_RUN) 100

# ============================================================================
# Bad inputs of the proof
# ============================================================================

# Mutants that the bench catches, which the same proof must find different:
# 91, update_q stuck at 0 at the clock gate of cell 8, and 30, bit 14 of the
# next value of accumulator 75 stuck at 1.
check-survivor-killed-91:
	@$(SURVIVORS_RUN) killed-91

check-survivor-killed-30:
	@$(SURVIVORS_RUN) killed-30
