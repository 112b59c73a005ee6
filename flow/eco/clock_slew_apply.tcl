# ============================================================================
# clock_slew_apply.tcl
# Clock leaf buffer moves on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

source $::env(KDIR_ECO_MOVES)
if {[llength $eco_moves] == 0} {
  puts "ECO no clock net over the limit, database unchanged"
  exit 0
}

set block [ord::get_db_block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only the moved buffers may move: every other placed cell is locked while
# the legaliser runs, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A moved buffer abutting a flop left the flop's SE pin without an access
# point (DRT-1231), so the buffers keep two sites free on either side.
set moved {}
foreach move $eco_moves {
  lassign $move name x y
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  set_placement_padding -instances [get_cells $name] -left 2 -right 2
  lappend moved $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc destroy_wire {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    destroy_wire [$iterm getNet]
  }
}
global_route -end_incremental

# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). That net's wire is then removed and the routing repeated,
# up to three times. The pin is read back from this run's log.
set log_file $::env(LOG_DIR)/6_eco.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                       -droute_end_iter 64 -verbose 1} message]
  if {!$failed} {
    break
  }
  set channel [open $log_file r]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt >= 3 || [llength $pins] == 0} {
    puts "ECO FAIL detailed routing stopped: $message"
    exit 1
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "ECO rerouting [$net getName] for pin $pin"
    destroy_wire $net
  }
  global_route -end_incremental
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  puts "ECO FAIL $markers routing violations remain"
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO moved [llength $moved] clock buffers"
