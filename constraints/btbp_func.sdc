# Comrie-BTBP func mode

set btbp_mode func
source [file join [file dirname [info script]] btbp.sdc]
