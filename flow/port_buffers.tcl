# Port buffers

# buffer_ports passes over inputs under case analysis, so scan_en and
# scan_mode get their buffers here. Repair then builds their fanout trees.
foreach port {scan_en scan_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${port}_port_buf -net_name ${port}_port
}

# The buffers of the APB ports join the APB strip, which is closed to all
# other cells
set block [ord::get_db_block]
set apb_group [$block findGroup apb_logic]
set joined 0
foreach bterm [$block getBTerms] {
  if {![string match apb_p* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $apb_group addInst $inst
      incr joined
    }
  }
}
puts "regions: $joined APB port buffers in the APB strip"
