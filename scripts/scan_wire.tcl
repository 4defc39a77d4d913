# Manhattan length of every scan connection of a placed or routed level,
# chain by chain from scan_in to scan_out, counted pin to pin along the
# chain. Inside a hardened block the chain is skipped from its scan_in pin to
# its scan_out pin, since the block's own report counts it.
read_db $::env(SCAN_WIRE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_point {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc distance {from to} {
  lassign [pin_point $from] x0 y0
  lassign [pin_point $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The pins that carry a chain on from a net: buffers and inverters that the
# layout put in its way, then a scan input, a block's scan_in pin of the same
# chain or the chain's scan_out port. A flop's output also feeds its own
# logic, so a buffer counts only where the chain goes on behind it.
proc follow {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "SI" || ([$master isBlock] && $pin eq "scan_in\[$chain\]")} { return [list $iterm] }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { continue }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} { continue }
    set rest [follow $output $chain [expr {$depth - 1}]]
    if {[llength $rest]} { return [concat [list $iterm] $rest] }
  }
  return {}
}

set total 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set from $port
  set net [$port getNet]
  set steps 0
  while {1} {
    set pins [follow $net $chain 40]
    if {[llength $pins] == 0} {
      error "scan wire: chain $chain breaks at net [$net getName]"
    }
    foreach to $pins {
      set length [expr {$length + [distance $from $to]}]
      if {![string match "*dbBTerm*" $to]} {
        set from [[$to getInst] findITerm Y]
      }
    }
    if {[string match "*dbBTerm*" $to]} { break }
    set inst [$to getInst]
    set pin [[$to getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set from [$inst findITerm "scan_out\[$chain\]"]
    } elseif {$pin eq "SI"} {
      set from [$inst findITerm QN]
    } else {
      set from [$inst findITerm Y]
    }
    set net [$from getNet]
    if {[incr steps] > 100000} {
      error "scan wire: chain $chain does not end"
    }
  }
  puts [format "scan wire: chain %d %.1f um" $chain [expr {double($length) / $dbu}]]
  set total [expr {$total + $length}]
  incr chain
}
if {$chain == 0} {
  error "scan wire: [$block getName] has no scan_in port"
}
puts [format "scan wire: %s, %d chains, %.1f um in all" [$block getName] $chain [expr {double($total) / $dbu}]]
