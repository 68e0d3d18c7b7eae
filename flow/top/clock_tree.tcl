# Top clock tree

# The tree is built here rather than by the tree builder, which puts the
# tiles and the SRAMs on one macro tree and does not balance a tile's clock
# pin by the insertion inside it. A trunk runs east from the clk pin along
# the south margin to the array's middle column. There a south spine taps
# tiles 8 to 15 and a riser climbs the middle column channel to a north spine
# in the centre channel, which taps tiles 0 to 7. Each spine is a binary tree
# with buffers at its branch points. The top's own registers and the SRAMs
# get a tree of their own behind a delay line, so that they arrive with the
# tiles' flip-flops.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate the trunk's wires as the flow extracts them
# The extraction rules give each layer one width, so the wide rule of the
# trunk, spines, riser and taps (global_route.tcl) lowers their capacitance
# through its spacing but not their resistance. On the routed top of run T25
# those nets read 13 to 14 ohm/um and 0.10 fF/um, and these figures put the
# tile clock pins' estimate within 1 ps of the extraction. The register
# trees get figures of their own further down.
set_wire_rc -clock -resistance 0.013 -capacitance 0.106

# Cells and sizes
# The flow sources this script inside a procedure, so the settings that the
# procedures below read are global.
set ::trunk_cell BUFx16f_ASAP7_75t_SL
set ::tap_cell BUFx12_ASAP7_75t_SL
set ::gate_cell ICGx4_ASAP7_75t_SL
set ::stand_in_cell BUFx8_ASAP7_75t_SL
set ::branch_cell BUFx12_ASAP7_75t_SL
set ::root_cell BUFx24_ASAP7_75t_SL
set ::delay_cell BUFx2_ASAP7_75t_SL
set ::trunk_step 200.0
set ::tap_drop 3.0
set ::flop_group 24
set ::flop_span 25.0
set ::branch_size 8

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Return {pin x y} for each sink on a net, in microns
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [$iterm getName] [microns $x] [microns $y]]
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

# Drive a list of pins from a new buffer at (x, y), and return the buffer
# Nets take a suffix, because insert_buffer numbers nets and buffers from one
# counter, and a net that shares a buffer's name reads no parasitics from the
# sign-off SPEF. The new net is marked as a clock net, without which the
# wire estimate and global route's clock layers take it for a signal.
proc drive_pins {net pins cell x y prefix} {
  set sta_pins [lmap pin $pins { sta::find_pin $pin }]
  set net_option [expr {[llength $sta_pins] > 1 ? [list -net [sta::find_net [$net getName]]] : {}}]
  set buffer [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $sta_pins \
    -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $inst
}

# Drive each group of sinks from a new buffer at the group's centre
proc buffer_groups {net sinks limit cell prefix {span 1e9}} {
  set buffers {}
  foreach group [split_sinks $sinks $limit $span] {
    set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    lappend buffers [drive_pins $net [lmap sink $group { lindex $sink 0 }] $cell $x $y $prefix]
  }
  return $buffers
}

proc input_pin {inst} {
  return [[$inst findITerm A] getName]
}

proc output_arrival {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [get_property [sta::find_pin [[$inst findITerm $pin] getName]] arrival_max_rise]
}

# Put a chain of delay cells at a cell's clock input
proc add_delay {inst count cell prefix} {
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  lassign [$input getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [drive_pins [$input getNet] [list [$input getName]] $cell [microns $x] [microns $y] $prefix]
    set input [$buffer findITerm A]
  }
}

# Legalize the new cells and estimate again
# Delay cells go in stacked at one point. Spread over the rows by the
# legalizer after the tree, they put the clk registers 10 ps later than the
# stacked chains had read, so every count below is taken on legal places.
proc legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

# Return the delay cells ahead of a cell's input, nearest first
proc delay_chain {inst} {
  set chain {}
  set input [$inst findITerm A]
  while 1 {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::delay_cell} break
    lappend chain $driver
    set input [$driver findITerm A]
  }
  return $chain
}

# Take the nearest delay cells out ahead of a cell's input
proc remove_delay {inst count} {
  foreach cell [lrange [delay_chain $inst] 0 [expr {$count - 1}]] {
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
  }
}

# Build the register tree of one clock net below a root buffer
# Clock gates are sized and copied until each drives one group of flops. The
# ungated flops get stand-ins for gates in groups of the same count and span,
# and each SRAM a stand-in of its own beside its clock pin, because in the
# first tree an SRAM on a flop group's stand-in put that group 60 ps late.
# Levels of branch buffers group gates and stand-ins by eight until one root
# at their centre drives them. Returns the gates, the stand-ins and the root.
proc register_tree {net prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $::gate_cell]
      [[$inst findITerm GCLK] getNet] setSigType CLOCK
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set index 0
    foreach group [split_sinks [net_sinks $output] $::flop_group $::flop_span] {
      if {[incr index] == 1} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach term {CLK ENA SE} {
          [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
          set iterm [$block findITerm [lindex $sink 0]]
          $iterm disconnect
          $iterm connect $copy_net
        }
        lappend gates $copy
        incr copies
      }
      set x [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
    }
  }
  set ungated {}
  set stand_ins {}
  foreach sink [net_sinks $net] {
    set inst [[$block findITerm [lindex $sink 0]] getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend stand_ins [drive_pins $net [list [lindex $sink 0]] $::stand_in_cell \
        [lindex $sink 1] [lindex $sink 2] ${prefix}_stand_in]
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend ungated $sink
    }
  }
  lappend stand_ins {*}[buffer_groups $net $ungated $::flop_group $::stand_in_cell ${prefix}_stand_in $::flop_span]
  set levels {}
  while {[llength [net_sinks $net]] > $::branch_size} {
    set branches [buffer_groups $net [net_sinks $net] $::branch_size $::branch_cell ${prefix}_branch]
    lappend levels [llength $branches]
  }
  set root [buffer_groups $net [net_sinks $net] $::branch_size $::root_cell ${prefix}_root]
  puts "clock tree: [$net getName]: [llength $gates] gates after $copies copies, [llength $stand_ins] stand-ins\
    over [llength $ungated] ungated sinks, branch levels of [join $levels {, }] buffers"
  return [list $gates $stand_ins [lindex $root 0]]
}

# Mean arrival at the flip-flops and SRAMs below gates and stand-ins
proc mean_sink_arrival {drivers} {
  set arrivals {}
  foreach driver $drivers {
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$driver findITerm $pin] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend arrivals [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
      }
    }
  }
  return [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
}

# Find the clock nets, the tiles and the margins
set clock_net [[$block findBTerm clk] getNet]
set register_net [[$block findBTerm axil_clk] getNet]

# Mark the port nets as clock nets
# Synthesis leaves them signal nets until global route, so the estimate gave
# them the signal wire's 32 ohm/um. The clk port net runs about 230 um from
# the pin to the register tree's delay line, which then read 92 ps late, and
# its registers arrived 98 ps early after routing (top run T25).
$clock_net setSigType CLOCK
$register_net setSigType CLOCK

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sic_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 16} {
  utl::error FLW 761 "expected 16 tiles, found [llength $tiles]"
}
set core [$block getCoreArea]
set south_bottom 1e9
set south_top 1e9
set north_bottom 0
foreach tile $tiles {
  set box [$tile getBBox]
  set south_bottom [expr {min($south_bottom, [microns [$box yMin]])}]
  set south_top [expr {min($south_top, [microns [$box yMax]])}]
  set north_bottom [expr {max($north_bottom, [microns [$box yMin]])}]
}
set trunk_y [expr {([microns [$core yMin]] + $south_bottom) / 2.0}]
set channel_y [expr {($south_top + $north_bottom) / 2.0}]

# Separate the top's own sinks from the tile clock pins
# Every sink of clk that is not a tile goes to a net of its own, which the
# register tree then serves.
set own_net [odb::dbNet_create $block clk_registers]
$own_net setSigType CLOCK
set north {}
set south {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sic_tile"} {
    lassign [$iterm getAvgXY] found x y
    set tap [list [$iterm getName] [microns $x] [microns $y]]
    if {[$inst getOrient] eq "R0"} { lappend north $tap } else { lappend south $tap }
  } else {
    $iterm disconnect
    $iterm connect $own_net
  }
}
if {[llength $north] != 8 || [llength $south] != 8} {
  utl::error FLW 762 "expected eight tile clock pins in each row, found [llength $north] and [llength $south]"
}

# Tap each tile clock pin from a buffer just below it
# The north row's pins face the centre channel and the south row's the south
# margin; both hold rows for the buffers.
set taps {}
foreach {row pins} [list north $north south $south] {
  foreach tap $pins {
    lassign $tap pin x y
    set buffer [drive_pins $clock_net [list $pin] $::tap_cell $x [expr {$y - $::tap_drop}] clk_tap]
    dict lappend taps $row [list [input_pin $buffer] $x [expr {$y - $::tap_drop}]]
  }
}

# Repeat a branch toward its driver
# Buffers go every trunk step from a load back toward x on the load's line;
# returns the pin and place that the driver then reaches.
proc repeat_toward {net load x} {
  lassign $load pin load_x load_y
  set count [expr {int(abs($load_x - $x) / $::trunk_step)}]
  for {set i 1} {$i <= $count} {incr i} {
    set repeater_x [expr {$load_x + ($x - $load_x) * $i / ($count + 1.0)}]
    set buffer [drive_pins $net [list $pin] $::trunk_cell $repeater_x $load_y clk_repeater]
    set pin [input_pin $buffer]
    set load_x $repeater_x
  }
  return [list $pin $load_x $load_y]
}

# Build each spine as a binary tree over its taps
# Pairs of neighbouring taps, then pairs of pairs, each driven from the
# middle of its span on the spine's line; the spine's root is its centre.
proc spine {net taps spine_y cell prefix} {
  set level [lsort -real -index 1 $taps]
  while {[llength $level] > 1} {
    set next {}
    foreach {left right} $level {
      set x [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]
      set left [repeat_toward $net $left $x]
      set right [repeat_toward $net $right $x]
      set buffer [drive_pins $net [list [lindex $left 0] [lindex $right 0]] $cell $x $spine_y $prefix]
      lappend next [list [input_pin $buffer] $x $spine_y]
    }
    set level $next
  }
  return [lindex $level 0]
}
set south_root [spine $clock_net [dict get $taps south] $trunk_y $::trunk_cell clk_south]
set north_root [spine $clock_net [dict get $taps north] $channel_y $::trunk_cell clk_north]
lassign $south_root south_pin centre_x

# Climb the middle column channel to the north spine
# The riser is one wire, driven from the south margin, since the channel
# between tiles holds no rows.
set riser [drive_pins $clock_net [list [lindex $north_root 0]] $::trunk_cell $centre_x $trunk_y clk_riser]

# Run the trunk from the middle column back to the pin
# The trunk's last buffer drives the south spine's root and the riser side by
# side at the middle column.
set root_x [expr {[microns [[[$block findBTerm clk] getBBox] xMin]] + 2.0}]
set segments [expr {max(1, int(ceil(($centre_x - $root_x) / $::trunk_step)))}]
set loads [list $south_pin [input_pin $riser]]
for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
  set x [expr {$root_x + $segment * ($centre_x - $root_x) / $segments}]
  set buffer [drive_pins $clock_net $loads $::trunk_cell $x $trunk_y clk_trunk]
  set load [input_pin $buffer]
  set loads [list $load]
}
set trunk_root [[$block findITerm $load] getInst]
puts [format "clock tree: trunk from (%.1f, %.1f) to (%.1f, %.1f) in %d segments, riser to y = %.1f" \
  $root_x $trunk_y $centre_x $trunk_y $segments $channel_y]

# Build the top's register trees
lassign [register_tree $own_net clk_top] clk_gates clk_stand_ins clk_root
lassign [register_tree $register_net axil_top] axil_gates axil_stand_ins axil_root

# Feed the clk register tree from the clk port
# Its delay line hangs on the port net beside the trunk's first buffer and
# stands at the tree's root.
set own_input [$clk_root findITerm A]
$own_input disconnect
$own_input connect [[$trunk_root findITerm A] getNet]

# Measure one delay cell at the slow corner
# Three cells go ahead of the clk register tree's root, which needs the most
# delay; the middle one's delay, input to output, is the step for the counts
# below. Arrivals are read without derate, as the ECO and flat timing read
# them, since the tile's insertion from its Liberty carries none.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
add_delay $clk_root 3 $::delay_cell clk_delay
legalize
set middle [lindex [delay_chain $clk_root] 1]
set step [expr {[output_arrival $middle] - [get_property [sta::find_pin [[$middle findITerm A] getName]] arrival_max_rise]}]
puts [format "clock tree: one %s adds %.1f ps at the slow corner" $::delay_cell $step]

# Balance the tile clock pins
# Every tap gets delay cells at its input worth its lead over the latest tap,
# rounded to whole cells.
set tap_buffers {}
foreach row {north south} {
  foreach tap [dict get $taps $row] {
    lappend tap_buffers [[$block findITerm [lindex $tap 0]] getInst]
  }
}
set latest [tcl::mathfunc::max {*}[lmap buffer $tap_buffers { output_arrival $buffer }]]
set delays 0
foreach buffer $tap_buffers {
  set count [expr {round(($latest - [output_arrival $buffer]) / $step)}]
  add_delay $buffer $count $::delay_cell clk_tap_delay
  incr delays $count
}
legalize
set tile_pins [lmap buffer $tap_buffers { output_arrival $buffer }]
set pin_mean [expr {[::tcl::mathop::+ 0.0 {*}$tile_pins] / [llength $tile_pins]}]
puts [format "clock tree: tile clock pins from %.1f to %.1f ps at the slow corner, mean %.1f, %d delay cells" \
  [tcl::mathfunc::min {*}$tile_pins] [tcl::mathfunc::max {*}$tile_pins] $pin_mean $delays]

# Delay the top's registers to the tiles' flip-flops
# The tile's slow timing view gives the earliest and latest arrival at its
# flip-flops from its clock pin (min_clock_tree_path, max_clock_tree_path).
# The top's registers of both clocks and the SRAMs are brought to the tile
# clock pins' mean plus the middle of that range.
set channel [open $::env(TILE_VIEWS)/sic_tile_slow.lib]
set text [read $channel]
close $channel
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} \
    $text -> earliest latest]} {
  utl::error FLW 763 "no clock tree paths on the clk pin of $::env(TILE_VIEWS)/sic_tile_slow.lib"
}
set tile_insertion [expr {($earliest + $latest) / 2.0}]
set target [expr {$pin_mean + $tile_insertion}]
puts [format "clock tree: tile insertion %.1f to %.1f ps at the slow corner, register target %.1f ps" \
  $earliest $latest $target]

# Estimate the register trees' wires
# Their nets run at the default width in the crowded top region, over lower
# layers too, where the trunk's figures read the clk registers 31 ps early.
# With 0.010 kohm/um and 0.15 fF/um the estimate of T25's routed top put the
# clk and axil_clk registers' means within 1 ps of its extraction (416.3 and
# 509.1 ps). The setting stays for the timing repair of cts.tcl, which
# mostly times the top's own registers.
set_wire_rc -clock -resistance 0.010 -capacitance 0.15
estimate_parasitics -placement

# Balance the leaves of each register tree
# Gates and stand-ins whose flops arrive early get delay cells at their clock
# input worth their lead over the tree's 90th percentile, rounded to whole
# cells; the few later ones stay as they are.
proc leaf_mean {driver} {
  return [mean_sink_arrival [list $driver]]
}
foreach {name drivers} [list clk [concat $clk_gates $clk_stand_ins] axil_clk [concat $axil_gates $axil_stand_ins]] {
  set means [lsort -real [lmap driver $drivers { leaf_mean $driver }]]
  set level [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
  set count 0
  foreach driver $drivers {
    set cells [expr {round(($level - [leaf_mean $driver]) / $step)}]
    if {$cells > 0} {
      add_delay $driver $cells $::delay_cell ${name}_leaf_delay
      incr count $cells
    }
  }
  legalize
  set means [lmap driver $drivers { leaf_mean $driver }]
  puts [format "clock tree: %s leaves from %.1f to %.1f ps after %d delay cells" $name \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $count]
}

# Delay each register tree's root to the target
# Each round adds or removes the cells that the remaining gap needs at the
# step that the chain last gave. Inside a chain a cell drives only the next
# cell's input and adds less than the measured step, by about 15 ps against
# 19 in top run T25.
foreach {name root drivers} [list clk $clk_root [concat $clk_gates $clk_stand_ins] \
                                  axil_clk $axil_root [concat $axil_gates $axil_stand_ins]] {
  set chain_step $step
  for {set round 0} {$round < 4} {incr round} {
    set before [mean_sink_arrival $drivers]
    set count [expr {round(($target - $before) / $chain_step)}]
    set count [expr {max($count, -[llength [delay_chain $root]])}]
    if {$count == 0} break
    if {$count > 0} {
      add_delay $root $count $::delay_cell ${name}_delay
    } else {
      remove_delay $root [expr {-$count}]
    }
    legalize
    set change [expr {[mean_sink_arrival $drivers] - $before}]
    if {$change * $count > 0} { set chain_step [expr {$change / $count}] }
  }
  puts [format "clock tree: %s registers at %.1f ps mean against %.1f, %d delay cells ahead of the root" \
    $name [mean_sink_arrival $drivers] $target [llength [delay_chain $root]]]
}

# Restore the derates of the constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
