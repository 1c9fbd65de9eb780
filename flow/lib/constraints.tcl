read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)
set_dont_use $::env(KIT_DONT_USE)
