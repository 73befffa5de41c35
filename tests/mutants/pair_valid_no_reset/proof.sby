[options]
mode prove
depth 2
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top miter xcor_input.sv mutant.sv xcor_fir.sv miter.sv
prep -top miter

[files]
xcor_input.sv
xcor_fir.sv
mutant.sv
miter.sv
