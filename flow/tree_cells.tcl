# ==============================================================================
# tree_cells.tcl    Cells of the core_clk tree and the port clock taps
# ==============================================================================

# Reads LAYOUT (a tree or later database) and prints, for the core_clk tree:
# the depth, the cells that drive each leaf net (a net with a register or
# other sink on it) by kind, and for each SRAM port clock the cells from its
# inverter up to the core_clk port. It judges nothing; run r27 gives its use.

read_db $::env(LAYOUT)
set block [ord::get_db_block]

proc tree_cell {master} {
  foreach kind {clkbuf clkinv clkdly dlclkp __buf_ __inv_ __bufinv_} {
    if {[string match "*$kind*" $master]} { return 1 }
  }
  return 0
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# breadth first from the port; a net with any load that is no tree cell is a leaf
set queue    [list [list [[$block findBTerm core_clk] getNet] 0 ""]]
set deepest  0
array set leaves {}
array set cells  {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net depth driver
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out    [output_of $inst]
    if {$out ne "" && [tree_cell $master]} {
      incr cells($master)
      lappend queue [list [$out getNet] [expr {$depth + 1}] $master]
    } else {
      incr sinks
    }
  }
  if {$sinks && $driver ne ""} {
    incr leaves($driver)
    if {$depth > $deepest} { set deepest $depth }
  }
}

puts "tree cells of core_clk, deepest leaf net at level $deepest"
foreach master [lsort [array names cells]] {
  puts [format "  cell  %-32s %5d" $master $cells($master)]
}
foreach master [lsort [array names leaves]] {
  puts [format "  leaf  %-32s %5d nets" $master $leaves($master)]
}

# each port clock, from the macro pin up to the port
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {0 1} {
    set iterm [$inst findITerm clk$port]
    set chain {}
    for {set step 0} {$step < 40} {incr step} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq ""} { lappend chain "core_clk"; break }
      lappend chain [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]]
      set iterm ""
      foreach name {A CLK} {
        set candidate [$driver findITerm $name]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set iterm $candidate; break }
      }
      if {$iterm eq ""} break
    }
    puts "  port  [$inst getName]/clk$port: [join $chain { < }]"
  }
}
