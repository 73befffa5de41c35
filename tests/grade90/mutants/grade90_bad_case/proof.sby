[options]
mode prove
depth 4
timeout 600

# Arrays as registers and a fresh solver for each check
# Only then does the solver substitute the register pairs that the invariant holds equal, and without
# that the products of the logarithm units keep it busy past the time limit.
[engines]
smtbmc --nomem yices -- --noincr

[script]
read_slang --top miter xcor_divider.sv xcor_estimator.sv mutant.sv xcor_gatectl.sv miter.sv
prep -top miter

[files]
xcor_divider.sv
xcor_estimator.sv
mutant.sv
xcor_gatectl.sv
miter.sv
