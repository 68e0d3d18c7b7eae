# Before electrical repair

# Free the scan enable for repair_design. Under the functional case analysis its net is a constant, and
# repair_design would leave the enable of every scan flop on one unbuffered net that shift mode then finds
# too slow.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins */scan_en_in]
