# -----------------------------------------------------------------------------
# func_sdc_without_push_budget.tcl  push1_data[7] without its bus budget
# -----------------------------------------------------------------------------

# Expect: FAIL  func SDC: no input delay on push1_data[7]

set text(sdc,func) [join [lsearch -all -inline -not -regexp [split $text(sdc,func) \n] \
  {^set_input_delay .* -max .*\[get_ports \{push1_data\[7\]\}\]$}] \n]
