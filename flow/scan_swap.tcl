source [file join [file dirname [info script]] common.tcl]

# The constraints are not read here: they name flops that the swap replaces.
open_stage $::env(IN_DB) 0

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# Each plain flop becomes the scan flop of the same drive and threshold.
# SI stays open until the chains are stitched after placement. Flops with
# an asynchronous reset have no scan twin and stay out of the chains, and so
# do the synchronizer flops.
array set twin $scan_swap
set swapped 0
set kept 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x\d)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} {
    continue
  }
  if {[regexp $scan_keep_plain [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {![info exists twin($kind)]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($kind)_$suffix] $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $synchronizers synchronizer flops and $kept other flops without a scan twin kept plain"
if {$synchronizers == 0} {
  error "scan swap: no synchronizer flop matches $scan_keep_plain"
}

# GATE TEST ENABLES
# Clock gates that synthesis put in for shared enables come with their test
# enable tied low. They join scan_en as the library gates of the RTL do, so
# that their registers shift.
# The gates are listed first, because a tie cell that is left without
# loads is removed inside the loop.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set joined 0
foreach inst $gates {
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    error "scan swap: [$inst getName] has no test enable"
  }
  if {[$net getName] eq [$scan_enable getName]} { continue }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    error "scan swap: [$inst getName] has a test enable on [$net getName], which no tie cell drives"
  }
  $enable disconnect
  $enable connect $scan_enable
  incr joined
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $joined of [llength $gates] clock gate test enables joined to scan_en"

# A synchronizer's first stage must see every edge of its clock, so no clock
# gate may stand between the clock and any synchronizer flop.
foreach inst [$block getInsts] {
  if {![regexp $scan_keep_plain [$inst getName]]} { continue }
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      error "scan swap: synchronizer flop [$inst getName] is clocked through [[$iterm getInst] getName]"
    }
  }
}

global_connect
save_stage 3_scan
