# Release 1.4 layout settings: release 1.3's, with the spare flops behind spare clock gates

# One gate a column of the spare grid, beside the cluster of this row, on that cluster's tie-low
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_gate_row 2

# Registers behind these gates may stay unclocked in functional mode while their enables are tied low
set closed_gate_names spare_*_cg
