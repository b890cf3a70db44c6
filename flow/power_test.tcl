# pricing of power in placement, the clock tree and repair
# An implementation that recovers power names the layout tool's settings for it
# in POWER_TEST_TCL; they last for one session, so each stage that places or
# repairs sources them again.
if {[env_var_exists_and_non_empty POWER_TEST_TCL]} {
  source $::env(POWER_TEST_TCL)
  utl::info FLW 980 "power priced as $::env(POWER_TEST_TCL) sets"
}
