# Stand-alone constraints of one mode

# The project's SDCs place port delays at the mean register clock arrival
# through a helper of the sign-off tool. This session reads the routed level
# at the slow corner with its parasitics and writes the constraints out with
# those delays resolved, so that the hand-off SDC needs no helper.
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(VIEW_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "mode constraints: wrote $::env(VIEW_OUT)"
