# hold margin on shift hops between clk_core's square branches
# Sourced before the repairs after global routing. A scan shift hop whose launching and capturing flops hang
# from different square buffers of clk_core lost up to 26.4 ps of hold at FF from this stage's estimate to the
# routed database, the most of any path, while hops within one square lost little (runs/port-defects.rst).
# The capturing flop's clock pin of each such hop gets a hold uncertainty BRANCH_HOLD_MARGIN ps over the
# constraints' own, so the repair leaves these hops that much more slack. route_report.tcl takes the
# uncertainty off again before the stage's report and SDC are written.
set block [ord::get_db_block]
set ::branch_hold_pins {}

# square buffer that a flop's clock comes through, or {} for a flop off clk_core's squares
proc clock_square { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $iterm ne "NULL" && $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return {}
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set cell [$driver getInst]
    if { [string match clock_square_* [$cell getName]] } {
      return [$cell getName]
    }
    set iterm "NULL"
    foreach name {A CLK} {
      set input [$cell findITerm $name]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set iterm $input
        break
      }
    }
  }
  return {}
}

# flop that drives a scan input through buffers and inverters, or NULL
proc shift_source { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return NULL
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set cell [$driver getInst]
    if { [$cell findITerm CLK] ne "NULL" } {
      return $cell
    }
    set iterm [$cell findITerm A]
    if { $iterm eq "NULL" } {
      return NULL
    }
  }
  return NULL
}

set hops 0
set squares [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set source [shift_source $si]
  if { $source eq "NULL" } {
    continue
  }
  incr hops
  foreach cell [list $inst $source] {
    if { ![dict exists $squares [$cell getName]] } {
      dict set squares [$cell getName] [clock_square $cell]
    }
  }
  set capture [dict get $squares [$inst getName]]
  set launch [dict get $squares [$source getName]]
  if { $capture ne {} && $launch ne {} && $capture ne $launch } {
    lappend ::branch_hold_pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  }
}
if { [llength $::branch_hold_pins] > 0 } {
  set_clock_uncertainty -hold [expr { 10 + $::env(BRANCH_HOLD_MARGIN) }] $::branch_hold_pins
}
utl::info FLW 972 "Shift hops between clk_core square branches: [llength $::branch_hold_pins] of $hops,\
  hold uncertainty [expr { 10 + $::env(BRANCH_HOLD_MARGIN) }] ps at their capturing clock pins for the repairs."
