# spare islands: every cell is named spare_<island>_<kind>_<n>, so that a query finds and counts them
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc spare_kind {master} {
  string tolower [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} $master {}]
}

set spare_total 0
foreach {island units clock} $spare_islands {
  set prefix spare_$island
  set clock_net [[$block findBTerm $clock] getNet]
  require {$clock_net ne "NULL"} "no net on clock port $clock"

  # one tie cell of each value for the island
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set gated [odb::dbNet_create $block ${prefix}_gated_clock]
  set enable [odb::dbNet_create $block ${prefix}_gate_enable]

  dict for {master count} $spare_mix {
    set cell [$db findMaster $master]
    require {$cell ne "NULL"} "no cell $master"
    set kind [spare_kind $master]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $cell ${prefix}_${kind}_$index]
      incr spare_total
      switch -glob $master {
        TIELO* {
          [$inst findITerm L] connect $low
        }
        TIEHI* {
          [$inst findITerm H] connect $high
        }
        ICG* {
          # the enable is the first flop's output, which its tied-high data takes low at the first edge,
          # so the gate closes itself after power-up and after every shift; a tie would hold it too, but
          # the timer then reads the gate's output as constant even with the test enable high, and leaves
          # the spare flops and the next link of their chain untimed in both modes
          [$inst findITerm ENA] connect $enable
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm GCLK] connect $gated
        }
        SDFH* {
          # the scan input is left to the stitch, the output to the chain
          if {$index == 0} {
            [$inst findITerm D] connect $high
            [$inst findITerm QN] connect $enable
          } else {
            [$inst findITerm D] connect $low
          }
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $gated
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
          }
        }
      }

      # a flop on dont_touch stops the tree builder (ODB-0370); the clock gate does not
      if {![string match SDFH* $master]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
puts "spares: $spare_total cells in [expr {[llength $spare_islands] / 3}] islands"

# the revision's tie pairs stay, the unused cell of each pair included
if {[info exists revision_ties]} {
  set kept 0
  foreach inst [$block getInsts] {
    if {[regexp $revision_ties [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  require {$kept == 2 * $revision_bits} "found $kept revision tie cells, expected [expr {2 * $revision_bits}]"
}
