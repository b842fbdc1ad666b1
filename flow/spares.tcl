# Spare cells in the base layers
#
# Plans sixteen spare groups from the floorplan and, in the placement stage, creates them after global
# placement. The bands are found by query: the macros fall into three rows by their lower edge, the
# write band lies between the south row and the banks, the read band between the banks and the north
# row, and both run the core's width. Each band holds spare_groups_per_band groups, one at the middle of
# each equal piece of its length, in the lower half of the band for even groups and the upper half for
# odd ones. A group's planned region is its piece of the band's length by its half of the band's height.
#
# Ties are set pin by pin. Tie cell k of a group drives register k's D low and RESET_B high, and holds
# every input of every other gate low, gates taken in turn. Gate outputs and diode pins stay open. A
# register's CLK joins the clock port's net, its SCE the scan-enable net and its SCD is left to the
# scan stitch, so that it is an ordinary sink and an ordinary chain member. Gates, diodes, tie cells
# and the tie nets are marked don't-touch; registers are not, since the tree builder stops on a
# don't-touch register.
#
# This file only defines procedures; flow/place.tcl creates the groups and scripts/spare_check.tcl
# plans them again to judge a database.

# Lower and upper edges of both logic bands, and the core's width, in um
proc spare_bands {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] $box
    }
  }
  if {[dict size $rows] != 3} {
    error "spares: [dict size $rows] macro rows found, three expected"
  }
  set keys [lsort -integer [dict keys $rows]]
  set south_top [tcl::mathfunc::max {*}[lmap box [dict get $rows [lindex $keys 0]] {$box yMax}]]
  set centre_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows [lindex $keys 1]] {$box yMin}]]
  set centre_top [tcl::mathfunc::max {*}[lmap box [dict get $rows [lindex $keys 1]] {$box yMax}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows [lindex $keys 2]] {$box yMin}]]
  set core [$block getCoreArea]
  return [dict create \
    write [list [micron [$core xMin]] [micron $south_top] [micron [$core xMax]] [micron $centre_bottom]] \
    read [list [micron [$core xMin]] [micron $centre_top] [micron [$core xMax]] [micron $north_bottom]]]
}

# One entry per group: band, group, half, planned point and planned region in um
proc spare_plan {block} {
  set bands [spare_bands $block]
  set plan {}
  foreach band $::spare_bands {
    lassign [dict get $bands $band] x_low y_low x_high y_high
    set count $::spare_groups_per_band
    set piece [expr {($x_high - $x_low) / $count}]
    set y_mid [expr {($y_low + $y_high) / 2}]
    for {set group 0} {$group < $count} {incr group} {
      set half [expr {$group % 2 ? "upper" : "lower"}]
      set left [expr {$x_low + $group * $piece}]
      set right [expr {$left + $piece}]
      lassign [expr {$half eq "lower" ? [list $y_low $y_mid] : [list $y_mid $y_high]}] bottom top
      lappend plan [dict create band $band group $group half $half \
        x [expr {($left + $right) / 2}] y [expr {($bottom + $top) / 2}] \
        region [list $left $bottom $right $top]]
    }
  }
  return $plan
}

# Names, kinds and masters of one group's cells in the group table's order, lettered within a kind
proc spare_cells {band group} {
  set cells {}
  foreach {kind master count} $::spare_group {
    if {$count > 4} {
      error "spares: $count cells of kind $kind in a group, at most four take letters"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells spare_${band}_${group}_${kind}_[string index abcd $k] $kind $master
    }
  }
  return $cells
}

proc spare_input_terms {inst} {
  set terms {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend terms [$inst findITerm [$mterm getName]]
    }
  }
  return $terms
}

# Create every group at its planned point, in a block of three rows that detailed placement legalizes
proc create_spares {block} {
  set db [ord::get_db]
  set clock_net [[$block findBTerm $::clock_structure_port] getNet]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
  set created 0
  set area 0.0
  foreach entry [spare_plan $block] {
    dict with entry {}
    set cells [spare_cells $band $group]

    # Instances, laid out in three rows around the point
    set insts {}
    set width 0.0
    foreach {name kind master_name} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "spares: $name exists already"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend insts $kind $inst
      set width [expr {$width + [micron [$master getWidth]]}]
      set area [expr {$area + [master_area $master]}]
      incr created
    }
    set row_width [expr {$width / 3}]
    set dx 0.0
    set row 0
    foreach {kind inst} $insts {
      set cell_width [micron [[$inst getMaster] getWidth]]
      if {$dx > 0 && $dx + $cell_width > $row_width + 1e-6 && $row < 2} {
        set dx 0.0
        incr row
      }
      $inst setLocation [dbu [expr {$x - $row_width / 2 + $dx}]] [dbu [expr {$y + ($row - 1.5) * $row_height}]]
      $inst setPlacementStatus PLACED
      set dx [expr {$dx + $cell_width}]
    }

    # Ties: one net low and one high for each tie cell
    set ties [lmap {kind inst} $insts {expr {$kind eq "tie" ? $inst : [continue]}}]
    set low {}
    set high {}
    foreach tie $ties {
      set k [llength $low]
      set low_net [odb::dbNet_create $block spare_${band}_${group}_tie_[string index abcd $k]_low]
      set high_net [odb::dbNet_create $block spare_${band}_${group}_tie_[string index abcd $k]_high]
      [$tie findITerm LO] connect $low_net
      [$tie findITerm HI] connect $high_net
      lappend low $low_net
      lappend high $high_net
    }

    # Registers: D low and RESET_B high on their own tie cell, CLK and SCE as every other register
    set k 0
    foreach {kind inst} $insts {
      if {$kind ne "sdfrtp"} continue
      [$inst findITerm D] connect [lindex $low [expr {$k % [llength $low]}]]
      [$inst findITerm RESET_B] connect [lindex $high [expr {$k % [llength $high]}]]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable
      incr k
    }

    # Gates: every input low, on the tie cells in turn; outputs open
    set k 0
    foreach {kind inst} $insts {
      if {$kind in {sdfrtp tie diode}} continue
      set net [lindex $low [expr {$k % [llength $low]}]]
      foreach iterm [spare_input_terms $inst] {
        $iterm connect $net
      }
      incr k
    }

    # Hold everything but the registers
    foreach {kind inst} $insts {
      if {$kind ne "sdfrtp"} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [concat $low $high] {
      $net setDoNotTouch 1
    }
  }
  puts [format "spares: %d cells in %d groups created, %.0f um2" $created [llength [spare_plan $block]] $area]
  return $created
}

# Count the spares of a database, for the stage logs
proc report_spares {stage} {
  set block [ord::get_db_block]
  set count 0
  set held 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr count
      incr held [$inst isDoNotTouch]
    }
  }
  set tied 0
  foreach net [$block getNets] {
    if {[string match spare_*_tie* [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
          incr tied
        }
      }
    }
  }
  puts "$stage: $count spare cells, $held of them don't-touch, $tied spare input pins on spare tie nets"
}

# Hold the spare registers for a repair, and free them after it
# The registers stay without a mark for the tree builder and the clock balance, but a repair upsized
# one that drives a long chain wire, and a spare must reach the metal-only change as placed.
proc hold_spare_registers {mark} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_sdfrtp_* [$inst getName]]} {
      $inst setDoNotTouch $mark
    }
  }
}
