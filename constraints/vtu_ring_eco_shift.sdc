source constraints/vtu_shift.sdc
