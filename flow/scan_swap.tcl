# Every flop with a scan twin becomes that twin, with its name and
# connections kept, its enable on scan_en and its scan input left open until
# the chains are stitched after placement. ASAP7's SDFH has only QN, like
# the DFFHQN that it replaces, so the function keeps its polarity and the
# chains invert. The database cannot swap masters whose pins differ, so
# each flop is made anew.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach flavour {L SL} {
    set plain_master [[ord::get_db] findMaster ${plain}_ASAP7_75t_$flavour]
    set scan_master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$flavour]
    if {$plain_master eq "NULL" || $scan_master eq "NULL"} continue
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $plain_master} continue
      set name [$inst getName]
      set nets {}
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          dict set nets [[$term getMTerm] getName] [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
      }
      [$flop findITerm SE] connect $scan_enable
      incr swapped
    }
  }
}
puts "scan: $swapped flops swapped for scan flops"
