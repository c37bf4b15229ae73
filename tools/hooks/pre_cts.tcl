# CROSSTALK CURES
# The repairs buffer nets that switching neighbours could upset, which no
# limit of the specification asks for and which crowds the routes on large
# blocks. The setting is kept in the database, so every later stage runs
# without them.
set_signoff_parts -noise_cures 0

# READ CLOCKS OF THE SPEED GRADE
if { [env_var_exists_and_non_empty READ_CLOCKS_TCL] } {
  source $::env(READ_CLOCKS_TCL)
}

# FLOW HOOK
if { [env_var_exists_and_non_empty CLOCK_TRUNK_TCL] } {
  source $::env(CLOCK_TRUNK_TCL)
}
