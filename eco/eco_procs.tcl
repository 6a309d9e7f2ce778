# Procs shared by the layout changes on Rev A's routed database
# The sourcing script sets ::eco_tag (the prefix of its messages, which the
# make rules grep) and ::eco_spef (the file that extract writes).

proc step {text} {
  puts [format "%s: %6.1f s %s" $::eco_tag [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc fail {text} {
  error "$::eco_tag: $text"
}

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Sign-off's parasitics stand apart; these are the flow's, for before and after
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  read_spef $::eco_spef
}

proc timing_figures {} {
  return [list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
