# Cell list without the sequential cells
set check scan
set expect {no model for cell SDFH}

proc make_input {netlist cells dir} {
  write_file $dir/cells.f [join [lsearch -all -inline -not -regexp [cell_models] {(?i)seq}] \n]
  return [list $netlist $dir/cells.f]
}
