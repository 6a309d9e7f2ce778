# Reset port buffers on the routed layout, then the routed repair
# The port buffering passed over core_rst_n on this netlist, and the repair
# after the clock tree has removed the buffer of a reset port before. A reset
# port that meets logic unbuffered therefore gets a buffer here, beside its
# first load and under dont_touch, and the routed repair routes it.
foreach name {core_rst_n apb_rst_n} {
  set net [get_nets -of_objects [get_ports $name]]
  set loads {}
  set buffered 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match {sg13g2_buf*} [get_name [get_lib_cells -of_objects $cell]]]} {
      set buffered 1
    }
    lappend loads $cell
  }
  if {$buffered || $loads eq ""} continue
  set inst [[ord::get_db_block] findInst [get_name [lindex $loads 0]]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_2 -net $net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name ${name}_port_buf -net_name ${name}_port
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $name]]] {
    set_dont_touch [get_cells -of_objects $pin]
    puts "reset buffers: $name buffered by [get_name [get_cells -of_objects $pin]]"
  }
}
detailed_placement
check_placement -verbose

source $::env(ROUTED_REPAIR_TCL)
