[options]
mode prove
depth 2
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top miter xcor_divider.sv xcor_estimator.sv mutant.sv xcor_gatectl.sv miter.sv
prep -top miter

[files]
xcor_divider.sv
xcor_estimator.sv
mutant.sv
xcor_gatectl.sv
miter.sv
