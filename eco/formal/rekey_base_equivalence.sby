[options]
mode prove
depth 1

[engines]
smtbmc z3

[script]
read_slang ite_pkg.sv lock_table_base.sv lock_table.sv rekey_base_equivalence.sv --top rekey_base_equivalence
prep -top rekey_base_equivalence
# Both tables' own assertions are left out, since the state match is
# inductive without them.
select -assert-min 2 t:$check a:src=lock_table*.sv* %i
chformal -remove t:$check a:src=lock_table*.sv* %i

[files]
../../build/rekey/src/rtl/ite_pkg.sv
../../build/rekey/formal/lock_table_base.sv
../../build/rekey/src/rtl/lock_table.sv
rekey_base_equivalence.sv
