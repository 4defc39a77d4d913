# INPUTS
foreach name {SCAN_EN_TREE_CORNER SCAN_EN_TREE_LIBS SCAN_EN_TREE_TILE_LIB SCAN_EN_TREE_NETLIST SCAN_EN_TREE_SPEF
              SCAN_EN_TREE_SDC SCAN_EN_TREE_PATHS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "scan_en insertion: $name is not set"
  }
}
set corner $::env(SCAN_EN_TREE_CORNER)
if {$corner ni {slow fast}} {
  error "scan_en insertion: SCAN_EN_TREE_CORNER is $corner, not slow or fast"
}
foreach file [concat $::env(SCAN_EN_TREE_LIBS) $::env(SCAN_EN_TREE_TILE_LIB) $::env(SCAN_EN_TREE_NETLIST) \
    $::env(SCAN_EN_TREE_SPEF) $::env(SCAN_EN_TREE_SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "scan_en insertion: $file is missing"
  }
}

# DESIGN
# One corner a session, with each tile as its timing view of that corner.
foreach lib $::env(SCAN_EN_TREE_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SCAN_EN_TREE_TILE_LIB)
read_verilog $::env(SCAN_EN_TREE_NETLIST)
link_design column
read_spef $::env(SCAN_EN_TREE_SPEF)

# The scan_en mode leaves scan_en free, with its input delay counted from
# the mean clock arrival at the column's registers.
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_TREE_SDC)
set_propagated_clock [all_clocks]

# PATHS
# Each tile's pin gets the latest and earliest path at both edges, as the
# timer prints them, under a line that names the pin. A pin that no path
# reaches is left with its line alone, for the parser to fail on.
file mkdir [file dirname $::env(SCAN_EN_TREE_PATHS)]
set paths [open $::env(SCAN_EN_TREE_PATHS) w]
puts $paths "corner $corner"
for {set k 0} {$k < 8} {incr k} {
  set pin [get_pins -quiet u_tile$k/scan_en]
  foreach side {max min} {
    foreach edge {rise fall} {
      puts $paths "path u_tile$k/scan_en $side $edge"
      if {$pin ne ""} {
        with_output_to_variable text { report_path -$side $pin $edge -digits 1 }
        puts -nonewline $paths $text
      }
    }
  }
}
close $paths
puts "scan_en insertion: $corner corner, paths in $::env(SCAN_EN_TREE_PATHS)"
