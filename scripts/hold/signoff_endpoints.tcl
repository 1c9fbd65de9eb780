# Every timed endpoint's worst hold and setup slack in one session of a sign-off
# run (HOLD_SIGNOFF, its folder OUT/timing/MODE/CORNER), with that session's
# layout, extraction, SDC and analysis, written to HOLD_OUT as
# endpoint_slacks.tcl writes it, slack in ns.
source [file join [file dirname [info script]] signoff_session.tcl]
source [file join [file dirname [info script]] endpoint_slacks.tcl]
load_signoff_session $::env(HOLD_SIGNOFF)
# the session's own scripts time in ns, the libraries' unit is ps
set_cmd_units -time ns
write_endpoint_slacks $::env(HOLD_OUT)
