# Port buffers

# buffer_ports passes over inputs under case analysis, so scan_en and
# scan_mode get their buffers here. Repair then builds their fanout trees.
foreach port {scan_en scan_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${port}_port_buf -net_name ${port}_port
}

# buffer_ports has also passed over core_rst_n on some netlists, and the
# repair after the clock tree then removed the buffer that it was given, so
# every other input whose net meets no buffer or inverter gets one here,
# kept under dont_touch
foreach port [get_ports -quiet *] {
  set name [get_name $port]
  if {[get_property $port direction] ne "input" || $name in {core_clk apb_clk scan_en scan_mode}} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set buffered 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match {sg13g2_buf*} $master] || [string match {sg13g2_inv*} $master]} {
      set buffered 1
    }
  }
  if {$buffered} continue
  set base [regsub -all {[][]} $name _]
  insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name ${base}_port_buf -net_name ${base}_port
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set_dont_touch [get_cells -of_objects $pin]
    puts "port_buffers: $name buffered by [get_name [get_cells -of_objects $pin]]"
  }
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
