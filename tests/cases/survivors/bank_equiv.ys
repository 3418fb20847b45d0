# ----------------------------------------------------------------------------
# bank_equiv.ys  Sequential equivalence of two correlation banks
# ----------------------------------------------------------------------------
# Run in a folder that holds gold/ and gate/, each with the bank's sources,
# the clock gate model and the bound invariant.

# Both designs
read_slang --top dem_correlation_bank gold/dem_pkg.sv gold/dem_clock_gate.sv gold/clock_gate_model.sv gold/dem_correlation_bank.sv gold/bank_invariant.sv
hierarchy -top dem_correlation_bank
proc
flatten
rename dem_correlation_bank gold
design -stash gold

read_slang --top dem_correlation_bank gate/dem_pkg.sv gate/dem_clock_gate.sv gate/clock_gate_model.sv gate/dem_correlation_bank.sv gate/bank_invariant.sv
hierarchy -top dem_correlation_bank
proc
flatten
rename dem_correlation_bank gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Registers as outputs
# The miter then compares every accumulator and residual copy as well, so
# that the induction step starts from two banks in the same state. update_q
# stays inside, since some mutants change it and no output shows it alone.
expose w:*accumulator_q w:*residual_q

# Miter on one clock
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
chformal -lower
clk2fflogic
opt -fast

# Proof
sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 12 -timeout 240 miter
