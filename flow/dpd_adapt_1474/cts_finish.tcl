# Clock tree finish and spares

# Hold the spare flip-flops
# The tree stands, so they can no longer stop it.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_c*_flop [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Finish the tree as in 1.0
source $::env(FLOW_DIR)/cts_finish.tcl
