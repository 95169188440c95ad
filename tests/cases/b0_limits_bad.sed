# A B0 limits file with a limit raised that the B0 rules leave as A0 has it
s/^ir_drop_pct = 2 /ir_drop_pct = 3 /
