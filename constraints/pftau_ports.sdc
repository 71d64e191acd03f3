# pftau port drivers and loads, the same in both modes

# The neighbours drive every input with BUFx2. Stream ports see 4 fF, the register port and
# the scan ports 10 fF.
# The block's own timing views leave the drivers out, or every arc would carry the slow
# library's BUFx2.
if {![info exists ::pftau_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {trk_* clu_* tau_*}]
set_load 10 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]
set_load 10 [get_ports {scan_in* scan_out*}]
