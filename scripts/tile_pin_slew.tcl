# Slew at the tiles' input pins in the routed top
#
# The top's sign-off judges slew at the standard-cell pins of the top. The
# tile's Liberty carries no slew limit on its input pins, so a long net from
# one tile into the next is judged nowhere, although the pin drives a
# standard cell inside the tile whose Liberty limit is the cells' 320 ps.
# This check reads the routed top with its extracted parasitics at the slow
# corner and holds the slew at every input pin of every tile instance to
# that limit.
#
# Environment: PIN_SLEW_DB (routed top database), PIN_SLEW_SPEF, PIN_SLEW_SDC,
# PIN_SLEW_LIBS (the slow corner's Liberty files, the tile's and the SRAM's
# among them), PIN_SLEW_MASTER (the tile's cell name) and PIN_SLEW_LIMIT_PS.
# The script prints one PIN SLEW line per pin over the limit and ends with
# PIN SLEW PASS or PIN SLEW FAIL; a missing input, no tile pin, or a pin
# without a slew value is a failure.

proc pin_slew_fail {text} {
  puts "PIN SLEW FAIL: $text"
  exit 1
}
foreach name {PIN_SLEW_DB PIN_SLEW_SPEF PIN_SLEW_SDC PIN_SLEW_LIBS PIN_SLEW_MASTER PIN_SLEW_LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { pin_slew_fail "$name is not set" }
}
foreach path [concat $::env(PIN_SLEW_DB) $::env(PIN_SLEW_SPEF) $::env(PIN_SLEW_SDC) $::env(PIN_SLEW_LIBS)] {
  if {![file readable $path]} { pin_slew_fail "cannot read $path" }
}
set limit $::env(PIN_SLEW_LIMIT_PS)
if {![string is double -strict $limit]} { pin_slew_fail "limit '$limit' is not a number" }

foreach lib $::env(PIN_SLEW_LIBS) { read_liberty $lib }
read_db $::env(PIN_SLEW_DB)
read_sdc $::env(PIN_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PIN_SLEW_SPEF)

set checked 0
set over 0
set worst_pin ""
set worst 0.0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne $::env(PIN_SLEW_MASTER)} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      pin_slew_fail "no slew value at [get_full_name $pin] ('$slew')"
    }
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      puts [format "PIN SLEW %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
}
if {$checked == 0} { pin_slew_fail "no connected input pin of a $::env(PIN_SLEW_MASTER) instance" }
set summary [format "%d of %d tile input pins over %.0f ps at SS, worst %s %.1f ps" $over $checked $limit $worst_pin $worst]
if {$over > 0} { pin_slew_fail $summary }
puts "PIN SLEW PASS: $summary"
