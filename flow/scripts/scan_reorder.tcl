# scan chains in clock order
# A shift hop from an earlier-clocked leaf to a later one misses hold and takes a hold buffer. Each chain keeps
# its flops and its two ends, and the flops between go by clock driver, latest arrival first.
set block [ord::get_db_block]
set band_width $::env(SCAN_REORDER_BAND)

proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}

proc flop_driving { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] || [string match INV* $master] } {
    set input [[$inst findITerm A] getNet]
    if { $input eq "NULL" || [$input getFirstOutput] eq "NULL" } {
      return NULL
    }
    set inst [[$input getFirstOutput] getInst]
  }
  return $inst
}

proc spot { inst } {
  return [$inst getLocation]
}

proc separation { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# units in nearest-first order from a point (a unit is {entry exit flops})
proc nearest_path { from units } {
  set path {}
  while { $units ne {} } {
    set best 0
    set best_length [separation $from [lindex $units 0 0]]
    for { set index 1 } { $index < [llength $units] } { incr index } {
      set length [separation $from [lindex $units $index 0]]
      if { $length < $best_length } {
        set best $index
        set best_length $length
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend path $unit
    set from [lindex $unit 1]
  }
  return $path
}

# chain list of the placement stage
set chains {}
set chain_flops {}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
while { [gets $listing line] >= 0 } {
  if { [regexp {^chain (\d+) (\S+) \d+$} $line -> index clock] } {
    lappend chains [list $index $clock]
  } elseif { [string match "  *" $line] } {
    set inst [$block findInst [string trim $line]]
    if { $inst eq "NULL" } {
      utl::error FLW 952 "Scan chain flop [string trim $line] is not in the design."
    }
    dict lappend chain_flops $index $inst
  }
}
close $listing

set synchronizers {}
set listing [open $::env(RESULTS_DIR)/synchronizers.txt]
while { [gets $listing line] >= 0 } {
  if { [llength $line] >= 2 } {
    lappend synchronizers [lindex $line 1]
  }
}
close $listing

proc synchronizer_of { inst synchronizers } {
  set name [string map {\\ {}} [$inst getName]]
  foreach path $synchronizers {
    if { [string first $path. $name] == 0 } {
      return $path
    }
  }
  return {}
}

set rewired 0
set removed 0
set stale {}
# The list is written aside and renamed once every chain is done, so that a failed run leaves the placement
# stage's list for the next.
set report [open $::env(RESULTS_DIR)/scan_chains.txt.new w]
foreach chain $chains {
  lassign $chain index clock
  set flops [dict get $chain_flops $index]
  set groups {}
  set bands {}
  if { [llength $flops] < 3 } {
    set order $flops
  } else {
    # units: single flops, and each bit of a synchronizer, whose stages stay together in their order
    set units {}
    set unit {}
    foreach inst [lrange $flops 1 end-1] {
      set synchronizer [synchronizer_of $inst $synchronizers]
      if { $unit ne {} && !($synchronizer ne {} && $synchronizer eq [synchronizer_of [lindex $unit end] $synchronizers]
                            && [flop_driving [[$inst findITerm D] getNet]] eq [lindex $unit end]) } {
        lappend units $unit
        set unit {}
      }
      lappend unit $inst
    }
    if { $unit ne {} } {
      lappend units $unit
    }

    # groups by clock driver, with their mean arrival at the slow corner
    # Units are taken in name order, so that a second run on the reordered list gives the same chains.
    foreach unit [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $units] {
      set head [lindex $unit 0]
      set driver [[[$head findITerm CLK] getNet] getFirstOutput]
      set key [expr { $driver eq "NULL" ? "" : [[$driver getInst] getName] }]
      dict lappend groups $key [list [spot $head] [spot [lindex $unit end]] $unit]
    }
    set keyed {}
    set protected {}
    dict for {key members} $groups {
      set touched 0
      foreach member $members {
        foreach inst [lindex $member 2] {
          set touched [expr { $touched || [$inst isDoNotTouch] }]
        }
      }
      if { $touched } {
        lappend protected $key
        continue
      }
      set sum 0.0
      set count 0
      foreach member $members {
        foreach inst [lindex $member 2] {
          set sum [expr { $sum + [get_property [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise] }]
          incr count
        }
      }
      lappend keyed [list [expr { $sum / $count }] $key]
    }

    # bands of arrival, latest first
    set top {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lassign $entry arrival key
      if { $top eq {} || $top - $arrival > $band_width } {
        lappend bands {}
        set top $arrival
      }
      lset bands end [concat [lindex $bands end] [list $key]]
    }

    # each band nearest first: the group with the nearest unit, then its units
    set from [spot [lindex $flops 0]]
    set path [list [list $from $from [list [lindex $flops 0]]]]
    foreach band $bands {
      while { $band ne {} } {
        set best {}
        foreach key $band {
          foreach member [dict get $groups $key] {
            set length [separation $from [lindex $member 0]]
            if { $best eq {} || $length < [lindex $best 0] } {
              set best [list $length $key]
            }
          }
        }
        set key [lindex $best 1]
        set band [lsearch -all -inline -not -exact $band $key]
        lappend path {*}[nearest_path $from [dict get $groups $key]]
        set from [lindex $path end 1]
      }
    }
    set to [spot [lindex $flops end]]
    lappend path [list $to $to [list [lindex $flops end]]]

    # Nets of the dont_touch capture flops cannot be buffered, so their group goes in whole, out of arrival
    # order, where its entry and exit hops are shortest.
    foreach key $protected {
      set members [dict get $groups $key]
      set origin [lindex $members 0 0]
      set far 0
      for { set place 1 } { $place < [llength $members] } { incr place } {
        if { [separation $origin [lindex $members $place 0]] > [separation $origin [lindex $members $far 0]] } {
          set far $place
        }
      }
      set forward [nearest_path [lindex $members $far 0] $members]
      set backward [lreverse $forward]
      set best {}
      for { set place 1 } { $place < [llength $path] } { incr place } {
        set before [lindex $path [expr { $place - 1 }] 1]
        set after [lindex $path $place 0]
        foreach run [list $forward $backward] {
          set added [expr { [separation $before [lindex $run 0 0]] + [separation [lindex $run end 1] $after] }]
          if { $best eq {} || $added < [lindex $best 0] } {
            set best [list $added $place $run]
          }
        }
      }
      set path [linsert $path [lindex $best 1] {*}[lindex $best 2]]
    }
    set order [concat {*}[lmap member $path {lindex $member 2}]]
    if { [llength $order] != [llength $flops] } {
      utl::error FLW 953 "Scan chain $index has [llength $order] flops after reordering against [llength $flops]."
    }
  }

  # scan inputs on their new predecessors' outputs
  set count 0
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    set net [[$previous findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$previous getName]_scan]
      reconnect [$previous findITerm QN] $net
    }
    set si [$inst findITerm SI]
    set old [$si getNet]
    if { $old eq "NULL" || [flop_driving $old] ne $previous } {
      if { $old ne "NULL" } {
        lappend stale [$old getName]
      }
      reconnect $si $net
      incr count
    }
    set previous $inst
  }
  incr rewired $count

  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 954 "Scan chain $index in $clock: [llength $order] flops, [dict size $groups] clock groups in\
    [llength $bands] bands, $count scan inputs moved."
}
close $report
file rename -force $::env(RESULTS_DIR)/scan_chains.txt.new $::env(RESULTS_DIR)/scan_chains.txt

# buffers left without loads on the old scan nets
foreach name [lsort -unique $stale] {
  set net [$block findNet $name]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if { !([string match BUF* $master] || [string match INV* $master] || [string match HB* $master]) } {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::info FLW 955 "Scan chains reordered: $rewired scan inputs moved, $removed buffers without loads removed."
estimate_parasitics -placement
