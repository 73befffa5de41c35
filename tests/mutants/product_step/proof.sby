[options]
mode prove
depth 2
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top miter xcor_gatectl.sv mutant.sv miter.sv
prep -top miter
flatten
select -assert-count 0 t:$anyseq
cutpoint w:a.product_low w:a.product_high w:b.product_low w:b.product_high
select -assert-count 4 t:$anyseq

[files]
xcor_gatectl.sv
mutant.sv
miter.sv
