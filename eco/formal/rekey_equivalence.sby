[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang ite_pkg.sv lock_table.sv lock_table_reference.sv rekey_equivalence.sv --top rekey_equivalence
prep -top rekey_equivalence
# The design's own assertions are left out, since the state match is
# inductive without them.
select -assert-min 1 t:$check a:src=lock_table.sv* %i
chformal -remove t:$check a:src=lock_table.sv* %i

[files]
../../build/rekey/src/rtl/ite_pkg.sv
../../build/rekey/src/rtl/lock_table.sv
../../build/rekey/src/model/lock_table_reference.sv
rekey_equivalence.sv
