# Scan flip-flops and clock gates

set block [ord::get_db_block]
set db [ord::get_db]

# Left out of scan
# Synchronizer stages must feed only the next stage, and the rate mux
# registers run on clk_g5 and clk_g4, which scan_clk never reaches.
set unscanned_names {*sync_stage*}
set rate_clock_nets [list [[$block findBTerm clk_g5] getNet] [[$block findBTerm clk_g4] getNet]]

proc on_rate_clock {inst pin} {
  upvar rate_clock_nets rate_clock_nets
  set iterm [$inst findITerm $pin]
  return [expr {$iterm ne "NULL" && [lsearch -exact $rate_clock_nets [$iterm getNet]] >= 0}]
}

set twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Scan input tie
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_tie_net [odb::dbNet_create $block scan_in_low]
[$scan_tie findITerm $tie_pin] connect $scan_tie_net

# Swap
# Each plain flip-flop becomes its scan twin of the same drive, with SE on
# scan_en and SI on the tie net. The chain step later finds the scan
# flip-flops as the loads of that net and stitches them by location.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(\w+)$} $master_name -> flop vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $unscanned_names $name] || [on_rate_clock $inst CLK]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set twin [$db findMaster [dict get $twins $flop]_ASAP7_75t_$vt]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr swapped
}

# Clock gates with a constant enable
# Logic optimization after the gates were inserted can leave an enable tied
# high. Such a gate only delays the clock, and OpenSTA passes no clock edge
# through it, so its registers go back on the gate's input clock.
proc tied_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc remove_unloaded_tie {net} {
  if {$net ne "NULL" && [tied_net $net] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}

set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  set enable_driver [$enable_net getFirstOutput]
  if {![tied_net $enable_net] || ![string match TIEHI* [[[$enable_driver getInst] getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  set test_net [[$inst findITerm SE] getNet]
  foreach load [$gated_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $clock_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_net
  remove_unloaded_tie $enable_net
  remove_unloaded_tie $test_net
  incr bypassed
}

# Clock gate test enables
# The gates from synthesis get scan_en on SE, so gated registers shift too.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [on_rate_clock $inst CLK]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  remove_unloaded_tie $old_net
  incr gates
}

# The tie net is replaced when the chains are stitched, so repair leaves it alone.
$scan_tie_net setDoNotTouch 1
puts "scan: $swapped flip-flops swapped, $kept left out, $gates clock gates on scan_en, $bypassed gates with a constant enable removed"
