# Release 1.2 holds the functional outputs at 0 while scan_en is 1, so scan_en reaches them through gates. Every
# sign-off mode holds scan_en by case analysis (0 in func and bist, 1 in shift), so this path is never timed
# there; the layout stages leave scan_en free and would otherwise hold it to the outputs' own budgets.
set_false_path -setup -from [get_ports scan_en] \
  -to [get_ports {out_data[*] out_valid out_sof out_clk ring_sdo status[*] bist_done bist_fail}]
