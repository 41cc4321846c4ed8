# Corvo-BFW scan flops

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 511 "scan_swap.tcl: scan_en drives nothing"
}

# Swap each flop for the scan flop of the same edge, size and threshold
# Flops with an asynchronous set or reset have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    if {[string match DFF* $master_name]} { incr kept }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 512 "scan_swap.tcl: no scan twin for $master_name"
  }

  # Note its nets and place
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]

  # Give an unread output a net of its own, for the scan input
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
  }

  # Replace the flop under the same name
  # Until the chains are stitched, each scan input takes the flop's own output.
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} { [$scan_flop findITerm $pin] connect [dict get $nets $pin] }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status
  incr swapped
}

puts "scan_swap.tcl: $swapped flops swapped for scan flops, $kept without a scan twin kept"

# Open every clock gate that synthesis added in scan shift
# Synthesis ties their test enables low, so without this their registers would hold through the shift.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "scan_swap.tcl: $opened clock gates opened by scan_en"
