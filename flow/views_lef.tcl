# Corvo-BFW abstract

read_db $::env(FLOW_VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Check that every signal pin lies on the die edge and every supply pin has its M9 straps
set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]
                      || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
      if {$supply ? $layer ne "M9" : !$edge} {
        puts "views_lef: $name has a shape on $layer off its place"
        incr faults
      }
    }
  }
  if {!$shapes} {
    puts "views_lef: $name has no pin shape"
    incr faults
  }
}
if {$faults} { error "views_lef: $faults pin faults" }

# Mark the clock pins for the top's tree
foreach name {clk ring_clk} { [$block findBTerm $name] setSigType CLOCK }

# Write the abstract with every used layer blocked over the die
set written $::env(FLOW_VIEWS_LEF).full
write_abstract_lef -bloat_occupied_layers $written

# Keep the obstructions of M1 to M8 only
# M9 holds nothing but the supply straps, which are pins, and the implant layers mean nothing to a top.
set blocked {M1 M2 M3 M4 M5 M6 M7 M8}
set source [open $written]
set lef [open $::env(FLOW_VIEWS_LEF) w]
puts $lef "# Corvo-BFW abstract, written by flow/views_lef.tcl (make views) from the routed database"
gets $source
set layer ""
set obstructions 0
while {[gets $source line] >= 0} {
  if {[string trim $line] eq "OBS"} { set obstructions 1 }
  if {[string trim $line] eq "END"} { set obstructions 0 }
  if {$obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer ni $blocked} continue
  }
  if {$obstructions && [regexp {^\s*RECT} $line] && $layer ni $blocked} continue
  puts $lef $line
}
close $source
close $lef
file delete $written
puts "views_lef: wrote $::env(FLOW_VIEWS_LEF)"
