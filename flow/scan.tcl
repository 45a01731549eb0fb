# =============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# =============================================================================

# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# The kit's scan insertion crashes on ASAP7, so the swap is done here in odb.
proc swap_scan_flops {scan_en_net} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr count
  }
  puts "scan: $count flops swapped for SDFH"
}

# Synchronizer stages pair by their path and bit: u_sync.stage1[3] and
# u_sync.stage2[3] share the key u_sync.[3]
proc stage_key {inst stage} {
  if {[regexp "^(.*)$stage\(\\\[\\d+\\\]\)?" [plain_name $inst] -> path index]} {
    return "$path$index"
  }
  return ""
}

# Registers that take lane N's word from its ports through buffers, and the
# registers that copy them through buffers and inverters alone
proc lane_input_registers {lane} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port [$block getBTerms] {
    if {[string match "rx_data$lane\\\[*" [$port getName]]} {
      lappend nets [$port getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" && ![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] $inst
        if {[[$inst findITerm QN] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm QN] getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Flops of one block, nearest neighbour first from the given one
proc block_order {members first} {
  set order [list $first]
  set rest  [lsearch -all -inline -not -exact $members $first]
  lassign [$first getLocation] x y
  while {[llength $rest]} {
    set best {}
    foreach inst $rest {
      lassign [$inst getLocation] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set rest [lsearch -all -inline -not -exact $rest $best]
    lassign [$best getLocation] x y
  }
  return $order
}

# Nearest neighbour first, from the flop nearest the chain's start, over a
# grid of bins. Each synchronizer second stage is taken right behind its
# first stage, so that a first stage only ever feeds its own second stage and
# no chain ends on one. The flops of a block are taken together, once the
# chain reaches the first of them.
proc scan_order {flops second_stages_name start bin {blocks {}}} {
  upvar $second_stages_name second_stages
  set bins {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
  }
  set block_of {}
  foreach members $blocks {
    set members [lmap inst $members { expr {$inst in $flops ? $inst : [continue]} }]
    foreach inst $members {
      dict set block_of [$inst getName] $members
    }
  }
  set order {}
  lassign $start x y
  set left [llength $flops]
  while {$left > 0} {
    set best {}
    set best_distance {}
    set column [expr {$x / $bin}]
    set row    [expr {$y / $bin}]
    for {set ring 0} {$best eq "" || ($ring - 1) * $bin <= $best_distance} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring} continue
          if {![dict exists $bins [list $i $j]]} continue
          foreach inst [dict get $bins [list $i $j]] {
            lassign [$inst getLocation] u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $inst
              set best_distance $distance
              set best_bin [list $i $j]
            }
          }
        }
      }
    }
    set taken [list $best]
    if {[dict exists $block_of [$best getName]]} {
      set taken [block_order [dict get $block_of [$best getName]] $best]
    }
    foreach inst $taken {
      lassign [$inst getLocation] u v
      set key     [list [expr {$u / $bin}] [expr {$v / $bin}]]
      set members [dict get $bins $key]
      set members [lreplace $members [lsearch -exact $members $inst] [lsearch -exact $members $inst]]
      if {[llength $members]} {
        dict set bins $key $members
      } else {
        dict unset bins $key
      }
    }
    incr left -[llength $taken]
    lappend order {*}$taken
    set last [lindex $taken end]
    set key [stage_key $last stage1]
    if {$key ne ""} {
      if {![dict exists $second_stages $key]} {
        error "scan: no second stage beside [plain_name $last]"
      }
      set last [dict get $second_stages $key]
      lappend order $last
      dict unset second_stages $key
    }
    lassign [$last getLocation] x y
  }
  return $order
}

# A constant scan_out is driven by a buffer on a tie cell: both go, the tie
# cell only once nothing else reads it
proc clear_port_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver  [$iterm getInst]
    set sources {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend sources [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach source $sources {
      set readers 0
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal]} { incr readers }
      }
      if {$readers == 0 && [llength [$source getBTerms]] == 0} {
        foreach pin [$source getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $source
      }
    }
  }
}

# Chain n runs in the clock at position n of chain_clocks, from scan_in[n] to
# an AND gate with test_mode that drives scan_out[n]. A clock with several
# chains is cut into vertical stripes of equal flop count.
proc stitch_scan_chains {chain_clocks gate_master bin} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set test_mode [$block findNet test_mode]

  set stitched 0
  foreach clock [lsort -unique $chain_clocks] {
    set flops {}
    set second_stages {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set key [stage_key $inst stage2]
      if {$key ne ""} {
        dict set second_stages $key $inst
      } else {
        lappend flops [list [lindex [$inst getLocation] 0] $inst]
      }
    }
    set flops  [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
    set chains [lsearch -all -exact $chain_clocks $clock]

    # The lane input registers run on an early branch of their lane clock
    # (6_cts.tcl), so they stay together and only two links cross between the
    # branch and the tree.
    set blocks {}
    if {[regexp {^rx_clk(\d)$} $clock -> lane]} {
      set blocks [list [lane_input_registers $lane]]
    }
    set share  [expr {double([llength $flops]) / [llength $chains]}]
    set start  0
    foreach chain $chains {
      set end   [expr {int(round(($chain - [lindex $chains 0] + 1) * $share))}]
      set port  [$block findBTerm "scan_in\[$chain\]"]
      set pin   [$port getBBox]
      set order [scan_order [lrange $flops $start [expr {$end - 1}]] second_stages \
                   [list [$pin xMin] [$pin yMin]] $bin $blocks]
      set start $end

      set net [$port getNet]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
          [$inst findITerm QN] connect $net
        }
      }

      set port [$block findBTerm "scan_out\[$chain\]"]
      clear_port_driver [$port getNet]
      set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$chain"]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect [$port getNet]
      set pin [$port getBBox]
      $gate setLocation [$pin xMin] [[$block getCoreArea] yMin]
      $gate setPlacementStatus PLACED

      puts [format "scan: chain %2d  %-8s  %5d flops" $chain $clock [llength $order]]
      incr stitched [llength $order]
    }
    if {[dict size $second_stages]} {
      error "scan: second stages without a first stage in $clock: [dict keys $second_stages]"
    }
  }

  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
  }
  if {$stitched != $total} {
    error "scan: $stitched of $total scan flops are in a chain"
  }
}
