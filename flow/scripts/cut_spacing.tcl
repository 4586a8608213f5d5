# router V1 cuts near the cells' own V1 cuts
# Procedures for route_cut_spacing.tcl and route_cut_report.tcl. The deck's V1.S.2 asks 23 nm between the
# corners of two V1 cuts, but the technology LEF gives V1 only its edge spacing, so the router cannot see the
# rule. Clock gates, flops, latches, adders and XOR cells carry V1 inside, as obstructions and pin shapes. Every
# corner pair under the limit is counted, whatever the M2 end-caps are.

proc master_cuts { master } {
  set cuts {}
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1" } {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1" } {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # A box that holds another V1 box of the master is a widened copy from route_cut_spacing.tcl, not a cut.
  set own {}
  foreach box $cuts {
    lassign $box x1 y1 x2 y2
    set copy 0
    foreach other $cuts {
      lassign $other u1 v1 u2 v2
      if { $other ne $box && $x1 < $u1 && $y1 < $v1 && $x2 > $u2 && $y2 > $v2 } {
        set copy 1
        break
      }
    }
    if { !$copy } {
      lappend own $box
    }
  }
  return $own
}

# master box to die coordinates
proc placed_box { inst box } {
  lassign $box x1 y1 x2 y2
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]] }
    MX { return [list [expr { $x + $x1 }] [expr { $y + $height - $y2 }] [expr { $x + $x2 }] [expr { $y + $height - $y1 }]] }
    MY { return [list [expr { $x + $width - $x2 }] [expr { $y + $y1 }] [expr { $x + $width - $x1 }] [expr { $y + $y2 }]] }
    R180 {
      return [list [expr { $x + $width - $x2 }] [expr { $y + $height - $y2 }] [expr { $x + $width - $x1 }] \
                [expr { $y + $height - $y1 }]]
    }
    default { utl::error FLW 972 "Instance [$inst getName] has orientation [$inst getOrient], which the cut check cannot place." }
  }
}

# V1 box of a via, around its origin
proc via_cut { via } {
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1" } {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

# Returns one record per pair: net, via cut, instance, cell cut, x gap, y gap and kind (corner or edge), in
# database units. Cells' cuts are binned on a 1 um grid so that each via looks at its neighbours only. Two cuts
# whose edges line up (a gap of 0 in one axis) count as a corner pair, because their projections do not overlap.
proc find_cut_pairs { corner_spacing } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set corner_limit [expr { round($corner_spacing * $units) }]
  set edge_limit [[[ord::get_db_tech] findLayer V1] getSpacing]
  set bin $units
  set reach [expr { 2 * $corner_limit }]

  set cuts_of {}
  set cells {}
  set cell_cuts 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $cuts_of $name] } {
      dict set cuts_of $name [master_cuts $master]
    }
    foreach box [dict get $cuts_of $name] {
      set cut [placed_box $inst $box]
      incr cell_cuts
      lassign $cut x1 y1 x2 y2
      for { set i [expr { ($x1 - $reach) / $bin }] } { $i <= ($x2 + $reach) / $bin } { incr i } {
        for { set j [expr { ($y1 - $reach) / $bin }] } { $j <= ($y2 + $reach) / $bin } { incr j } {
          dict lappend cells $i,$j [list $inst $cut]
        }
      }
    }
  }

  set via_cuts {}
  set pairs {}
  set vias 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    $decoder begin [$net getWire]
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        set via [$decoder getVia]
      } else {
        continue
      }
      if { ![dict exists $via_cuts $via] } {
        dict set via_cuts $via [via_cut $via]
      }
      set offset [dict get $via_cuts $via]
      if { $offset eq {} } {
        continue
      }
      incr vias
      lassign [$decoder getPoint] x y
      lassign $offset x1 y1 x2 y2
      set cut [list [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
      set key [expr { $x / $bin }],[expr { $y / $bin }]
      if { ![dict exists $cells $key] } {
        continue
      }
      foreach entry [dict get $cells $key] {
        lassign $entry inst other
        set dx [expr { max([lindex $cut 0] - [lindex $other 2], [lindex $other 0] - [lindex $cut 2]) }]
        set dy [expr { max([lindex $cut 1] - [lindex $other 3], [lindex $other 1] - [lindex $cut 3]) }]
        if { $dx >= 0 && $dy >= 0 && $dx * $dx + $dy * $dy < $corner_limit * $corner_limit } {
          lappend pairs [list [$net getName] $cut [$inst getName] $other $dx $dy corner]
        } elseif { ($dx > 0 && $dy < 0 && $dx < $edge_limit) || ($dy > 0 && $dx < 0 && $dy < $edge_limit) } {
          lappend pairs [list [$net getName] $cut [$inst getName] $other $dx $dy edge]
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  utl::info FLW 973 "Router V1 cuts checked: $vias. Cell V1 cuts: $cell_cuts."
  return $pairs
}

proc write_cut_pairs { pairs file_name } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $file_name w]
  puts $stream [format "%-6s %8s %8s %4s %4s  %-40s %s" kind x y dx dy net instance]
  foreach pair $pairs {
    lassign $pair net cut inst other dx dy kind
    lassign $cut x1 y1 x2 y2
    puts $stream [format "%-6s %8.3f %8.3f %4d %4d  %-40s %s" $kind [expr { ($x1 + $x2) / 2.0 / $units }] \
                    [expr { ($y1 + $y2) / 2.0 / $units }] $dx $dy $net $inst]
  }
  close $stream
}
