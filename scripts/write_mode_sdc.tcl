# Rugao-DEMOD constraints of one mode

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count $thread_count

# Load the final database at the slow corner
set mode $::env(SIGNOFF_MODE)
read_db rugao_demod.odb
set timing_corners {slow}
source $::env(PROJECT_DIR)/flow/corners.tcl
read_spef views/rugao_demod.spef

# Read the SDC in the mode that SIGNOFF_MODE names, as sign-off does
# The port delays refer to the register nearest the mean clock arrival, which
# is measured on the extracted tree, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp views/rugao_demod_$mode.sdc
puts "views: rugao_demod_$mode.sdc written"
