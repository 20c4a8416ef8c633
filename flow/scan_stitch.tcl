# Scan chains are stitched by location after the first global placement.
# Chains 0 to 3 take the lanes, chain 4 tx_clk and chains 5 to 15 core_clk,
# so no chain crosses a clock domain and none needs a lockup latch. The
# stages of a synchronizer stay together in one chain, in order, so no
# chain ends on a first stage and a first stage feeds only its second.
# The clock tree stage orders each chain again by clock leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_domains {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}

source $::env(FLOW_SCRIPTS)/scan_procs.tcl

# SCAN FLOPS BY DOMAIN
set flops [scan_flops $block]

# UNITS
# A unit is one flop, or a synchronizer's stages in order, and is placed
# where its first flop is.
set synchronizers [synchronizers $flops]
set grouped {}
foreach members [dict values $synchronizers] {
  foreach stage [lrange $members 1 end] {
    dict set grouped $stage 1
  }
}
set units {}
dict for {inst domain} $flops {
  if {[dict exists $grouped $inst]} continue
  set members [expr {[dict exists $synchronizers $inst] ? [dict get $synchronizers $inst] : [list $inst]}]
  set box [$inst getBBox]
  lappend units [list $domain [$box xMin] [$box yMin] $members]
}
puts "scan: [dict size $synchronizers] synchronizer first stages kept with their later stages"

# ORDER
# Core flops are cut into eleven strips of equal count by x, the other
# domains form one strip each; every strip is walked in bands of rows,
# alternately east and west.
set band [expr {round(5.4 * $dbu)}]
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign $unit domain x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
foreach domain $chain_domains {
  set members [lmap unit $units {expr {[lindex $unit 0] eq $domain ? $unit : [continue]}}]
  lappend chains [serpentine $members $band]
}
set core [lsort -integer -index 1 [lmap unit $units {expr {[lindex $unit 0] eq "core_clk" ? $unit : [continue]}}]]
set core_chains [expr {$::env(SCAN_CHAINS) - [llength $chain_domains]}]
set flop_count 0
foreach unit $core {
  incr flop_count [llength [lindex $unit 3]]
}
set strip {}
set filled 0
foreach unit $core {
  lappend strip $unit
  incr filled [llength [lindex $unit 3]]
  if {$filled >= $flop_count * ([llength $chains] - [llength $chain_domains] + 1) / double($core_chains)
      && [llength $chains] < $::env(SCAN_CHAINS) - 1} {
    lappend chains [serpentine $strip $band]
    set strip {}
  }
}
lappend chains [serpentine $strip $band]
set leftover [lmap unit $units {expr {[lindex $unit 0] ni [concat $chain_domains core_clk] ? $unit : [continue]}}]
if {[llength $leftover]} {
  error "scan flops outside the six clock domains: [llength $leftover]"
}

# STITCH
set report [open $::env(OUT_DIR)/scan_chains.json w]
puts $report "\["
set chain 0
foreach units $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set order {}
  foreach unit $units {
    foreach flop [lindex $unit 3] {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      lappend order $flop
    }
  }

  # The RTL ties each scan output low. That tie, and the buffers that
  # synthesis put behind it, go once they drive nothing, and the last flop
  # drives the port through a buffer of its own.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set dead [$scan_out getNet]
  $scan_out disconnect
  while {$dead ne "NULL"} {
    set loads [lmap term [$dead getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] || [llength [$dead getBTerms]]} break
    set driver [driver_of $dead]
    set upstream "NULL"
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
          set upstream [$term getNet]
        }
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $dead
    set dead $upstream
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  set domain [lindex [lindex $units 0] 0]
  set separator [expr {$chain < [llength $chains] - 1 ? "," : ""}]
  puts $report "[chain_record $chain $domain $order]$separator"
  puts "scan: chain $chain on $domain, [llength $order] flops"
  incr chain
}
puts $report "\]"
close $report
