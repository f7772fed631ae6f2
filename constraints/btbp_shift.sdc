# Comrie-BTBP shift mode

set btbp_mode shift
source [file join [file dirname [info script]] btbp.sdc]
