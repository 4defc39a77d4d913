set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The port at the root of a clock net, through buffers, inverters and clock
# gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_root {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS
# Chain 0 holds the flops on clk and chain 1 those on ring_clk. In a tile
# each runs from its scan_in pin on the south edge in serpentine bands to its
# scan_out pin on the north edge. In the column the chains come out of
# u_tile7 at the north end and run down the spine to the scan_out pins.
set chain_clocks {clk ring_clk}
set southward [expr {[$block getName] eq "column"}]
set band [expr {round($scan_band * $dbu)}]
foreach clock $chain_clocks chain {0 1} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [flop_root $inst] eq $clock} {
      lassign [center $inst] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set band_order [expr {$southward ? "-decreasing" : "-increasing"}]
  set flops [lsort -integer $band_order -index 0 [lsort -integer -index 1 $flops]]
  set order [lmap entry $flops {lindex $entry 2}]
  if {[llength $order] == 0} {
    error "scan chain $chain: no flops on $clock"
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$southward} {
    set previous [$scan_out getNet]
  } else {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_net_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
  }

  # The tile's RTL ties scan_out low; the tie cell goes with its net.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [regexp {^TIE} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $chain on $clock: [llength $order] flops, last [[lindex $order end] getName]"
}
