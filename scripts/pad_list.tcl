read_db $::env(PAD_DB)
set chain_file $::env(PAD_CHAINS)
set output $::env(PAD_LIST)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# The driver of a pin, through buffers and delay cells, as the scan stage
# and the hold repair leave them.
proc driver_of { iterm } {
  for { set depth 0 } { $depth < 200 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return NULL }
    set source NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set source $candidate }
    }
    if { $source eq "NULL" } { return NULL }
    set inst [$source getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

proc pad_of { iterm } {
  set inst [driver_of $iterm]
  if { $inst eq "NULL" || ![[$inst getMaster] isPad] } {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a pad"
  }
  return $inst
}

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# PADS
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] && [$master getType] ne "PAD_SPACER" } {
    lappend pads $inst
  }
}
if { [llength $pads] == 0 } {
  error "no pads in $::env(PAD_DB)"
}

# Each pad takes the side of the die edge nearest its centre.
set sides [dict create]
foreach inst $pads {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [list \
    W [expr { $x - [$die xMin] }] E [expr { [$die xMax] - $x }] \
    S [expr { $y - [$die yMin] }] N [expr { [$die yMax] - $y }]]
  set side W
  foreach {edge distance} $distances {
    if { $distance < [dict get $distances $side] } { set side $edge }
  }
  dict lappend sides $side [list $inst $x $y]
}

# BOND PADS AND SIGNALS
set signal_pads [dict create]
foreach inst $pads {
  set name [$inst getName]
  set bond [$block findInst IO_BOND_$name]
  if { $bond eq "NULL" } {
    error "$name has no bond pad"
  }
  set net [[$bond findITerm pad] getNet]
  if { $net eq "NULL" } {
    error "the bond pad of $name is not connected"
  }
  set box [$bond getBBox]
  set record [dict create bond_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }] \
                bond_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  if { [$net getSigType] in {POWER GROUND} } {
    dict set record signal [$net getName]
    dict set record direction [string tolower [$net getSigType]]
    dict set record supply [$net getName]
  } else {
    set bterms [$net getBTerms]
    if { [llength $bterms] != 1 } {
      error "$name: net [$net getName] has [llength $bterms] ports"
    }
    set port [[lindex $bterms 0] getName]
    if { [dict exists $signal_pads $port] } {
      error "$port has two pads, [dict get $signal_pads $port] and $name"
    }
    dict set signal_pads $port $name
    switch [[lindex $bterms 0] getIoType] {
      INPUT { dict set record direction in }
      OUTPUT { dict set record direction out }
      default { error "$port is neither an input nor an output" }
    }
    dict set record signal $port
    set rails {}
    foreach pin {iovdd vdd} {
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "$name/$pin is not connected"
      }
      lappend rails [[$iterm getNet] getName]
    }
    dict set record supply [join $rails /]
  }
  dict set record test ""
  set records($name) $record
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $signal_pads [$bterm getName]] } {
    error "port [$bterm getName] has no pad"
  }
}

proc set_test { port text } {
  global signal_pads records
  if { ![dict exists $signal_pads $port] } {
    error "$port ($text) has no pad"
  }
  set name [dict get $signal_pads $port]
  if { [dict get $records($name) test] ne "" } {
    error "$port carries both [dict get $records($name) test] and $text"
  }
  dict set records($name) test $text
}

# SCAN CHAINS
# The list names the flops without escapes. Each chain is checked against
# the database at both ends: its first flop takes SCD from the scan-in pad,
# and a test mux drives the scan-out pad.
set file [open $chain_file]
set chains [dict create]
set chain ""
foreach line [split [read $file] "\n"] {
  if { [string trim $line] eq "" || [regexp {^lockup \S+$} $line] } { continue }
  if { [regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+)$} $line -> chain scan_in scan_out length] } {
    if { [dict exists $chains $chain] } {
      error "$chain_file: chain $chain listed twice"
    }
    dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out length $length flops {}]
  } elseif { [regexp {^(\d+) (\S+)$} $line -> position flop] && $chain ne "" } {
    dict with chains $chain { lappend flops $flop }
    if { $position != [llength [dict get $chains $chain flops]] } {
      error "$chain_file: chain $chain has $flop at position $position"
    }
  } else {
    error "$chain_file: cannot read line '$line'"
  }
}
close $file
if { [dict size $chains] == 0 } {
  error "$chain_file lists no chain"
}

set test_mode_pads {}
dict for {chain fields} $chains {
  dict with fields {
    if { [llength $flops] != $length } {
      error "chain $chain lists [llength $flops] flops, its header $length"
    }
    set first [$block findInst [escaped [lindex $flops 0]]]
    if { $first eq "NULL" } {
      error "chain $chain: [lindex $flops 0] is not in the database"
    }
    set pad [pad_of [$first findITerm SCD]]
    if { [dict get $records([$pad getName]) signal] ne $scan_in } {
      error "chain $chain starts at [dict get $records([$pad getName]) signal], the list says $scan_in"
    }
    set_test $scan_in "scan-in chain $chain"

    if { ![dict exists $signal_pads $scan_out] } {
      error "chain $chain: $scan_out has no pad"
    }
    set out_pad [$block findInst [dict get $signal_pads $scan_out]]
    set mux [driver_of [$out_pad findITerm c2p]]
    if { $mux eq "NULL" || ![string match sg13g2_mux2* [[$mux getMaster] getName]] } {
      error "chain $chain: $scan_out has no test mux"
    }
    lappend test_mode_pads [[pad_of [$mux findITerm S]] getName]
    set_test $scan_out "scan-out chain $chain"
  }
}

# TEST CONTROLS
# scan_en is found from the SCE pins, test_mode from the test muxes, and the
# tester clock from the test inputs of the link and SPI clock muxes.
set enable_pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    set driver [driver_of [$inst findITerm SCE]]
    if { $driver ne "NULL" && [[$driver getMaster] isPad] } {
      lappend enable_pads [$driver getName]
    }
  }
}
set clock_pads {}
foreach inst [$block getInsts] {
  if { [string match *_clk_mux.mux_cell [$inst getName]] } {
    lappend test_mode_pads [[pad_of [$inst findITerm S]] getName]
    lappend clock_pads [[pad_of [$inst findITerm A1]] getName]
  }
}
foreach {text found} [list "scan enable" $enable_pads "test mode" $test_mode_pads "tester clock" $clock_pads] {
  set found [lsort -unique $found]
  if { [llength $found] != 1 } {
    error "$text comes from [llength $found] pads: $found"
  }
  set_test [dict get $records($found) signal] $text
}

# RING ORDER
# Numbered clockwise from the south end of the west side, so pad 1 is the
# first pad of link 0. Positions run as in the floorplan note: west and east
# from the bottom, north and south from the left.
set lines {}
set number 0
foreach {side index direction} {W 2 up N 1 up E 2 down S 1 down} {
  if { ![dict exists $sides $side] } { continue }
  set entries {}
  set position 0
  foreach entry [lsort -real -index $index [dict get $sides $side]] {
    lappend entries [list [incr position] {*}$entry]
  }
  if { $direction eq "down" } {
    set entries [lreverse $entries]
  }
  foreach entry $entries {
    lassign $entry position inst x y
    set record $records([$inst getName])
    incr number
    lappend lines [join [list $number $side $position [um $x] [um $y] \
      [um [dict get $record bond_x]] [um [dict get $record bond_y]] [$inst getName] \
      [dict get $record signal] [dict get $record direction] [[$inst getMaster] getName] \
      [dict get $record supply] [dict get $record test]] ,]
  }
}

set file [open $output w]
puts $file "number,side,position,x_um,y_um,bond_x_um,bond_y_um,instance,signal,direction,cell,supply,test"
puts $file [join $lines "\n"]
close $file
puts "$output: $number pads on a die of [um [$die dx]] x [um [$die dy]] um, [dict size $chains] scan chains"

# KEEP-OUT
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set other [$obstruction getBBox]
    if { [$other xMin] == [$box xMin] && [$other yMin] == [$box yMin] &&
         [$other xMax] == [$box xMax] && [$other yMax] == [$box yMax] } {
      lappend layers [[$other getTechLayer] getName]
    }
  }
  puts "keep-out ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]) um, placement and [join [lsort $layers] {, }]"
}
