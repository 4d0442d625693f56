# Scan order around synchronizers: list operations on flop names, with no database, so that a plain tclsh can test them
#
# A synchronizer's stage before its last must feed the next stage and nothing else. On a scan chain such a stage
# therefore stands just before its next stage: its output then reaches, besides that stage's data input, only the
# same flop's scan input, which scan enable holds off in functional mode, and never another flop, a lockup latch or
# a scan output.

# chains: a list of chains, each a list of flop names in scan order
# pairs: a list of {stage next} pairs, where next is the one flop that the stage feeds
# Returns the chains with every stage taken from its place and put just before its next stage, so that the stages
# of one synchronizer follow each other in order where its last stage stood. The chains keep every other flop in
# its order.
proc scan_keep_synchronisers {chains pairs} {
  set next [dict create]
  set follows [dict create]
  foreach pair $pairs {
    if {[llength $pair] != 2} {
      error "scan: synchronizer pair {$pair} is not a stage and its next stage"
    }
    lassign $pair stage successor
    if {$stage eq $successor} {
      error "scan: synchronizer stage $stage feeds itself"
    }
    if {[dict exists $next $stage]} {
      error "scan: synchronizer stage $stage is named twice"
    }
    if {[dict exists $follows $successor]} {
      error "scan: $successor follows two synchronizer stages, [dict get $follows $successor] and $stage"
    }
    dict set next $stage $successor
    dict set follows $successor $stage
  }

  # Every named flop stands once on the chains
  set count [dict create]
  foreach chain $chains {
    foreach inst $chain {
      dict incr count $inst
    }
  }
  foreach name [concat [dict keys $next] [dict keys $follows]] {
    if {![dict exists $count $name]} {
      error "scan: synchronizer flop $name is on no scan chain"
    }
    if {[dict get $count $name] != 1} {
      error "scan: synchronizer flop $name stands [dict get $count $name] times on the scan chains"
    }
  }

  # The stages before each last stage, first stage first
  set runs [dict create]
  dict for {successor stage} $follows {
    if {[dict exists $next $successor]} {
      continue
    }
    set run {}
    set seen [dict create $successor 1]
    set inst $successor
    while {[dict exists $follows $inst]} {
      set inst [dict get $follows $inst]
      if {[dict exists $seen $inst]} {
        error "scan: synchronizer stages loop through $inst"
      }
      dict set seen $inst 1
      set run [linsert $run 0 $inst]
    }
    dict set runs $successor $run
  }
  set placed 0
  dict for {last run} $runs {
    incr placed [llength $run]
  }
  if {$placed != [dict size $next]} {
    error "scan: synchronizer stages loop: [dict size $next] stages, [expr {$placed}] reach a last stage"
  }

  set ordered {}
  foreach chain $chains {
    set kept {}
    foreach inst $chain {
      if {[dict exists $next $inst]} {
        continue
      }
      if {[dict exists $runs $inst]} {
        lappend kept {*}[dict get $runs $inst]
      }
      lappend kept $inst
    }
    lappend ordered $kept
  }
  return $ordered
}

# Returns one line for each stage that does not stand just before its next stage on the chains, empty if none
proc scan_synchroniser_faults {chains pairs} {
  set faults {}
  set position [dict create]
  set k 0
  foreach chain $chains {
    set i 0
    foreach inst $chain {
      dict set position $inst [list $k $i]
      incr i
    }
    incr k
  }
  foreach pair $pairs {
    lassign $pair stage successor
    if {![dict exists $position $stage]} {
      lappend faults "$stage is on no chain"
      continue
    }
    lassign [dict get $position $stage] k i
    set chain [lindex $chains $k]
    if {$i == [llength $chain] - 1} {
      lappend faults "$stage ends chain $k, before the scan output, and not before $successor"
    } elseif {[lindex $chain [expr {$i + 1}]] ne $successor} {
      lappend faults "$stage is followed on chain $k by [lindex $chain [expr {$i + 1}]], not by $successor"
    }
  }
  return $faults
}
