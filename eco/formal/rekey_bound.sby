[options]
mode prove
depth 7

[engines]
smtbmc z3

[script]
read_slang ite_pkg.sv lock_table.sv rekey_bound.sv --top rekey_bound
prep -top rekey_bound

[files]
../../build/rekey/src/rtl/ite_pkg.sv
../../build/rekey/src/rtl/lock_table.sv
rekey_bound.sv
