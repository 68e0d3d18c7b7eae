# Tile clock tree

# The tree is built here rather than by the tree builder, whose trees put up
# to eight cells between the clock pin and a flop, about 280 ps at SS. Every
# flop sits behind the same four levels: a root buffer at the centre, a
# buffer for each quarter, branch buffers and a clock gate that drives the
# flop directly. Gates are copied until each drives a small group, and the
# flops that no gate serves get a buffer in the place of a gate. Gates that
# arrive early are then delayed to the latest.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]

# Estimate clock wires on M4 and M5, where the router puts them, instead of
# the platform's 51 ohm/um
set_wire_rc -clock -layers {M4 M5}

# Cells and group sizes
set gate_cell ICGx4_ASAP7_75t_SL
set stand_in_cell BUFx8_ASAP7_75t_SL
set branch_cell BUFx12_ASAP7_75t_SL
set root_cell BUFx24_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_SL
set flop_group 24
set flop_span 25.0
set branch_size 8
set delay_step 30.0

# Return {pin x y} for each sink on a net, in microns
proc net_sinks {net} {
  set dbu [[ord::get_db_block] getDefUnits]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [$iterm getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $sinks
}

# Halve a sink list along its longer side until no group exceeds the limit
# in count or in span (microns)
proc split_sinks {sinks limit {span 1e9}} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Drive each group of sinks from a new buffer at the group's centre
# Nets take a suffix, because insert_buffer numbers nets and buffers from one
# counter, and a net that shares a buffer's name reads no parasitics from the
# sign-off SPEF.
proc buffer_groups {net sinks limit cell prefix} {
  set buffers {}
  foreach group [split_sinks $sinks $limit] {
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]] / [llength $group]}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]] / [llength $group]}]
    set pins [lmap sink $group { sta::find_pin [lindex $sink 0] }]
    set net_option [expr {[llength $pins] > 1 ? [list -net [sta::find_net [$net getName]]] : {}}]
    set buffer [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
      -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net]
    lappend buffers [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  return $buffers
}

# Size the clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    lappend gates $inst
  }
}
puts "clock tree: [llength $gates] clock gates as $gate_cell"

# Clone each gate so that it drives one group of flops
# A copy of a gate shares its clock, enable and test enable, so each flop
# keeps its gating. The group's gate sits at the group's centre. The span
# limit splits the state words, whose 16 flops spread far enough to take the
# clock slew at TT to 60.2 ps (limit 60) in run T12.
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [split_sinks [net_sinks $output] $flop_group $flop_span] {
    if {[incr index] == 1} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [$block findITerm [lindex $sink 0]]
        $iterm disconnect
        $iterm connect $net
      }
      lappend gates $copy
      incr clones
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock tree: [llength $gates] clock gates after $clones copies, at most $flop_group flops each within $flop_span um"

# Drive the ungated flops from stand-ins for gates
set ungated {}
foreach sink [net_sinks $clock_net] {
  set inst [[$block findITerm [lindex $sink 0]] getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} { lappend ungated $sink }
}
set stand_ins [buffer_groups $clock_net $ungated $flop_group $stand_in_cell clk_stand_in]
puts "clock tree: [llength $stand_ins] stand-ins for gates over [llength $ungated] ungated flops"

# Group gates and stand-ins under branch buffers
set branches [buffer_groups $clock_net [net_sinks $clock_net] $branch_size $branch_cell clk_branch]
puts "clock tree: [llength $branches] branch buffers"

# Group the branches by quarter of the tile
set quarters [buffer_groups $clock_net [net_sinks $clock_net] [expr {([llength $branches] + 3) / 4}] $root_cell clk_quarter]
puts "clock tree: [llength $quarters] quarter buffers"

# Drive the quarters from a root buffer at their centre
set root [buffer_groups $clock_net [net_sinks $clock_net] [llength $quarters] $root_cell clk_root]
lassign [[$root findITerm A] getAvgXY] found x y
puts [format "clock tree: root buffer at (%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Delay the early gates
# Gates with few flops, and those near their branch buffer, arrive early.
# Each gets a chain of small buffers at its clock input worth its lead over
# the latest gate at the slow corner, rounded down to whole buffers. The
# placement estimate reads the tree about 1.3 times slower than extraction
# after routing (run T11), so one BUFx2, 23 ps extracted, is worth 30 ps of
# estimated lead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach gate $gates {
  dict set arrivals [$gate findITerm CLK] [get_property [sta::find_pin [[$gate findITerm GCLK] getName]] arrival_max_rise]
}
foreach stand_in $stand_ins {
  dict set arrivals [$stand_in findITerm A] [get_property [sta::find_pin [[$stand_in findITerm Y] getName]] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set delays 0
dict for {input arrival} $arrivals {
  set count [expr {int(($latest - $arrival) / $delay_step)}]
  lassign [$input getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [$input getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_delay -net_name clk_delay_net]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    incr delays
  }
}
puts [format "clock tree: latest gate output at %.1f ps, %d delay buffers" $latest $delays]
