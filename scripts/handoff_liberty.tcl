# Top timing view for one corner

set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Read the constraints without port drivers, with the clock tree built, and
# the parasitics that sign-off extracted for this corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner $::env(HANDOFF_OUT)
puts "handoff liberty: $::env(HANDOFF_OUT)"
