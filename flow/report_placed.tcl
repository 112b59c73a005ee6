# ============================================================================
# report_placed.tcl
# Setup timing of a placed level at the slow corner
# ============================================================================

# KDIR_ODB and KDIR_SDC name the database and the committed SDC, KDIR_LIBS the
# slow corner's Liberty files, KDIR_WIRE_RC the level's wire parasitics.
# Parasitics are estimated from placement.

foreach library $::env(KDIR_LIBS) {
  read_liberty $library
}
read_db $::env(KDIR_ODB)
read_sdc $::env(KDIR_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(KDIR_WIRE_RC)
estimate_parasitics -placement

report_units
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Worst endpoints, then the worst path in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Register to register, without the port budgets
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout cap slew} -digits 1
