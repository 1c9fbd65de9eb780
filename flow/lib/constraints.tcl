read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)

# placement estimates are made from the extraction rules where the tool can
estimate_from_extraction $::env(KIT_RCX)
set_dont_use $::env(KIT_DONT_USE)
