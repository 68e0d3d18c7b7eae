# After global placement

# Hook the port buffers onto the supplies and check them
source $::env(TOP_FLOW)/supply_check.tcl
