# -----------------------------------------------------------------------------
# func_sdc_without_pull_credit.tcl  pull_credit without its bus budget
# -----------------------------------------------------------------------------

# Expect: FAIL  func SDC: no input delay on pull_credit

set text(sdc,func) [join [lsearch -all -inline -not -regexp [split $text(sdc,func) \n] \
  {^set_input_delay .* -max .*\[get_ports \{pull_credit\}\]$}] \n]
