# ============================================================================
# eco_route.tcl
# Routing ECO of the top: nets under the detailed router's markers
# ============================================================================

# KDIR_ECO_IN names a routed database without fill (5_2_route.odb), and
# KDIR_ECO_DRC the detailed router's marker report of it. The wires of every
# signal net that a marker names are removed, their guides kept, and the
# router routes them again and repairs what remains. The result is written
# as KDIR_ECO_OUT, from which fill, the final report and the GDS follow.
set threads    $::env(KDIR_ECO_THREADS)
set iterations $::env(KDIR_ECO_ITERATIONS)

read_db $::env(KDIR_ECO_IN)
set block [ord::get_db_block]
set_thread_count $threads

# Nets named by the markers
if {![file exists $::env(KDIR_ECO_DRC)]} {
  puts "ECO FAIL missing marker report $::env(KDIR_ECO_DRC)"
  exit 1
}
set names   [dict create]
set markers 0
set file [open $::env(KDIR_ECO_DRC)]
while {[gets $file line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      dict set names [string range $source 4 end] 1
    }
  }
}
close $file
if {$markers > 0 && [dict size $names] == 0} {
  puts "ECO FAIL $markers markers, but no net read from $::env(KDIR_ECO_DRC)"
  exit 1
}

# A clean route passes through unchanged
if {$markers == 0 && [design_is_routed]} {
  puts "ECO no markers, database unchanged"
  write_db $::env(KDIR_ECO_OUT)
  exit 0
}

set removed 0
set kept    0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ECO FAIL marker names net $name, which the database lacks"
    exit 1
  }
  # Supply nets are the grid's and stay as drawn
  if {[$net getSigType] in {POWER GROUND}} {
    incr kept
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    puts "ECO FAIL net $name has no route guides"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr removed
}

# Pins that an earlier attempt found without an access point (DRT-1231),
# one a line. Their nets are routed again as well.
set pins_file $::env(KDIR_ECO_REPORTS)/eco_route_pins.txt
if {[file exists $pins_file]} {
  set file [open $pins_file]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    set iterm [$block findITerm $line]
    if {$iterm eq "NULL"} {
      puts "ECO FAIL pin $line not in the database"
      exit 1
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr removed
  }
  close $file
}
puts "ECO markers $markers, nets rerouted $removed, supply nets kept $kept"

set_routing_layers -signal M2-M7
detailed_route \
  -droute_end_iter $iterations \
  -output_drc $::env(KDIR_ECO_REPORTS)/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if {![design_is_routed]} {
  puts "ECO FAIL the design has unrouted nets"
  exit 1
}
write_db $::env(KDIR_ECO_OUT)
