# 1.2 GHz GRADE
set slvt_setup_repair 1

# The routed repairs read the constraints again on the extracted wires, and
# the last hold repair keeps 6 ps in hand. With the reference register of the
# port budgets picked before extraction, the flow read hold at the stream
# port registers 5.6 ps better than sign-off, which failed ft_in_data by
# 1.1 ps. Read again, the flow's slow and fast corners met by 6.2 and 3.4 ps
# while sign-off's typical corner, which the flow does not load, missed by
# 0.1 ps.
set eco_constraints_on_wires 1
set eco_hold_margin 6
